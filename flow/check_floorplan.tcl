foreach name {CHECK_DB CHECK_TARGETS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or names no file"
    exit 1
  }
}
source $::env(CHECK_TARGETS)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc need {key} {
  global target
  if {![info exists target($key)]} {
    fail "the targets give no $key"
    return 0
  }
  return 1
}

# DENSITY
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    lappend macros $inst
  } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
    lappend cells $inst
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [area [$row getBBox]]}]
}
set core_area [area [$block getCoreArea]]
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}
if {$row_area == 0.0} {
  fail "the database has no rows"
} elseif {[need max_density]} {
  set density [expr {$cell_area / $row_area}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set figures [format "density %.3f (%.0f of %.0f um2 of rows), utilization %.3f" \
    $density $cell_area $row_area $utilization]
  if {$density > $target(max_density)} {
    fail "$figures, density above $target(max_density)"
  } elseif {[need max_utilization] && $utilization > $target(max_utilization)} {
    fail "$figures, utilization above $target(max_utilization)"
  } else {
    pass $figures
  }
}

# MACROS
if {[need macro_count] && [llength $macros] != $target(macro_count)} {
  fail "[llength $macros] macros, expected $target(macro_count)"
}
if {[need orientations] && [need macro_orientation]} {
  set before $failures
  foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    if {$orientation ni $target(orientations)} {
      fail "$name is $orientation, not one of $target(orientations)"
      continue
    }
    set expected ""
    foreach {pattern wanted} $target(macro_orientation) {
      if {[string match $pattern $name]} {
        set expected $wanted
        break
      }
    }
    if {$expected eq ""} {
      fail "$name matches no orientation target"
    } elseif {$orientation ne $expected} {
      fail "$name is $orientation, expected $expected"
    }
  }
  if {$failures == $before} {
    pass "[llength $macros] macros in their orientations"
  }
}

# KEEP-OUTS
if {[need halo]} {
  set halo [expr {round($target(halo) * $dbu)}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach other $cells {
      set cell [$other getBBox]
      if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
        fail "[$other getName] lies within $target(halo) um of [$inst getName]"
        incr intruders
      }
    }
  }
  if {$intruders == 0} {
    pass "no cell within the $target(halo) um halo of a macro"
  }
}

# PINS
# A port of a padded level is judged by its pad, whose bond pad is the pin. Sides are those
# of the die edge nearest to the pin or pad.
set die [$block getDieArea]

proc pad_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc nearest_side {box} {
  global die
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set side ""
  foreach {name distance} $distances {
    if {$side eq "" || $distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}

set padded [info exists target(pads_per_side)]
if {[need pin_sides]} {
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $target(pin_sides) {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      fail "port $name matches no pin side"
      incr misplaced
      continue
    }
    set pad [pad_of $bterm]
    set pins [$bterm getBPins]
    if {$pad ne ""} {
      set side [nearest_side [$pad getBBox]]
      set where "its pad [$pad getName] is"
    } elseif {$padded} {
      fail "port $name reaches no pad"
      incr misplaced
      continue
    } elseif {[llength $pins] == 0} {
      fail "port $name has no pin"
      incr misplaced
      continue
    } else {
      set box [lindex [[lindex $pins 0] getBoxes] 0]
      set side inside
      if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]
          || [$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
        set side [nearest_side $box]
      }
      set where "it is"
    }
    if {$side ne $expected} {
      fail "port $name: $where on the $side side, expected $expected"
      incr misplaced
    }
  }
  if {$misplaced == 0} {
    pass "every port on its side"
  }
}

# PAD RING
# Signal, supply and I/O supply pads on each side. Corners and I/O fillers are not counted.
if {$padded && [need supply_pads]} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
      continue
    }
    set side [nearest_side [$inst getBBox]]
    dict incr counts "$side all"
    dict incr counts "$side [$master getName]"
  }
  set before $failures
  foreach side {west east south north} {
    set found [expr {[dict exists $counts "$side all"] ? [dict get $counts "$side all"] : 0}]
    set wanted [dict get $target(pads_per_side) $side]
    if {$found != $wanted} {
      fail "$found pads on the $side side, expected $wanted"
    }
    foreach {master wanted} [dict get $target(supply_pads) $side] {
      set found [expr {[dict exists $counts "$side $master"] ? [dict get $counts "$side $master"] : 0}]
      if {$found != $wanted} {
        fail "$found $master on the $side side, expected $wanted"
      }
    }
  }
  if {$failures == $before} {
    pass "pads on each side with their supply pads: $target(pads_per_side)"
  }
}

# ROUTING LAYERS
if {[need max_routing_layer]} {
  set limit [$tech findLayer $target(max_routing_layer)]
  set level [$block getMaxRoutingLayer]
  set setting [$tech findRoutingLayer $level]
  if {$limit eq "NULL"} {
    fail "no layer $target(max_routing_layer)"
  } elseif {$level <= 0 || $setting eq "NULL"} {
    fail "the database holds no routing layer setting"
  } elseif {$level != [$limit getRoutingLevel]} {
    fail "signals may route up to [$setting getName], expected $target(max_routing_layer)"
  } else {
    set high 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND} || [pad_of $bterm] ne ""} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $level} {
            fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            incr high
          }
        }
      }
    }
    if {$high == 0 && $padded} {
      pass "signals and pins on $target(max_routing_layer) and below, bond pads aside"
    } elseif {$high == 0} {
      pass "signals and pins on $target(max_routing_layer) and below"
    }
  }
}

# SCAN CHAINS
# A chain is followed from its scan input to scan data pins, and from each flop's output to the
# next scan data pin, until it reaches its scan output. Buffers, delay gates and pads pass it on
# unchanged, and so does a lockup latch, which is counted apart. Where a chain enters a hardened
# block at scan_in[k], the block's chain k is traced in the block's own placed database, which the
# targets name, its flops are added, and the trace goes on from the block's scan_out[k].
proc is_pass_through {inst} {
  set master [$inst getMaster]
  if {[$master isPad]} {
    return [expr {[$master getType] in {PAD_INPUT PAD_OUTPUT}}]
  }
  if {[$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  set name [$master getName]
  return [expr {$inputs == 1 && $outputs == 1 && ([string match *buf* $name] || [string match *dlygate* $name])}]
}

proc is_latch {master} {
  return [expr {[$master findMTerm D] ne "NULL" && [$master findMTerm Q] ne "NULL"
    && ([$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL")}]
}

proc next_scan_loads {net scan_outputs} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $scan_outputs} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [is_latch $master]} {
        lappend found [list latch $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in(\[\d+\])$} $pin -> bit]} {
        lappend found [list block $inst $bit]
      } elseif {[is_pass_through $inst]} {
        foreach output [$inst getITerms] {
          if {$output ne $iterm && [$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Returns the chain's end (its scan output, or where and why it stops), its flops, its latches
# and the blocks that it passes, each with its flops.
proc trace_chain {block scan_in scan_outputs} {
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list "no net on $scan_in" 0 0 {}]
  }
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set blocks {}
  set steps 0
  set steps_limit [expr {2 * [llength [$block getInsts]]}]
  while 1 {
    set loads [next_scan_loads $net $scan_outputs]
    if {[llength $loads] != 1} {
      return [list "a break after $flops flops with [llength $loads] scan loads" $flops $latches $blocks]
    }
    lassign [lindex $loads 0] kind object bit
    if {$kind eq "port"} {
      return [list $object $flops $latches $blocks]
    }
    if {[incr steps] > $steps_limit} {
      return [list "a loop" $flops $latches $blocks]
    }
    switch $kind {
      flop {
        incr flops
        set output [$object findITerm Q]
      }
      latch {
        incr latches
        set output [$object findITerm Q]
      }
      block {
        lassign [block_chain [[$object getMaster] getName] $bit] inner_end inner_flops inner_latches
        if {$inner_end ne "scan_out$bit"} {
          return [list "[$object getName] at scan_in$bit, whose chain ends in $inner_end" $flops $latches $blocks]
        }
        incr flops $inner_flops
        incr latches $inner_latches
        lappend blocks [list [$object getName] $inner_flops]
        set output [$object findITerm scan_out$bit]
      }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return [list "a break at [$object getName], whose output has no net" $flops $latches $blocks]
    }
    set net [$output getNet]
  }
}

# A hardened block's chain, traced once in the block's database.
proc block_chain {master bit} {
  global target block_dbs block_chains
  if {[info exists block_chains($master$bit)]} {
    return $block_chains($master$bit)
  }
  if {![info exists block_dbs($master)]} {
    set block_dbs($master) ""
    if {![info exists target(scan_block_db)] || ![dict exists $target(scan_block_db) $master]} {
      fail "the targets name no database of $master"
    } elseif {![file exists [dict get $target(scan_block_db) $master]]} {
      fail "no database [dict get $target(scan_block_db) $master] of $master"
    } else {
      set db [odb::dbDatabase_create]
      odb::read_db $db [dict get $target(scan_block_db) $master]
      set block_dbs($master) [[$db getChip] getBlock]
    }
  }
  if {$block_dbs($master) eq ""} {
    set block_chains($master$bit) [list "$master, which could not be traced" 0 0 {}]
  } else {
    set block_chains($master$bit) [trace_chain $block_dbs($master) scan_in$bit [list scan_out$bit]]
  }
  return $block_chains($master$bit)
}

if {[need scan_chains] && [need scan_balance_pct]} {
  set scan_flops 0
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  set lengths [dict create]
  set summaries {}
  set stitched 0
  foreach {scan_in scan_out} $target(scan_chains) {
    lassign [trace_chain $block $scan_in [dict values $target(scan_chains)]] ended flops latches blocks
    if {$ended ne $scan_out} {
      fail "chain from $scan_in ends in $ended, expected $scan_out"
      continue
    }
    set own $flops
    set inside {}
    foreach entry $blocks {
      lassign $entry name count
      incr own -$count
      lappend inside "$count in $name"
    }
    set summary "$scan_in $flops flops"
    if {[llength $inside]} {
      append summary " ([join [linsert $inside 0 "$own own"] {, }])"
    }
    if {$latches} {
      append summary ", $latches latches"
    }
    lappend summaries $summary
    dict set lengths $scan_in $flops
    incr stitched $own
  }

  # Balance is judged over the chains that the targets list, or else over every chain. Chains
  # that the scan stitch makes equal may differ by one flop.
  set chains [expr {[llength $target(scan_chains)] / 2}]
  if {[dict size $lengths] == $chains && $chains > 0} {
    set balanced [dict keys $lengths]
    if {[info exists target(scan_balanced_chains)]} {
      set balanced $target(scan_balanced_chains)
    }
    set before $failures
    set figures {}
    foreach scan_in $balanced {
      if {![dict exists $lengths $scan_in]} {
        fail "the balanced chain $scan_in is not among the scan chains"
      } else {
        lappend figures [dict get $lengths $scan_in]
      }
    }
    if {$stitched != $scan_flops} {
      fail "$stitched of $scan_flops scan flops are on the chains"
    }
    if {[llength $figures] == 0 || [tcl::mathfunc::min {*}$figures] == 0} {
      fail "a balanced chain holds no scan flop"
    } else {
      set longest [tcl::mathfunc::max {*}$figures]
      set shortest [tcl::mathfunc::min {*}$figures]
      set spread [expr {100.0 * ($longest - $shortest) / $longest}]
      set balance [format "balance %.1f%% over %s (longest less shortest, over the longest)" $spread [join $balanced {, }]]
      if {$spread > $target(scan_balance_pct)} {
        fail "$balance, above $target(scan_balance_pct)%"
      }
    }
    if {[info exists target(scan_equal_chains)]} {
      set equal {}
      foreach scan_in $target(scan_equal_chains) {
        if {[dict exists $lengths $scan_in]} {
          lappend equal [dict get $lengths $scan_in]
        } else {
          fail "the equal chain $scan_in is not among the scan chains"
        }
      }
      if {[llength $equal] && [tcl::mathfunc::max {*}$equal] - [tcl::mathfunc::min {*}$equal] > 1} {
        fail "chains [join $target(scan_equal_chains) { and }] hold [join $equal { and }] flops, which the scan stitch makes equal"
      }
    }
    if {$failures == $before} {
      pass "$chains scan chains, $balance: [join $summaries {; }]"
    } else {
      puts "scan chains: [join $summaries {; }]"
    }
  }
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures failures in $::env(CHECK_DB)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
