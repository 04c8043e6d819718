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
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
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
set die [$block getDieArea]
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
    set pins [$bterm getBPins]
    if {$expected eq ""} {
      fail "port $name matches no pin side"
      incr misplaced
      continue
    }
    if {[llength $pins] == 0} {
      fail "port $name has no pin"
      incr misplaced
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {$expected ni $sides} {
      if {$sides eq {}} {
        set sides inside
      }
      fail "port $name is on the [join $sides /] side, expected $expected"
      incr misplaced
    }
  }
  if {$misplaced == 0} {
    pass "every port on its side"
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
      if {[$bterm getSigType] in {POWER GROUND}} {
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
    if {$high == 0} {
      pass "signals and pins on $target(max_routing_layer) and below"
    }
  }
}

# SCAN CHAINS
# A chain is followed from its scan input through buffers to scan data pins, and from each flop's
# output to the next scan data pin, until it reaches its scan output.
proc is_pass_through {inst} {
  set master [$inst getMaster]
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
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_pass_through $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {[need scan_chains] && [need scan_balance_pct]} {
  set scan_flops 0
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  set lengths {}
  set stitched 0
  foreach {scan_in scan_out} $target(scan_chains) {
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no net on scan input $scan_in"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {$ended eq ""} {
      set loads [next_scan_loads $net [dict values $target(scan_chains)]]
      if {[llength $loads] != 1} {
        set ended "broken after $length flops with [llength $loads] scan loads"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set ended $object
        break
      }
      incr length
      if {$length > $scan_flops} {
        set ended "a loop"
        break
      }
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL"} {
        set ended "broken at [$object getName], whose output has no net"
      }
    }
    if {$ended ne $scan_out} {
      fail "chain from $scan_in ends in $ended, expected $scan_out"
    } else {
      lappend lengths $length
      incr stitched $length
    }
  }
  set chains [expr {[llength $target(scan_chains)] / 2}]
  if {[llength $lengths] == $chains && $chains > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$stitched != $scan_flops} {
      fail "$stitched of $scan_flops scan flops are on the chains"
    } elseif {$shortest == 0 || 100.0 * ($longest - $shortest) / $shortest > $target(scan_balance_pct)} {
      fail "chains of [join $lengths {, }] flops differ by more than $target(scan_balance_pct)%"
    } else {
      pass "$chains scan chains of [join $lengths {, }] flops"
    }
  }
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures failures in $::env(CHECK_DB)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
