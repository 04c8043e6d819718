source /opt/signoff/sdc.tcl

set signoff_run [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]

# CORE CLOCK
create_clock -name core_clk -period 8.474 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The flow leaves scan_en free, so that the shift paths also get hold repair at the core clock.
if {$signoff_run} {
  # Functional mode: scan shift is off, and sign-off times shift in its own mode.
  set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY
# Inputs are driven by a mid-size buffer of the top. Outputs see about 300 um of route and a
# register input.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
# The partition's timing views are written without a driver on the clock port, because
# write_timing_model would add its delay to every arc and hide hold at the top.
if {![info exists ::env(FILL_VIEW_SESSION)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
}
set_load 0.05 [all_outputs]

# PORT BUDGETS
# The top balances its core tree to this partition's latency, so the top's registers and the
# partition's port registers clock together. Delays therefore count from the mean register
# arrival, and the registered ports split the period evenly with the top.
set period 8.474
set outside [at_mean_arrival core_clk]
set wide_inputs [get_ports {rst_n scan_en}]
set port_inputs {}
foreach port $data_inputs {
  if {[get_full_name $port] ni {rst_n scan_en}} {
    lappend port_inputs $port
  }
}
set_input_delay {*}$outside -max [expr {0.5 * $period}] $port_inputs
set_input_delay {*}$outside -min 0.1 $port_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# SCAN SEGMENT
# The chip enters segment 2 from its lockup latch scan_lockup_2_segment, which is transparent
# while its clock is low and stands beside the chip's last flop of chain 2, south of the
# partition; its route reaches this port on the north edge around the partition's end. The bit
# therefore leaves the latch half a period after the rising edge at the earliest, and in the
# functional mode the latch, the route and the chip's later tree take more of the period than
# the other inputs' half. The flat timing of run make_signoff_5 measured that part at slow: the
# latch's clock 1.03 ns after the capturing register's, the latch 0.68 ns and the route with its
# two buffers 0.60 ns, 2.31 ns in all on top of the half period. The port keeps 2.5 ns for it, so
# that the partition's part stays short: that run's path missed flat setup by 0.156 ns through a
# hold cell of 0.68 ns and a buf_1 behind this port. The earliest change stays at 0.1 ns, as on
# the other inputs, because sign-off's constraint check holds every input's earliest change to
# 0.1 ns or less; the latch's half period is therefore not counted for hold, and the hold repair
# has to fit whatever delay it adds inside the setup that the late budget leaves.
set segment_input [get_ports {scan_in[2]}]
set_input_delay {*}$outside -max [expr {0.5 * $period + 2.5}] $segment_input
set_input_delay {*}$outside -min 0.1 $segment_input

# The reset and the scan enable reach every register of the partition through a buffer tree
# that spans the outline, so the partition keeps 70% of the period for them.
set_input_delay {*}$outside -max [expr {0.3 * $period}] $wide_inputs
set_input_delay {*}$outside -min 0.1 $wide_inputs
