# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again now that the tree exists, so that port delays count from the
# mean register arrival. Timing repair follows here, because the stock repair after the tree
# would still see the delays from before it.
set ::clock_tree_built 1
source $::env(FILL_SDC)
estimate_parasitics -placement

# LEAF LIFTING
# The tree builder leaves bank 2's registers in channel B, across the bank stack from the clock
# pin, about 0.45 ns behind the earliest lanes. The chip's skew budget leaves the partition 0.3 ns
# of its own, so every early leaf gets buffers in front of its registers until it meets the
# latest one. The chip's balancing procedures serve here too.
source [file join [file dirname [info script]] .. mrc_chip clock_balance.tcl]
chip_map_clock_pins
set clock_root [[[ord::get_db_block] findBTerm core_clk] getNet]
lassign [chip_spread [chip_sinks_below $clock_root]] low high
set lifted [chip_lift_leaves $clock_root $high 0.05 clkbuf_fill_lift]
lassign [chip_spread [chip_sinks_below $clock_root]] new_low new_high
utl::info FLW 961 [format "%d leaves lifted, sinks %.3f to %.3f ns, before %.3f to %.3f ns" \
  $lifted $new_low $new_high $low $high]
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
