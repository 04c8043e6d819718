# REPAIR ON EXTRACTED PARASITICS
# Extraction reads some nets across the bank stack far heavier than global routing did (a buffer
# that drove under 0.2 pF there drove 0.34 pF once routed), and hold at the SRAM inputs moved by
# a few tens of ps. Hold, slew and capacitance are therefore repaired once more on the routed
# design, and the nets that the repair touches are routed again.
set hold_margin 0.1        ;# ns, as in the flow's earlier repairs
set clock_slew 0.15        ;# ns at the slow corner, about 120 ps at the typical one

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so the routed database is
# written out and extracted in sessions of their own, one RC corner each.
set routed $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
write_db $routed
foreach {corner factor} {slow 1.12 fast 0.88} {
  set spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
  exec env EXTRACT_DB=$routed EXTRACT_SPEF=$spef EXTRACT_FACTOR=$factor \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
  read_spef -corner $corner $spef
  set spef_$corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# CLOCK SINKS ON LONG TREE NETS
# The tree hangs a few of bank 2's read registers straight on a branch net that crosses the
# bank stack, and their clock pins missed the 150 ps limit at the typical corner. Each register
# whose clock pin is slow at the slow corner gets a clock buffer of its own beside it.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set touched {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  set register [$iterm getInst]
  set slew [get_property $pin slew_max]
  if {[[$register getMaster] isBlock] || $slew <= $clock_slew} {
    continue
  }
  set branch [$iterm getNet]
  set name [$register getName]
  regsub -all {[^A-Za-z0-9_]+} $name _ name
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_repair_$name]
  set leaf [odb::dbNet_create $block clknet_repair_$name]
  $leaf setSigType CLOCK
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $leaf
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $leaf
  lappend touched $branch
  utl::info FLW 962 [format "%s at %.0f ps gets its own clock buffer" [get_full_name $pin] \
    [expr {$slew * 1000}]]
}

# SLOW DATA INPUTS
# Bank 2's inputs come from registers in channel A, across the bank stack, and the last few
# hundred um of such a route along the pin edge left the SRAM pin over its slew limit. The
# design repair below does not mend these, because it sees no parasitics on the nets that it
# makes and takes them as fixed. Every input pin above 85% of its limit on the extracted routes
# gets a buffer of its own beside it instead.
set slew_share 0.85
set dbu [$block getDbUnitsPerMicron]
with_output_to_variable slew_report {report_check_types -max_slew -max_count 2000 -digits 4}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name limit slew]} {
    continue
  }
  set pin [get_pins $name]
  if {$slew < $slew_share * $limit || [get_property $pin direction] ne "input" || \
        [get_property $pin is_clock]} {
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name slew_buffer -net_name slew_net
  utl::info FLW 964 [format "%s at %.0f ps of %.0f gets a buffer beside it" $name \
    [expr {$slew * 1000}] [expr {$limit * 1000}]]
}
global_connect

# SETUP ON EXTRACTED ROUTES
# Two paths from the source bank select to lane 1's first adder level missed on the kit's
# Liberty once routed (run mrc_fill_outline: pair3[7] -0.06 ns, pair2[8] -0.03 ns), through
# buf_1 and xnor2_1 stages that drive long routes with 0.4 to 0.9 ns of slew. Setup is repaired
# once more on the extracted routes for the endpoints under a small margin (run fill_setup4).
set setup_margin 0.05      ;# ns
repair_timing -setup -setup_margin $setup_margin -verbose
report_worst_slack -max

# DESIGN RULES AND HOLD
repair_design_helper
repair_timing -hold_margin $hold_margin -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

# ROUTES OF TOUCHED NETS
# Every net on a cell that was added, resized or moved loses its wires, so that the router
# draws it again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 963 "[llength $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}
file delete $routed
