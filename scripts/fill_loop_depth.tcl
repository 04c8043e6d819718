yosys -import

# LIBRARIES AS BLACKBOXES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $cells
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# PARTITION
set rtl $::env(FILL_RTL)
read_verilog {*}[lsort [glob $rtl/common/*.v]] {*}[lsort [glob $rtl/fill/*.v]]
hierarchy -check -top mrc_fill

# SYNTHESIS
synth -top mrc_fill -flatten
dfflibmap -liberty $cells
abc -liberty $cells
opt_clean

# NETLIST
stat -liberty $cells
write_json $::env(FILL_NETLIST)
