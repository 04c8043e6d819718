# ECO ON THE ROUTED CHIP (PRE_FINAL_REPORT_TCL)
# Fixes that sign-off asked for after routing (run chip_route_views), on the routed
# database, with only the touched nets routed again:
# - a synchronizer whose first stage sat on another clock leaf than its second stage, 830 um
#   from that leaf's buffer (286 ps of clock slew at the typical corner, against 150 ps);
# - the scan_en buffer tree, which the route stage repairs only in the functional mode, where
#   scan_en is held, so that its slew and capacitance were over their limits in the shift mode,
#   and the long test_mode net from its pad, whose core pin drove it with 1.27 ns of slew;
# - fill cells of all four widths in place of the two narrow ones, which raises the Activ and
#   GatPoly density of the empty rows (the kit's fill_8 is 37% Activ and 36% GatPoly, its
#   fill_2 29% and 23%);
# - the host_out window, timed per corner, and the top's earliest core_clk leaves, lifted to
#   within the skew limit of the partition's latest register.
set ::chip_flow [file dirname [info script]]
set chip_flow $::chip_flow
source $chip_flow/modes.tcl
source $chip_flow/routed.tcl
set block [ord::get_db_block]
set routed $::env(RESULTS_DIR)/6_1_fill.odb

# EXTRACTION, one RC corner a session
set ::chip_eco_parasitics [chip_extract_corners $routed 6_eco]

set before [chip_cell_record $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set ::chip_touched_nets {}

# SYNCHRONIZER STAGES ON ONE LEAF
# Each first stage goes onto its second stage's clock leaf where the two differ and that leaf
# has room under the fanout limit of 8. An antenna diode of the old leaf within 20 um of the
# first stage was placed for the wire to it, and goes with it.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)\.stage1(\$.*)$} $name -> prefix suffix]} {
    continue
  }
  set second [$block findInst "$prefix.stage2$suffix"]
  if {$second eq "NULL"} {
    continue
  }
  set pin [$inst findITerm CLK]
  set old [$pin getNet]
  set new [[$second findITerm CLK] getNet]
  if {$old eq "NULL" || $new eq "NULL" || $old eq $new} {
    continue
  }
  set sinks [llength [lsearch -all -inline -not [lmap it [$new getITerms] {$it isOutputSignal}] 1]]
  if {$sinks >= 8} {
    utl::warn FLW 981 "$name: leaf [$new getName] of its second stage is full, left on [$old getName]"
    continue
  }
  lassign [$inst getLocation] x y
  foreach it [$old getITerms] {
    set other [$it getInst]
    if {[[$other getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [$other getLocation] ox oy
    if {abs($ox - $x) + abs($oy - $y) <= 20000} {
      $it disconnect
      $it connect $new
    }
  }
  $pin disconnect
  $pin connect $new
  lappend ::chip_touched_nets $old $new
  incr moved
  utl::info FLW 982 "$name: clock from [$old getName] to [$new getName], its second stage's leaf"
}
utl::info FLW 983 "$moved synchronizer first stages moved to their second stage's leaf"

# FAR CLOCK SINKS
# A leaf buffer that the tree stage's long-leaf rule put in the middle of spread registers can
# still leave one register far from it. In run make_signoff_4, clkbuf_near_18 (buf_16) drove
# u_host_in.pixel_count[3] about 620 um away beside synchronizer stages 500 um away the other
# way, and sign-off read 184.7 ps of clock slew at the typical corner there, against 150 ps;
# the next pin read 83.6 ps (233 and 134 ps at slow on the same parasitics). Each register clock
# pin whose slew at slow on the extracted routes is over the typical corner's limit of 150 ps
# (the slow figures read 1.26 to 1.6 times the typical ones) moves to the nearest leaf of the
# same clock tree whose driver stands within 150 um of it and that drives fewer than 8 loads.
# Synchronizer stages keep their leaf (section above), and a pin with no such leaf is named.
source $chip_flow/clock_balance.tcl
chip_func_mode
eval $::chip_eco_parasitics
chip_map_clock_pins
sta::find_timing -full_update
set far_roots [list \
  [[[$block findInst u_pad_core_clk] findITerm p2c] getNet] \
  [[[$block findInst u_core.u_io_clock_mux.u_cell] findITerm X] getNet] \
  [[[$block findInst u_core.u_spi_clock_mux.u_cell] findITerm X] getNet]]
set far_leaves [dict create]
foreach root $far_roots {
  foreach leaf [chip_leaf_nets $root] {
    dict set far_leaves $leaf $root
  }
}
set far_reach [expr {150.0 * [$block getDbUnitsPerMicron]}]
set far_moved 0
set sync_buffered [dict create]
dict for {key pin} $::chip_clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0.150} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set name [$inst getName]
  set old [$iterm getNet]
  # A synchronizer stage keeps one leaf with its partner, so the pair gets a copy of its leaf
  # buffer of its own beside it, driven from the leaf buffer's input, which keeps the number of
  # stages and leaves the pins a short wire. In trial chip c7 the first stage of
  # u_reset.u_close_sync, moved onto its second stage's leaf above, read 180 ps at the typical
  # corner in sign-off, and its second stage 154 ps at slow here. A buf_16 put on the leaf in
  # front of the pair instead (trial chip c10) made u_host_in.u_core_running_sync.stage1 the
  # latest sink of the shift mode, 0.677 ns after the earliest.
  set leaf_driver [[$old getFirstOutput] getInst]
  set leaf_input [$leaf_driver findITerm A]
  if {[regexp {^(.*)\.stage[12](\$.*)$} $name -> sync_prefix sync_suffix] && ![$inst isDoNotTouch] &&
      [string match sg13g2_buf_* [[$leaf_driver getMaster] getName]] && $leaf_input ne "NULL"} {
    set sync_key "$sync_prefix$sync_suffix"
    if {[dict exists $sync_buffered $sync_key]} {
      continue
    }
    set sync_pins {}
    foreach stage {stage1 stage2} {
      set member [$block findInst "$sync_prefix.$stage$sync_suffix"]
      if {$member ne "NULL" && [[$member findITerm CLK] getNet] eq $old} {
        lappend sync_pins [$member findITerm CLK]
      }
    }
    set parent [$leaf_input getNet]
    set sync_buffer [chip_delay_stage $parent $sync_pins "clkbuf_sync_[dict size $sync_buffered]" \
      [[$leaf_driver getMaster] getName] loads]
    lappend ::chip_touched_nets $old $parent [[$sync_buffer findITerm X] getNet]
    dict set sync_buffered $sync_key [$sync_buffer getName]
    utl::info FLW 957 [format "%s: %.1f ps of clock slew at slow, its synchronizer's %d stages get %s, a copy of %s on %s" \
      [get_full_name $pin] [expr {$slew * 1e3}] [llength $sync_pins] [$sync_buffer getName] \
      [$leaf_driver getName] [$parent getName]]
    continue
  }
  if {[regexp {\.stage[12]\$} $name] || ![dict exists $far_leaves $old] || [$inst isDoNotTouch]} {
    utl::warn FLW 975 [format "%s: %.1f ps of clock slew at slow, left on %s" [get_full_name $pin] \
      [expr {$slew * 1e3}] [$old getName]]
    continue
  }
  set root [dict get $far_leaves $old]
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {leaf leaf_root} $far_leaves {
    if {$leaf eq $old || $leaf_root ne $root || [llength [chip_net_loads $leaf]] >= 8
        || ![llength [chip_leaf_sinks $leaf]]} {
      continue
    }
    lassign [[$leaf getFirstOutput] getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance <= $far_reach && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 975 [format "%s: %.1f ps of clock slew at slow, no leaf with room within 150 um" \
      [get_full_name $pin] [expr {$slew * 1e3}]]
    continue
  }
  set new [lindex $best 1]
  $iterm disconnect
  $iterm connect $new
  lappend ::chip_touched_nets $old $new
  incr far_moved
  utl::info FLW 974 [format "%s: %.1f ps of clock slew at slow, from %s to %s, whose driver is %.0f um away" \
    [get_full_name $pin] [expr {$slew * 1e3}] [$old getName] [$new getName] \
    [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
}
utl::info FLW 973 "$far_moved register clock pins moved to a nearer leaf"
sta::find_timing -full_update

# CORE TREE LEAVES AGAINST THE PARTITION
# The skew over every pair of core_clk sinks takes 5% derate late at the partition's latest
# register and early at the top's earliest one, less the derate on the path that the two share,
# which is the clock pad. After the route stage's balance, the top's earliest leaves stayed out
# of that window (run chip_outline: the segmenter's _18231_ at 2.067 ns early against the
# partition's latest 2.778 ns late, 0.653 ns against the 0.6 ns limit). Each top leaf whose
# earliest register is under the bound, on the extracted routes at the slow corner, gets stages
# of its own driver's type next to its registers, four at most, until it reaches the bound.
# The top's registers are measured by their early latencies and the partition's latest by its
# late one (the constraints set the derates), the pad's share by the difference of the two at
# its core pin. The partition's latency inside comes from its Liberty view, which read
# 0.058 ns under its own netlist in that run, so the bound keeps 0.08 ns of the limit.
set skew_limit 0.6
set skew_margin 0.08
set fill_inside [chip_fill_inside]
set fill_pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrc_fill"} {
    set fill_pin [$inst findITerm core_clk]
  }
}
set fill_sta_pin [dict get $::chip_clock_pins "[[$fill_pin getInst] getId]/core_clk"]
set fill_late [expr {[chip_latency $fill_sta_pin] + $::chip_late_derate * [lindex $fill_inside 1]}]
set pad_latency [chip_latency [get_pins u_pad_core_clk/p2c]]
set pad_early [chip_latency [get_pins u_pad_core_clk/p2c] min]
if {$pad_latency eq "" || $pad_early eq ""} {
  utl::error FLW 992 "no slow clock latency, late and early, at u_pad_core_clk/p2c"
}
set credit [expr {$pad_latency - $pad_early}]
set bound [expr {$fill_late - $credit - ($skew_limit - $skew_margin)}]
set core_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]

# The earliest early latency of a leaf's own sinks, or nothing where the leaf drives the
# partition.
proc chip_eco_leaf_early {sinks fill_sta_pin} {
  set early ""
  foreach iterm $sinks {
    set pin [dict get $::chip_clock_pins "[[$iterm getInst] getId]/[[$iterm getMTerm] getName]"]
    if {$pin eq $fill_sta_pin} {
      return ""
    }
    set latency [chip_latency $pin min]
    if {$latency ne "" && ($early eq "" || $latency < $early)} {
      set early $latency
    }
  }
  return $early
}

set candidates {}
foreach leaf [chip_leaf_nets $core_net] {
  set sinks [chip_leaf_sinks $leaf]
  if {![llength $sinks]} {
    continue
  }
  set early [chip_eco_leaf_early $sinks $fill_sta_pin]
  if {$early ne "" && $early < $bound} {
    lappend candidates [list $leaf $sinks $early]
  }
}

# What a stage adds is measured, not taken from the leaf driver's delay: a stage stands among
# the registers and drives short wires, while the driver keeps the long wire to them. In run
# clock_lift (chip v5) the ECO counted one buf_16 stage at its driver's 0.213 ns for
# clknet_leaf_137_pad_core_clk_regs, whose earliest register was at 2.315 ns against a bound of
# 2.525 ns; the stage added about 0.1 ns, and that leaf's u_reader.entry_3[34] set the chip's
# 0.677 ns of core_clk skew in the flat check. The new nets have no extracted parasitics before
# they are routed, so each round takes the placement estimate of every net, before the first
# stage and after each round, and adds a leaf's estimated rise to its extracted latency. A leaf
# whose figure so found is still under the bound gets one more stage, four at most.
# This section comes before the design rule repairs below: a bare placement estimate leaves the
# resizer's record of changed nets open, and the resizer's first command after it stopped on
# EST-0104 (inconsistent parasitics state) when the section stood after them; the repairs below
# start from a fresh estimate.
estimate_parasitics -placement
sta::find_timing -full_update
set leaves {}
foreach candidate $candidates {
  lassign $candidate leaf sinks early
  set driver [[$leaf getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    set master sg13g2_buf_4
  }
  lappend leaves [dict create leaf $leaf sinks $sinks early $early \
    estimate [chip_eco_leaf_early $sinks $fill_sta_pin] master $master net $leaf stages 0 \
    figure $early]
}
set added 0
for {set round 0} {$round < 4} {incr round} {
  set lifted 0
  set next {}
  foreach entry $leaves {
    if {[dict get $entry figure] < $bound} {
      set buffer [chip_delay_stage [dict get $entry net] [dict get $entry sinks] \
        "clkbuf_core_eco_$added" [dict get $entry master] loads]
      lappend ::chip_touched_nets [dict get $entry net]
      dict set entry net [[$buffer findITerm X] getNet]
      lappend ::chip_touched_nets [dict get $entry net]
      dict incr entry stages
      incr added
      incr lifted
    }
    lappend next $entry
  }
  set leaves $next
  if {!$lifted} {
    break
  }
  estimate_parasitics -placement
  sta::find_timing -full_update
  set next {}
  foreach entry $leaves {
    set now [chip_eco_leaf_early [dict get $entry sinks] $fill_sta_pin]
    dict set entry figure [expr {[dict get $entry early] + $now - [dict get $entry estimate]}]
    lappend next $entry
  }
  set leaves $next
}
set lowest ""
set short 0
foreach entry $leaves {
  utl::info FLW 993 [format "%s: earliest register %.3f ns, %d stage(s) of %s, %.3f ns after them" \
    [[dict get $entry leaf] getName] [dict get $entry early] [dict get $entry stages] \
    [dict get $entry master] [dict get $entry figure]]
  if {$lowest eq "" || [dict get $entry figure] < $lowest} {
    set lowest [dict get $entry figure]
  }
  if {[dict get $entry figure] < $bound} {
    incr short
  }
}
global_connect
utl::info FLW 994 [format "core tree: partition latest %.3f ns late, pad share %.3f ns, bound %.3f ns early; %d leaves lifted by %d stages, earliest after them %s ns, %d still under the bound" \
  $fill_late $credit $bound [llength $leaves] $added [expr {$lowest eq "" ? "-" : [format %.3f $lowest]}] $short]

# SHIFT MODE DESIGN RULES
# scan_en is free in the shift constraints, so its tree is seen here. A fifth of the slew and
# capacitance limits is kept, as in the route stage's repair.
# The resizer sizes from its own estimate of the wires (with extracted parasitics alone it
# takes wire load models, EST-0027, and left a scan_en fanout buffer at 318 fF of 300), so
# each mode's repair runs on the placement estimate.
# First, on the extracted parasitics: the scan_en pad stands on the north edge and its fanout
# buffers there drive across the partition to the rows south of it, about 700 um of wire with
# no row between (435 fF on a buf_1, against its 300 fF). Each driver at 90% or more of its
# capacitance limit, and each driver of a pin over its slew limit, takes the smallest drive of
# its cell family whose limit is at least twice its load (the kit's buffer limits grow with
# the drive: 0.3 pF a unit). Clock tree cells are left to the tree's own scripts.
# Both modes are read: the timer checks no limit on a net that a mode holds by case analysis,
# such as the core reset in the shift mode, whose buffer then stood at 302.5 fF of 300 in
# sign-off (run views_slew) while the shift mode's report left it out.
set cap_report ""
set slew_report ""
foreach mode {chip_shift_mode chip_func_mode} {
  $mode
  eval $::chip_eco_parasitics
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  with_output_to_variable report {report_check_types -max_capacitance -max_count 2000 -digits 4}
  append cap_report $report "\n"
  with_output_to_variable report {report_check_types -max_slew -violators -max_count 2000 -digits 4}
  append slew_report $report "\n"
}
chip_shift_mode
eval $::chip_eco_parasitics
# The cells are swapped after the last repair, under UPSIZED DRIVERS below.
set upsize [dict create]
set ::chip_upsized {}
set ::chip_buffered {}
set ::chip_macro_outputs {}
foreach line [split $cap_report "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name limit cap] && $cap >= 0.9 * $limit} {
    set cell [get_cells -of_objects [get_pins $name]]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      if {$name ni $::chip_macro_outputs} {
        lappend ::chip_macro_outputs $name
      }
      continue
    }
    dict set upsize $cell [list $limit $cap]
  }
}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} {
    continue
  }
  set load [get_pins $name]
  if {[get_property $load direction] ne "input"} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {![dict exists $upsize $cell]} {
      dict set upsize $cell [list {} {}]
    }
  }
}
dict for {cell figures} $upsize {
  lassign $figures limit cap
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![regexp {^(sg13g2_.*_)(\d+)$} $master -> family drive] || [string match clk* $name]} {
    continue
  }
  set chosen ""
  foreach stronger {2 4 8 16} {
    if {[[ord::get_db] findMaster $family[expr {$drive * $stronger}]] eq "NULL"} {
      break
    }
    set chosen $family[expr {$drive * $stronger}]
    if {$limit eq "" || $limit * $stronger >= 2 * $cap} {
      break
    }
  }
  if {$chosen eq ""} {
    lappend ::chip_buffered [sta::sta_to_db_inst $cell]
    utl::info FLW 986 "$name: no stronger cell than $master, so a buffer is to drive its net"
    continue
  }
  lappend ::chip_upsized [list [sta::sta_to_db_inst $cell] $chosen]
  utl::info FLW 987 "$name: $master to become $chosen ([expr {$cap eq {} ? {slew} : [format {%.0f fF of %.0f} [expr {$cap * 1000}] [expr {$limit * 1000}]]}])"
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
chip_func_mode
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
eval $::chip_eco_parasitics

# PAD CORE PINS
# An input pad's core pin has a slew limit of its own (1.2 ns), which the resizer does not
# repair by buffering. Each input pad whose core pin is over it gets a buf_8 on the core's
# edge in front of the pad, which takes all of the net's loads. The pins are read on the
# extracted parasitics, since the placement estimate put the test_mode pad's at 1.18 ns.
# Both modes are read, and the pins at 65% or more of their capacitance limit too, from the
# reports of the shift mode section above. In trial chip c7 sign-off read the scan_en pad's core
# pin at 1.431 ns and 526.8 fF against 1.2 ns and 511.9 fF, where this extraction read 1.016 ns
# and 371.7 fF (73% of the limit) before the upsized loads: its route runs about 900 um across
# the partition, and sign-off's extraction of such routes reads heavier than this one. The
# functional mode, which holds scan_en by case analysis, shows nothing there.
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
with_output_to_variable slews {report_check_types -max_slew -violators -max_count 1000}
append slews "\n" $slew_report
foreach line [split $cap_report "\n"] {
  if {[regexp {^(u_pad_\S+/p2c)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pad_pin limit cap] &&
      $cap >= 0.65 * $limit} {
    append slews "\n$pad_pin $limit $cap"
  }
}
set buffered {}
foreach line [split $slews "\n"] {
  if {![regexp {^(u_pad_\S+)/p2c\s} $line -> pad] || $pad in $buffered} {
    continue
  }
  lappend buffered $pad
  set pin [[$block findInst $pad] findITerm p2c]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set inset [expr {5.0 * $dbu}]
  if {$y > [$core yMax]} {
    set y [expr {[$core yMax] - $inset}]
  } elseif {$y < [$core yMin]} {
    set y [expr {[$core yMin] + $inset}]
  } elseif {$x > [$core xMax]} {
    set x [expr {[$core xMax] - $inset}]
  } else {
    set x [expr {[$core xMin] + $inset}]
  }
  set net [[$pin getNet] getName]
  insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name ${pad}_core_buf -net_name ${pad}_core
  utl::info FLW 985 [format "%s: buf_8 at (%.1f, %.1f) in front of the pad's core pin on %s" $pad \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $net]
}

# GATES ON LONG WIRES IN SETUP PATHS
# A logic gate that drives a long wire is slow and leaves a slow edge for the next gate, and the
# resizer, which sizes it from its own estimate, may keep it. In trial chip c2 (make_signoff_4's
# routes with this ECO) u_fill/load_ready to u_reader.entry_0[10] missed setup at slow by
# 0.003 ns in sign-off through _13993_ (sg13g2_a21oi_2, the largest a21oi), 1.31 ns into
# 270 fF that go to one o21ai_1 pin. Each logic gate other than a buffer or an inverter, on a
# functional setup path within the route stage's setup margin at slow on the extraction, that
# drives 150 fF or more gets a buf_4 beside it (below), which takes every load of its net. The
# report is read in the Liberty's units (pF). The functional mode and the extraction are loaded
# from the repair above (a mode switch here would clear the parasitics).
with_output_to_variable paths {report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $::env(CHIP_SETUP_MARGIN) -fields {fanout cap slew} -digits 4}
set long_wire_drivers 0
foreach line [split $paths "\n"] {
  if {![regexp {^\s*\d+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[v^]\s+(\S+)/[^/\s]+\s+\((sg13g2_\S+)\)$} \
      $line -> cap name master]} {
    continue
  }
  if {$cap < 0.150 || [regexp {^sg13g2_(buf|inv|dly|dlygate|IOPad|antenna|sdf|df|dll|slgcp|lgcp)} $master]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst in $::chip_buffered || [$inst isDoNotTouch]} {
    continue
  }
  lappend ::chip_buffered $inst
  incr long_wire_drivers
  utl::info FLW 972 [format "%s (%s) drives %.0f fF on a setup path under the margin, so a buffer is to drive its net" \
    $name $master [expr {$cap * 1e3}]]
}
utl::info FLW 971 "$long_wire_drivers gates on long wires in setup paths to be buffered"

# PATHS THROUGH THE PARTITION
# The partition's Liberty view read its ports more kindly than flat timing does: in run
# make_signoff_5 u_fill/load_ready to u_reader.entry_0[5] kept more than the 0.1 ns margin here,
# so that the repair below left it alone, and missed by 0.016 ns in the flat timing of both
# netlists on sign-off's extraction. On that path a fanout buf_1 drove 200 fF with 1.26 ns of
# slew (0.97 ns). Paths through the partition's pins are therefore read to a wider margin, 0.3 ns
# more than the route stage's. On them a buf_1 or buf_2 that drives 150 fF or more becomes a
# buf_4, and a logic gate that does gets a buffer, as above.
# The margin is a global, since with_output_to_variable runs the report in a scope of its own.
set ::chip_partition_margin [expr {$::env(CHIP_SETUP_MARGIN) + 0.3}]
with_output_to_variable paths {report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -through [get_pins u_core.u_fill/*] -slack_max $::chip_partition_margin -fields {fanout cap slew} -digits 4}
set partition_drivers 0
foreach line [split $paths "\n"] {
  if {![regexp {^\s*\d+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[v^]\s+(\S+)/[^/\s]+\s+\((sg13g2_\S+)\)$} \
      $line -> cap name master]} {
    continue
  }
  if {$cap < 0.150} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst in $::chip_buffered || [$inst isDoNotTouch] || [string match clk* $name]} {
    continue
  }
  if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
    if {[lsearch -exact -index 0 $::chip_upsized $inst] >= 0} {
      continue
    }
    lappend ::chip_upsized [list $inst sg13g2_buf_4]
    utl::info FLW 969 [format "%s (%s) drives %.0f fF on a path through the partition, so it becomes a buf_4" \
      $name $master [expr {$cap * 1e3}]]
  } elseif {![regexp {^sg13g2_(buf|inv|dly|dlygate|IOPad|antenna|sdf|df|dll|slgcp|lgcp)} $master]} {
    lappend ::chip_buffered $inst
    utl::info FLW 972 [format "%s (%s) drives %.0f fF on a path through the partition, so a buffer is to drive its net" \
      $name $master [expr {$cap * 1e3}]]
  } else {
    continue
  }
  incr partition_drivers
}
if {[string first "Startpoint" $paths] < 0 && [string first "No paths" $paths] < 0} {
  utl::error FLW 959 "the report of paths through the partition gave neither paths nor none: $paths"
}
utl::info FLW 968 "$partition_drivers drivers on paths through the partition within [format %.2f $::chip_partition_margin] ns sized up or buffered"

# DRIVERS WITHOUT A STRONGER CELL
# A driver at its limit whose cell family has no stronger drive gets a buf_4 beside it, which
# takes every load of its net. In run make_signoff_2, _13878_ (sg13g2_a21oi_2, the largest
# a21oi) drove a 0.38 pF route to one o21ai_1 pin, which stayed 1 ps over its 2.507 ns slew
# limit in sign-off.
foreach inst $::chip_buffered {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  set name [$inst getName]
  if {$output eq ""} {
    utl::warn FLW 979 "$name: no output net to buffer"
    continue
  }
  lassign [$inst getLocation] x y
  regsub -all {[^A-Za-z0-9_]+} $name _ stem
  insert_buffer -net [$output getName] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${stem}_eco_buf -net_name ${stem}_eco
  utl::info FLW 978 "$name: buf_4 beside it drives [$output getName]"
}

# SRAM OUTPUTS
# An SRAM output has a capacitance limit of 64 fF in its Liberty, and the resizer neither sizes
# nor buffers a macro's pin here. In run make_signoff_4, u_input_banks.u_bank0_odd B_DOUT[0]
# drove 73.6 fF in sign-off. Each macro output at 90% or more of its limit gets a buf_4 8 um
# off the macro's pin edge in front of the pin, which takes every load of its net.
foreach name $::chip_macro_outputs {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::warn FLW 977 "$name: no net to buffer"
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set y [expr {$y + ([$inst getOrient] eq "MX" ? 1 : -1) * 8.0 * $dbu}]
  regsub -all {[^A-Za-z0-9_]+} $name _ stem
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${stem}_eco_buf -net_name ${stem}_eco
  utl::info FLW 976 [format "%s: buf_4 at (%.1f, %.1f) drives %s" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$net getName]]
}
eval $::chip_eco_parasitics
report_check_types -max_slew -max_capacitance -max_fanout -violators

# HOST_OUT WINDOW
# The window is timed one corner a session on the extracted routes, as sign-off does, once for
# each choice of clock line stages in front of the pad driver (host_out_stages.tcl), and the
# choice with the best of the worse of the slow setup and fast hold margins is made. A stage
# delays the forwarded clock and so brings every data change nearer its edge. In run
# base_layers the stage was chosen on release 1.2's constants for a buf_1 that drove the pad,
# which behind the new buf_16 pad driver moved the window 0.1 ns more than counted.
set window_late 4.9
set window_early 1.05
set choices {{} sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 {sg13g2_buf_2 sg13g2_buf_2} {sg13g2_buf_1 sg13g2_buf_1}}
set jobs {}
set index 0
foreach choice $choices {
  foreach corner {slow fast} {
    set log $::env(RESULTS_DIR)/6_eco_host_out_${index}_$corner.log
    lappend jobs "HOST_OUT_STAGES='$choice' CORNER=$corner ODB=$routed SPEF=$::env(RESULTS_DIR)/6_eco_$corner.spef SDC=$::env(CHIP_FUNC_SDC) $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 2 [file join $chip_flow host_out_timing.tcl] > $log 2>&1 &"
  }
  incr index
}
# The runs go side by side, two threads each; a run that misses the window still reports it.
catch {exec bash -c "[join $jobs "\n"]\nwait"}
set best {}
set best_worst ""
set index 0
foreach choice $choices {
  foreach corner {slow fast} {
    set log $::env(RESULTS_DIR)/6_eco_host_out_${index}_$corner.log
    set report [read [set channel [open $log]]]
    close $channel
    if {![regexp {change after the forwarded edge: ([-0-9.]+) to ([-0-9.]+) ns} $report -> early late]} {
      utl::error FLW 989 "no host_out window at the $corner corner with stages {$choice}:\n$report"
    }
    set change($corner) [list $early $late]
  }
  set setup_margin [expr {$window_late - [lindex $change(slow) 1]}]
  set hold_margin [expr {[lindex $change(fast) 0] - $window_early}]
  set worst [expr {min($setup_margin, $hold_margin)}]
  utl::info FLW 990 [format "host_out window with stages {%s}: slow setup %.3f ns, fast hold %.3f ns" \
    $choice $setup_margin $hold_margin]
  # A stage is taken only where it gains more than 5 ps.
  if {$best_worst eq "" || $worst > $best_worst + 0.005} {
    set best $choice
    set best_worst $worst
  }
  incr index
}
utl::info FLW 991 [format "host_out clock line stages {%s}, worse margin %.3f ns" $best $best_worst]
if {[llength $best]} {
  source [file join $chip_flow host_out_stages.tcl]
  set line_net [[[$block findInst host_out_clk_driver] findITerm A] getNet]
  set stages [chip_host_out_clock_stages $block $best]
  lappend ::chip_touched_nets $line_net
  foreach stage $stages {
    lappend ::chip_touched_nets [[$stage findITerm X] getNet]
  }
  global_connect
}

# SCAN LEGS ON EXTRACTED PARASITICS
# The tree stage sets the multiplexers' scan legs on its placement estimate, which put the I/O
# tree late in the shift mode; routed, it came early (run base_layers: 0.829 ns of shift skew
# at slow, from an io_clk register at 1.934 ns to the partition's latest at 2.828 ns). With the
# core leaves lifted, each leg takes the number of buf_2 stages next to its multiplexer that
# makes the skew over its tree, the core tree and the partition least (chip_balance_scan_legs),
# a change being kept when it gains more than 5 ps.
chip_shift_mode
eval $::chip_eco_parasitics
chip_map_clock_pins
set tolerance 0.005
set top_pins [lsearch -all -inline -not -exact [chip_sinks_below $core_net] $fill_sta_pin]
lassign [chip_shift_window $top_pins $fill_sta_pin $fill_inside] shift_low shift_high
utl::info FLW 997 [format "shift mode: core tree and partition %.3f to %.3f ns" $shift_low $shift_high]
set leg_changes 0
foreach leg [chip_balance_scan_legs $shift_low $shift_high $tolerance eco {}] {
  lassign $leg name added removed low high first_low first_high
  utl::info FLW 998 [format "shift mode: %s tree %.3f to %.3f ns, before %.3f to %.3f ns, %d stages added, %d taken out" \
    $name $low $high $first_low $first_high $added $removed]
  incr leg_changes [expr {$added + $removed}]
}
utl::info FLW 999 "$leg_changes stages added to or taken from the scan legs"

# SETUP ON EXTRACTED PARASITICS
# The route stage's repair_timing reads no estimate of its own after the extraction is read
# (EST-0027) and works on wire load models, so it leaves setup on the extracted routes as it
# finds it. In run make_signoff_4 a path from the partition's load_ready into the segmenter read
# -0.612 ns on this extraction before any edit of this ECO (a buf_1 driving 190 fF and an
# a21oi_2 driving 270 fF) and failed sign-off by 0.589 ns. Here the placement estimate is taken
# first, so that the resizer has parasitics for the nets it changes, and the extraction is read
# over it for all the others; setup is then repaired in the functional mode to the route stage's
# margin, before shift hold is repaired.
chip_func_mode
estimate_parasitics -placement
eval $::chip_eco_parasitics
report_worst_slack -max
repair_timing -setup -setup_margin $::env(CHIP_SETUP_MARGIN) -verbose
report_worst_slack -max

# SHIFT HOLD AFTER THE LIFTS
# The route stage repaired shift hold before the stages above delayed some capture clocks; in
# run base_layers u_spi.write_toggle to u_regfile.u_write_sync.stage1 then missed hold by
# 0.039 ns at fast in sign-off. Shift hold is repaired again with the route stage's margin, and
# the functional constraints are read back.
chip_shift_hold $::chip_eco_parasitics $::env(CHIP_HOLD_MARGIN)

# UPSIZED DRIVERS
# The cells are swapped after the resizer's last repair: swapped before it, the resizer crashed
# on the changed cells (ORD-2018 after a database swap, signal 11 after replace_cell).
foreach entry $::chip_upsized {
  lassign $entry inst master
  $inst swapMaster [[ord::get_db] findMaster $master]
}
utl::info FLW 988 "[llength $::chip_upsized] drivers upsized"

# ROOM BESIDE THE NEW CELLS
# Decap takes the left half of each row gap before detailed routing, and the legalizer then
# found no room near the ECO's stages among a leaf's registers: in run early_lift (chip v8) the
# fourth stage in front of clknet_leaf_161_pad_core_clk_regs went 260 um from its registers,
# its net came to 144 fF, and one register behind it missed hold at fast by 1 ps in sign-off,
# where the ECO, which has no parasitics for new nets, had read at least +0.1 ns. Decap cells in
# the row of each new or resized cell and the rows above and below, within 15 um of it, are
# removed first. Decap has no signal pin, so no route changes; the removed capacitance is
# counted in the log.
remove_fillers
set changed {}
foreach inst [$block getInsts] {
  if {![chip_cell_unchanged $before $inst] && ![$inst isFixed]} {
    lappend changed $inst
  }
}
set decap_rows [dict create]
foreach inst [$block getInsts] {
  if {[string match decap_* [$inst getName]]} {
    dict lappend decap_rows [[$inst getBBox] yMin] $inst
  }
}
set reach [expr {15 * [$block getDbUnitsPerMicron]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set decap_farads [dict create sg13g2_decap_8 33.8e-15 sg13g2_decap_4 17.1e-15]
set removed 0
set removed_farads 0.0
foreach inst $changed {
  set box [$inst getBBox]
  set row_y [expr {[$box yMin] - ([$box yMin] - $row_origin) % $row_height}]
  foreach y [list [expr {$row_y - $row_height}] $row_y [expr {$row_y + $row_height}]] {
    if {![dict exists $decap_rows $y]} {
      continue
    }
    set kept {}
    foreach other [dict get $decap_rows $y] {
      set near [$other getBBox]
      if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach} {
        lappend kept $other
        continue
      }
      set master [[$other getMaster] getName]
      if {[dict exists $decap_farads $master]} {
        set removed_farads [expr {$removed_farads + [dict get $decap_farads $master]}]
      }
      odb::dbInst_destroy $other
      incr removed
    }
    dict set decap_rows $y $kept
  }
}
utl::info FLW 980 [format "%d decap cells (%.2f pF) removed beside %d new or resized cells" $removed \
  [expr {$removed_farads * 1e12}] [llength $changed]]

# PLACEMENT
# Every other cell is locked, so that only new and resized cells move, and keeps its own status
# afterwards. The largest move of a new or resized cell is logged, and each one over 50 um is
# named.
set origin [dict create]
foreach inst $changed {
  dict set origin $inst [$inst getLocation]
}
set status [dict create]
foreach inst [$block getInsts] {
  dict set status $inst [$inst getPlacementStatus]
  if {[chip_cell_unchanged $before $inst]} {
    if {[$inst isPlaced] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
dict for {inst placement} $status {
  if {$placement ne "NONE" && $placement ne "UNPLACED"} {
    $inst setPlacementStatus $placement
  }
}
check_placement -verbose
set largest 0.0
set far 0
dict for {inst location} $origin {
  lassign $location x0 y0
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
  set largest [expr {max($largest, $moved)}]
  if {$moved > 50} {
    incr far
    utl::warn FLW 149 [format "%s moved %.1f um in legalization" [$inst getName] $moved]
  }
}
utl::info FLW 970 [format "largest move of a new or resized cell %.1f um, %d over 50 um" $largest $far]

# ROUTES OF TOUCHED NETS
set count [chip_reroute_touched $block $before $::chip_touched_nets $::env(REPORTS_DIR)/6_eco_drc.rpt]
utl::info FLW 984 "$count nets routed again after the ECO"

# FILL
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
