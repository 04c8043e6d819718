# CLOCK TREE ON THE EXTRACTED ROUTES (sourced by eco.tcl)
# The tree stage lifts early subtrees on the placement estimate, and once routed the spread opens
# again: in run clock_lift, variant v4 read 0.279 ns at slow without derate on the flow's
# extraction, from lane registers at 1.516 ns to bank 2's read registers at 1.795 ns, and the
# chip's core_clk skew counts the partition's spread in full. The final ECO therefore balances
# the tree once more on its own extraction of the routed database, before its repairs, and
# routes the changed nets again.
#
# First, the tree stage's own lift stages that the routes made late come out again. In variant
# v5, 16 registers of bank 2's channel B on two leaves (read_data[25] to [40]) stood at 1.73 ns at
# slow on the flow's extraction, 0.11 ns after every other register: the tree stage had lifted
# their subtree (clkbuf_fill_lift_11) on the placement estimate, and their branch net then ran
# about 300 um around bank 0's SRAMs. While the latest register has a tree-stage lift stage on
# its path, the one nearest to it is taken out. Those registers capture the SRAM's read data with
# about 2.3 ns of setup slack, which the earlier clock leaves well met.
#
# Then every subtree whose latest register is more than the tolerance ahead of the latest one is
# lifted again. Each stage is a buffer of its driver's type, a buf_16 of 0.10 to 0.14 ns at slow
# on the tree's nets, and a tolerance under that let a lifted subtree pass the latest register:
# a trial lift on variant v5's routes with 0.08 ns raised the latest from 1.871 to 1.890 ns
# (derated). With 0.15 ns no stage can carry a subtree past the latest one, so the lift narrows
# the spread without raising the partition's insertion. On v5's extracted routes the two steps
# moved the sinks from 1.552 to 1.871 ns to 1.604 to 1.755 ns (derated, one stage out, 48 in).
#
# Two other places were tried and given up. In the route stage, after detailed routing, the
# detailed router crashed (signal 11 in its pin access) when it drew the changed nets again in
# the same session (variant v7). In the global-route stage, on the global routes' estimate, the
# same steps took out three other lift stages and put in 85, and the latest register ended at
# 1.82 ns on the flow's extraction, later than without them (variant v8).
set route_lift_tolerance 0.15   ;# ns

proc fill_lift_stage_on_path {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clkbuf_fill_lift_* [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

source [file join [file dirname [info script]] .. mrc_chip clock_balance.tcl]
chip_map_clock_pins
set clock_root [[[ord::get_db_block] findBTerm core_clk] getNet]
set ::chip_touched_nets {}
lassign [chip_spread [chip_sinks_below $clock_root]] first_low first_high
set unlifted 0
for {set round 0} {$round < 10} {incr round} {
  set latest ""
  set latest_pin ""
  foreach pin [chip_sinks_below $clock_root] {
    set latency [chip_latency $pin]
    if {$latency ne "" && ($latest eq "" || $latency > $latest)} {
      set latest $latency
      set latest_pin $pin
    }
  }
  set stage [fill_lift_stage_on_path [sta::sta_to_db_pin $latest_pin]]
  if {$stage eq ""} {
    break
  }
  utl::info FLW 967 [format "%s (%.3f ns) is behind tree-stage lift %s (%.3f ns), which comes out" \
    [get_full_name $latest_pin] $latest [$stage getName] [chip_stage_delay $stage]]
  chip_remove_stage $stage
  incr unlifted
}
lassign [chip_spread [chip_sinks_below $clock_root]] low high
utl::info FLW 960 [format "%d tree-stage lift stages out, sinks %.3f to %.3f ns, before %.3f to %.3f ns" \
  $unlifted $low $high $first_low $first_high]
set lifted [chip_lift_tree $clock_root $high $route_lift_tolerance clkbuf_fill_route_lift {} {}]
lassign [chip_spread [chip_sinks_below $clock_root]] new_low new_high
utl::info FLW 966 [format "%d lift stages on the routes, sinks %.3f to %.3f ns, before %.3f to %.3f ns" \
  $lifted $new_low $new_high $low $high]
