source /opt/signoff/sdc.tcl

# SCAN CLOCK
# In shift the core_clk port carries the 20 MHz scan clock.
create_clock -name scan_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# scan_en is left free, so that this mode times the shift paths (scan_en at 1) and the capture
# paths (scan_en at 0) on the scan clock.
# Test mode: the partition's test mode input is high, as at the top.
set_case_analysis 1 [get_ports test_mode]
# Test mode: rst_n is held high, so a shifted pattern cannot clear flops in mid-shift.
set_case_analysis 1 [get_ports rst_n]

# BOUNDARY
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
# The partition's timing views are written without a driver on the clock port, because
# write_timing_model would add its delay to every arc and hide hold at the top.
if {![info exists ::env(FILL_VIEW_SESSION)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
}
set_load 0.05 [all_outputs]

# PORT BUDGETS
# The top and the partition share the scan clock as they share the core clock, so the budgets
# split the shift period evenly from the mean register arrival, as in functional mode. At the
# chip, whose tester changes scan_in 15 ns after the rising edge at the core_clk pad and strobes
# scan_out 5 ns before the next one, the split leaves the pads and routes of chains 0 and 1 at
# least 10 ns in and 16 ns out for any latency to the partition's registers within the 3.5 ns
# insertion limit.
set period 50.0
set outside [at_mean_arrival scan_clk]
set port_inputs {}
foreach port $data_inputs {
  if {[get_full_name $port] ni {scan_en scan_in[2]}} {
    lappend port_inputs $port
  }
}
set_input_delay {*}$outside -max [expr {0.5 * $period}] $port_inputs
set_input_delay {*}$outside -min 0.1 $port_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# SCAN ENABLE
# The tester changes scan_en on a scan clock edge, after the last shift and again after the
# capture pulse. The north pad and the top's short route to our pin get half the period, which
# leaves 25 ns for the buffer tree to every scan flop and clock gate. The earliest change is
# taken as 0.1 ns after the edge, the same as in functional mode, so the flow's hold repair of
# scan_en at the core clock also covers this mode.
set scan_enable [get_ports scan_en]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $scan_enable
set_input_delay {*}$outside -min 0.1 $scan_enable

# SCAN SEGMENT
# The chip enters segment 2 from its lockup latch scan_lockup_2_segment, which opens on the
# falling edge of its own scan clock and stands beside the chip's last flop of chain 2, south of
# the partition. The bit therefore arrives half a period after the rising edge, plus the latch's
# delay, the route around the partition to this port on the north edge and the skew between the
# chip's tree and ours, for which 5 ns are kept. Hold is still checked from 0.1 ns, as on the
# other inputs, which sign-off's constraint check requires. scan_out[2] drives the chip's
# scan_out[2] pad to the north and keeps the budget of the other outputs.
set segment_input [get_ports {scan_in[2]}]
set_input_delay {*}$outside -max [expr {0.5 * $period + 5.0}] $segment_input
set_input_delay {*}$outside -min 0.1 $segment_input
