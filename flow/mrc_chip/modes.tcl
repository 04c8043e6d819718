# MODES
# The flow times one mode at a time. The functional constraints are the stage
# constraints, and the shift constraints take their place only while hold is
# repaired in shift mode. Each switch clears the timer, so the caller
# annotates parasitics again afterwards.

# With both corners loaded, the forwarded clock takes its latency from the
# fast pads while its data take the slow ones (about -4 ns of setup and hold),
# and repair_timing would chase that on cells that are kept untouched. The
# flow therefore leaves the host_out lines out of its repairs. They are timed
# one corner a session by make chip-host-out-timing and by sign-off, which
# read the committed constraints alone.
proc chip_func_mode {} {
  sta::clear_sta
  set ::clock_tree_built 1
  source $::env(CHIP_FUNC_SDC)
  set_propagated_clock [all_clocks]
  set_false_path -to [get_ports {host_out_data[*] host_out_valid host_out_tag[*]}]
}

proc chip_shift_mode {} {
  sta::clear_sta
  set ::clock_tree_built 1
  source $::env(CHIP_SHIFT_SDC)
  set_propagated_clock [all_clocks]
}

# SHIFT HOLD
# Hold only, with the functional constraints read back at the end. Paths
# between the trees (the io_clk and spi_sck trees hang off the scan clock
# behind their multiplexers) and the scan data pins are seen in this mode alone.
proc chip_shift_hold {parasitics hold_margin} {
  chip_shift_mode
  eval $parasitics
  report_worst_slack -min
  repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
  report_worst_slack -min
  report_worst_slack -max
  chip_func_mode
  eval $parasitics
}
