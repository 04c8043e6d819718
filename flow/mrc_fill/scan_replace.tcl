# SCAN FLOPS
# Flops become scan flops here, ahead of the power grid, because scan_replace crashes on this kit
# once the grid is built. The chains are stitched after global placement.
scan_replace
