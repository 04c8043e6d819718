# SCAN CLOCK
create_clock -name scan_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Test mode: the clock multiplexers pass the scan clock to every domain and
# the reset wrapper passes rst_n straight to every flop.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# rst_n is held high for the whole shift, so no flop is cleared mid-shift.
set_case_analysis 1 [get_ports rst_n]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TESTER
# The tester drives scan_in, holds the other pins steady through a shift and
# strobes the outputs late in the cycle. No pin has a budget in this mode, so
# each is bounded to 20 ns from or to its flops and has no hold relation.
set tester_inputs [get_ports {host_in_data[*] host_in_valid host_in_tile_start host_out_ready spi_mosi spi_cs_n scan_in[*]}]
set_max_delay 20.0 -ignore_clock_latency -from $tester_inputs
set_false_path -hold -from $tester_inputs
set tester_outputs [get_ports {host_in_ready host_out_clk host_out_data[*] host_out_valid host_out_tag[*] spi_miso irq scan_out[*]}]
set_max_delay 20.0 -ignore_clock_latency -to $tester_outputs
set_false_path -hold -to $tester_outputs
