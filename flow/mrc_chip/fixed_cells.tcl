# Cells that global placement must build around, fixed after the power grid.
set chip_flow [file dirname [info script]]
source $chip_flow/launch_groups.tcl
source $chip_flow/clock_muxes.tcl
