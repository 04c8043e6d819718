# CAPACITANCE ECO ON THE ROUTED DATABASE
# The antenna rounds at the end of detailed routing add diodes after the last design repair, and
# a few drivers of long routes across the bank stack ended just over their capacitance limit
# (u_bank2.read_data[26] at 317 fF of 300 in sign-off). Each driver above 90% of its limit on
# the extracted routes takes the next drive strength of its cell, and only its own nets are
# routed again.
set cap_share 0.9

set block [ord::get_db_block]
set routed $::env(RESULTS_DIR)/6_1_fill.odb
set_propagated_clock [all_clocks]

# EXTRACTION
# The routed database on disk is extracted in sessions of their own, one RC corner each, with
# the capacitance scaled for the slow and fast corners as sign-off does.
foreach {corner factor} {slow 1.12 fast 0.88} {
  set spef $::env(RESULTS_DIR)/6_eco_$corner.spef
  exec env EXTRACT_DB=$routed EXTRACT_SPEF=$spef EXTRACT_FACTOR=$factor \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
  read_spef -corner $corner $spef
  set spef_$corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# DRIVERS NEAR THEIR LIMIT
# A driver takes the next drive strength of its own cell.
proc fill_upsize {inst name} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
    utl::error FLW 971 "$name: no drive strength in the name of $master"
  }
  set stronger [[ord::get_db] findMaster $family[expr {2 * $drive}]]
  if {$stronger eq "NULL"} {
    return ""
  }
  $inst swapMaster $stronger
  return "$master becomes [$stronger getName]"
}

# A driver with no stronger cell in its family gets a buf_4 beside it, which takes every load
# of its output net; the buffer is returned.
proc fill_buffer_output {inst net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  regsub -all {[^A-Za-z0-9_]+} [$inst getName] _ stem
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${stem}_eco_buf -net_name ${stem}_eco
  foreach other [$block getInsts] {
    if {[string match ${stem}_eco_buf* [$other getName]]} {
      return $other
    }
  }
  utl::error FLW 972 "[$inst getName]: the buffer inserted beside it was not found"
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CLOCK TREE AND HOLD
# The clock tree is balanced again on this extraction (clock_eco.tcl), unless FILL_ROUTE_LIFT is
# 0 (config.mk). Its stages move clock arrivals, so hold is repaired again after it, and setup
# to the route stage's margin, with the placement estimate under the extraction for the nets that
# the edits make (on extracted nets alone the resizer works on wire load models, EST-0027). Every
# cell that these edits add or change is placed and routed again below with the resized ones.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set clock_nets {}
set hold_margin 0.1        ;# ns, as in the flow's earlier repairs (the final stage has no HOLD_SLACK_MARGIN)
if {$::env(FILL_ROUTE_LIFT)} {
  source [file join [file dirname [info script]] clock_eco.tcl]
  set clock_nets $::chip_touched_nets
  estimate_parasitics -placement
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
  repair_timing -setup -setup_margin 0.05 -match_cell_footprint -verbose
  report_worst_slack -max
  report_worst_slack -min
}

with_output_to_variable cap_report {report_check_types -max_capacitance -max_count 2000 -digits 4}
set resized {}
foreach line [split $cap_report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name limit cap]} {
    continue
  }
  if {$cap < $cap_share * $limit} {
    continue
  }
  set pin [sta::sta_to_db_pin [get_pins $name]]
  set inst [$pin getInst]
  set change [fill_upsize $inst $name]
  if {$change eq ""} {
    set inst [fill_buffer_output $inst [$pin getNet]]
    set change "a buf_4 beside it drives the net"
  }
  lappend resized $inst
  utl::info FLW 973 [format "%s at %.0f fF of %.0f: %s" $name [expr {$cap * 1000}] \
    [expr {$limit * 1000}] $change]
}

# DRIVERS OF SLOW PINS
# The route stage's repair can leave a buffer far from its driver where the rows are full (run
# clock_lift: slew_buffer11231 placed 531 um from the a22oi_1 that drives it, 2.745 ns of slew
# against 2.507 at slow). The driver of each pin over its slew limit on the extracted routes
# takes the next drive strength of its cell too, unless it was resized above.
with_output_to_variable slew_report {report_check_types -max_slew -violators -max_count 2000 -digits 4}
set handled $resized
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+} $line -> name limit slew]} {
    continue
  }
  set pin [sta::sta_to_db_pin [get_pins $name]]
  set net [$pin getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    utl::error FLW 977 "$name: no driver found for a pin over its slew limit"
  }
  set inst [$driver getInst]
  if {$inst in $handled || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend handled $inst
  set driver_name [$inst getName]
  set change [fill_upsize $inst $name]
  if {$change eq ""} {
    set inst [fill_buffer_output $inst $net]
    set change "a buf_4 beside it drives the net"
  }
  lappend resized $inst
  utl::info FLW 978 [format "%s at %.3f ns of slew (limit %.3f): driver %s, %s" $name $slew \
    $limit $driver_name $change]
}

# Cells that the clock and hold edits above added or changed, beside the resized ones.
set edited {}
foreach inst [$block getInsts] {
  if {$inst in $resized || [$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend edited $inst
  }
}
utl::info FLW 958 "[llength $edited] cells added or changed by the clock and hold edits"

# ROOM BESIDE THE RESIZED CELLS
# Decap takes the left half of each row gap before detailed routing. In run base_layers the
# legalizer found no room for a wider capture flop beside its SRAM and moved it 230 um, and the
# SRAM output then drove the new route (118 fF against its 64 fF). Decap cells in a resized
# cell's row within 10 um of it are removed, so that the wider cell stays in place. Decap has
# no signal pin, so no route changes; the removed capacitance is counted in the log.
remove_fillers
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
set removed 0
set removed_farads 0.0
set decap_farads [dict create sg13g2_decap_8 33.8e-15 sg13g2_decap_4 17.1e-15]
foreach inst [concat $resized $edited] {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {![string match decap_* [$other getName]]} {
      continue
    }
    set near [$other getBBox]
    if {[$near yMin] != [$box yMin] || [$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach} {
      continue
    }
    set master [[$other getMaster] getName]
    if {[dict exists $decap_farads $master]} {
      set removed_farads [expr {$removed_farads + [dict get $decap_farads $master]}]
    }
    odb::dbInst_destroy $other
    incr removed
  }
}
utl::info FLW 975 [format "%d decap cells (%.2f pF) removed beside the resized cells" $removed \
  [expr {$removed_farads * 1e12}]]

# PLACEMENT
# Every other cell is locked, so that only the resized cells move, and keeps its own status
# afterwards (the pin registers stay firm). A resized cell that still moves more than 50 um
# away stops the stage, since its new route would load whatever drives it: 50 um of Metal2 is
# about 8 fF, against the SRAM output limit of 64 fF (a buffer moved 27 um in a trial).
foreach inst $resized {
  dict set origin $inst [$inst getLocation]
}
set status [dict create]
foreach inst [$block getInsts] {
  dict set status $inst [$inst getPlacementStatus]
  if {$inst in $resized || $inst in $edited} {
    $inst setPlacementStatus PLACED
  } elseif {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose
foreach inst $resized {
  lassign [dict get $origin $inst] x0 y0
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
  if {$moved > 50} {
    utl::error FLW 976 [format "%s moved %.1f um when resized" [$inst getName] $moved]
  }
}

# ROUTES OF THE RESIZED AND EDITED CELLS
set touched $clock_nets
foreach inst [concat $resized $edited] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 974 "[llength $resized] cells resized, [llength $edited] edited, [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}

# FILL
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
