# SCAN CLOCK
create_clock -name scan_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Test mode: the clock multiplexers pass the scan clock to every domain and
# the reset wrapper passes rst_n straight to every flop.
set_case_analysis 1 [get_ports test_mode]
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

# SCAN ENABLE
# scan_en is left free, so shift (scan_en high) and capture (scan_en low) are
# both timed, the capture paths between the clock trees included. The tester
# changes it with its other inputs, between 5 and 15 ns after the rising scan
# clock edge at the pin. The 5 ns keep the change clear of the edge it follows,
# and a change at 15 ns still has 35 ns to reach every scan flop and clock gate.
set_input_delay -clock scan_clk -max 15.0 [get_ports scan_en]
set_input_delay -clock scan_clk -min 5.0 [get_ports scan_en]

# SCAN DATA
# The tester drives scan_in and strobes scan_out against the scan clock at
# the core_clk pin. Its inputs change between 5 and 15 ns after the rising
# edge, as scan_en does, so hold at the first flop of each chain is timed
# from the 5 ns.
set_input_delay -clock scan_clk -max 15.0 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 5.0 [get_ports {scan_in[*]}]
# The strobe is 5 ns before the next rising edge, which is a setup time of
# 5 ns and a hold time of -5 ns at the tester, hence the equal -max and -min.
set_output_delay -clock scan_clk -max 5.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 5.0 [get_ports {scan_out[*]}]

# TESTER
# The tester holds the functional pins steady through a shift and strobes the
# outputs late in the cycle. No functional pin has a budget in this mode, so
# each is bounded to 20 ns from or to its flops and has no hold relation.
set tester_inputs [get_ports {host_in_data[*] host_in_valid host_in_tile_start host_out_ready spi_mosi spi_cs_n}]
set_max_delay 20.0 -ignore_clock_latency -from $tester_inputs
set_false_path -hold -from $tester_inputs
set tester_outputs [get_ports {host_in_ready host_out_clk host_out_data[*] host_out_valid host_out_tag[*] spi_miso irq}]
set_max_delay 20.0 -ignore_clock_latency -to $tester_outputs
set_false_path -hold -to $tester_outputs
