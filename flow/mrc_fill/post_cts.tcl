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
# latest one, from the highest tree net whose whole subtree is early. The chip's balancing
# procedures serve here too.
source [file join [file dirname [info script]] .. mrc_chip clock_balance.tcl]
chip_map_clock_pins
set clock_root [[[ord::get_db_block] findBTerm core_clk] getNet]

# ROOT DELAY
# The tree builder balances the register tree against the SRAM tree with delay buffers
# (delaybuf_*) near the root, three or more on every path to a register or SRAM clock pin
# outside the lanes' gated tree, which has none and comes earliest. In run base_layers the
# latest register was 1.811 ns from the pin against the partition's 1.8 ns share. The first
# delay buffer on each path from the pin is taken out, so every register and SRAM clock pin
# behind one loses one stage alike, and the gated tree, which has none, is lifted to the new
# latest register below.
proc fill_first_delay_buffers {net} {
  set found {}
  foreach iterm [chip_net_loads $net] {
    set inst [$iterm getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[fill_first_delay_buffers [$output getNet]]
        }
      }
    }
  }
  return $found
}
# On unless FILL_ROOT_TRIM is 0 (config.mk). In run clock_lift it moved the latest register from
# 1.79 to 1.73 ns at slow on the flow's extraction (variants v4 and v5).
set ::chip_touched_nets {}
# The buffers are taken out in the order of the walk. Sorted as object handles, which hold
# memory addresses, they went in an order that changed with the process's memory layout, and
# the freed database entries then changed the order of every later object and the detailed
# route (run make_signoff_8).
if {$::env(FILL_ROOT_TRIM)} {
  set trimmed {}
  foreach inst [fill_first_delay_buffers $clock_root] {
    if {$inst ni $trimmed} {
      lappend trimmed $inst
    }
  }
  foreach inst $trimmed {
    chip_remove_stage $inst
  }
  estimate_parasitics -placement
  utl::info FLW 965 "[llength $trimmed] root delay buffers taken out, one on each path"
}
lassign [chip_spread [chip_sinks_below $clock_root]] low high
set lifted [chip_lift_tree $clock_root $high 0.05 clkbuf_fill_lift]
lassign [chip_spread [chip_sinks_below $clock_root]] new_low new_high
utl::info FLW 961 [format "%d lift stages, sinks %.3f to %.3f ns, before %.3f to %.3f ns" \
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
