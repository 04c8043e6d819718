# CLOCK MEASUREMENT
# Latency of the rising clock edge at a clock pin, at the slow corner, from
# the clock's own start at its source: the late one, or with kind min the
# early one. Falling-edge sinks and the fast corner are skipped, because the
# tree is balanced on the rising edges at slow.
# The early latency is read, not scaled from the late one: with the
# constraints' derates, early slews are smaller too, and a register that the
# ECO put at 2.53 ns late was 2.166 ns early in the flat check (run
# clock_lift, chip v7), 0.07 ns under the late figure times 0.95 / 1.05.
proc chip_latency {pin {kind max}} {
  set latency ""
  set vertex [lindex [$pin vertices] 0]
  set iterator [$vertex path_iterator rise $kind]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {![regexp "^\\S+ slow \\^$kind \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
      continue
    }
    set value [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
    if {$latency eq "" || ($kind eq "max" && $value > $latency) || ($kind eq "min" && $value < $latency)} {
      set latency $value
    }
  }
  $iterator finish
  return $latency
}

# Earliest and latest latency over a list of clock pins, both late ones, or
# with kind min the earliest early one and the latest late one.
proc chip_spread {pins {kind max}} {
  sta::find_timing -full_update
  set low ""
  set high ""
  foreach pin $pins {
    set latency [chip_latency $pin]
    if {$latency eq ""} {
      continue
    }
    if {$kind eq "min"} {
      set early [chip_latency $pin min]
    } else {
      set early $latency
    }
    if {$early ne "" && ($low eq "" || $early < $low)} {
      set low $early
    }
    if {$high eq "" || $latency > $high} {
      set high $latency
    }
  }
  if {$low eq ""} {
    utl::error FLW 110 "no clocked pin among [llength $pins] sinks"
  }
  return [list $low $high]
}

# CLOCK SINKS
# The timer's register clock pins are mapped to database pins once. Clock
# gates count as latches there, and are left out so that the trees behind
# them are followed instead.
proc chip_map_clock_pins {} {
  set ::chip_clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[regexp {^sg13g2_(slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    dict set ::chip_clock_pins "[[$iterm getInst] getId]/[[$iterm getMTerm] getName]" $pin
  }
}

proc chip_sinks_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set key "[$inst getId]/[[$iterm getMTerm] getName]"
    if {[dict exists $::chip_clock_pins $key]} {
      lappend pins [dict get $::chip_clock_pins $key]
    } elseif {[regexp {^sg13g2_(inv|buf|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[chip_sinks_below [$output getNet]]
        }
      }
    }
  }
  return $pins
}

proc chip_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc chip_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# DELAY STAGES
# Puts one more buffer between a clock net and the given loads, next to the
# net's driver or in the middle of the loads, and returns the new buffer.
proc chip_delay_stage {net loads name {master sg13g2_buf_4} {place driver}} {
  set block [ord::get_db_block]
  lassign [[$net getFirstOutput] getAvgXY] found x y
  if {$place eq "loads"} {
    lassign [chip_centre $loads] x y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $buffer
}

# LEAF LIFTING
# Leaf nets are the tree nets that drive register or macro clock pins
# directly, found below a root through buffers and clock gates.
proc chip_leaf_nets {net} {
  set leaves {}
  set direct 0
  foreach iterm [chip_net_loads $net] {
    set inst [$iterm getInst]
    if {[dict exists $::chip_clock_pins "[$inst getId]/[[$iterm getMTerm] getName]"]} {
      set direct 1
    } elseif {[regexp {^sg13g2_(buf|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[chip_leaf_nets [$output getNet]]
        }
      }
    }
  }
  if {$direct} {
    lappend leaves $net
  }
  return $leaves
}

# Every leaf below root whose latest sink is more than tolerance ahead of the
# target gets one more buffer in the middle of its own sinks, round by round,
# so that a tree net with sinks of its own does not delay the branches below
# it. Pins in skip are left out of the measure, and leaves with an untouched
# cell (the DDR launch groups) are left as they are.
proc chip_lift_leaves {root target tolerance prefix {skip {}}} {
  set added 0
  for {set round 0} {$round < 10} {incr round} {
    sta::find_timing -full_update
    set lifted 0
    foreach leaf [chip_leaf_nets $root] {
      set late ""
      set kept 0
      set sinks {}
      foreach iterm [chip_net_loads $leaf] {
        if {[[$iterm getInst] isDoNotTouch]} {
          set kept 1
        }
        set key "[[$iterm getInst] getId]/[[$iterm getMTerm] getName]"
        if {![dict exists $::chip_clock_pins $key]} {
          continue
        }
        lappend sinks $iterm
        set pin [dict get $::chip_clock_pins $key]
        if {$pin in $skip} {
          continue
        }
        set latency [chip_latency $pin]
        if {$latency ne "" && ($late eq "" || $latency > $late)} {
          set late $latency
        }
      }
      if {!$kept && $late ne "" && $late < $target - $tolerance} {
        # A stage of the leaf driver's own type adds its intrinsic delay
        # alone, where a smaller buffer on the same wire overshot by 0.2 ns.
        set master [[[$leaf getFirstOutput] getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} {
          set master [[ord::get_db] findMaster sg13g2_buf_4]
        }
        chip_delay_stage $leaf $sinks "${prefix}_$added" [$master getName] loads
        incr added
        incr lifted
      }
    }
    if {!$lifted} {
      break
    }
    estimate_parasitics -placement
  }
  return $added
}

# SUBTREE LIFTING
# Lifting leaf by leaf put chains of buf_16 in front of nearly every leaf: run base_layers'
# chip lifted its core tree from 1.902-2.568 ns to 2.509-2.636 ns with 1,210 stages (55,000 um2),
# because about thirty registers on five leaves set the target. Here the tree is walked from the
# root down, and a stage goes in front of the highest tree net whose whole subtree is early by
# more than the tolerance, so that one buffer lifts every leaf below it. A net with an untouched
# load is not lifted itself, but the nets below it are. Round by round, as chip_lift_leaves.
proc chip_subtree_late {net skip} {
  set late ""
  foreach iterm [chip_net_loads $net] {
    set inst [$iterm getInst]
    set key "[$inst getId]/[[$iterm getMTerm] getName]"
    set value ""
    if {[dict exists $::chip_clock_pins $key]} {
      set pin [dict get $::chip_clock_pins $key]
      if {$pin ni $skip} {
        set value [chip_latency $pin]
      }
    } elseif {[regexp {^sg13g2_(buf|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set below [chip_subtree_late [$output getNet] $skip]
          if {$below ne "" && ($value eq "" || $below > $value)} {
            set value $below
          }
        }
      }
    }
    if {$value ne "" && ($late eq "" || $value > $late)} {
      set late $value
    }
  }
  return $late
}

proc chip_lift_subtrees {net target tolerance prefix skip top} {
  set loads [chip_net_loads $net]
  set kept [expr {[lsearch -exact [lmap iterm $loads {[$iterm getInst] isDoNotTouch}] 1] >= 0}]
  if {!$top && !$kept} {
    set late [chip_subtree_late $net $skip]
    if {$late eq ""} {
      return 0
    }
    if {$late < $target - $tolerance} {
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {![string match sg13g2_buf_* $master]} {
        set master sg13g2_buf_8
      }
      # A leaf's stage stands among its registers, a higher net's beside its driver, so that
      # the new buffer drives the net's own wire.
      set place driver
      if {[llength [chip_leaf_sinks $net]]} {
        set place loads
      }
      chip_delay_stage $net $loads "${prefix}_$::chip_lift_serial" $master $place
      incr ::chip_lift_serial
      return 1
    }
  }
  set added 0
  set sinks {}
  set sinks_late ""
  foreach iterm $loads {
    set inst [$iterm getInst]
    set key "[$inst getId]/[[$iterm getMTerm] getName]"
    if {[dict exists $::chip_clock_pins $key]} {
      set pin [dict get $::chip_clock_pins $key]
      if {$pin ni $skip} {
        lappend sinks $iterm
        set latency [chip_latency $pin]
        if {$latency ne "" && ($sinks_late eq "" || $latency > $sinks_late)} {
          set sinks_late $latency
        }
      }
      continue
    }
    if {![regexp {^sg13g2_(buf|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr added [chip_lift_subtrees [$output getNet] $target $tolerance $prefix $skip 0]
      }
    }
  }
  # A tree net that drives registers beside its branches lifts those registers alone, as a
  # leaf does.
  if {!$kept && [llength $sinks] && $sinks_late ne "" && $sinks_late < $target - $tolerance} {
    set master [[[$net getFirstOutput] getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      set master [[ord::get_db] findMaster sg13g2_buf_4]
    }
    chip_delay_stage $net $sinks "${prefix}_$::chip_lift_serial" [$master getName] loads
    incr ::chip_lift_serial
    incr added
  }
  return $added
}

# The refresh script annotates parasitics after each round: the placement estimate at the tree
# stage, nothing on extracted routes, where only the new short nets go without.
proc chip_lift_tree {root target tolerance prefix {skip {}} {refresh {estimate_parasitics -placement}}} {
  set ::chip_lift_serial 0
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    sta::find_timing -full_update
    set lifted [chip_lift_subtrees $root $target $tolerance $prefix $skip 1]
    if {!$lifted} {
      break
    }
    incr added $lifted
    eval $refresh
  }
  return $added
}

# SCAN LEGS
# In the shift mode the scan clock reaches the I/O and SPI trees through the clock
# multiplexers' scan inputs, and each leg's buf_2 stages beside its multiplexer set where its
# tree sits against the shift window (core tree and partition). The skew over the union of the
# tree and the window is its latest late latency less its earliest early one, so each leg takes
# the number of stages that makes
#   max(late high, window's late high) - min(early low, window's early low)
# least: stages come out one at a time while that lowers it, else go in one at a time while
# that lowers it, and the last change that does not is undone. In run clock_lift (chip v6) the
# former rule, the middles of the two spreads within 0.05 ns, left the I/O tree's earliest
# register 0.07 ns under the core tree's earliest, and the partition's latest against it read
# 0.658 ns of shift skew. The caller's refresh script annotates parasitics again after each
# change (the placement estimate at the tree stage, nothing more at the ECO, where the extracted
# routes stay and only the new short nets go without). Returns a list of name, stages added,
# stages taken out, early low, late high, and both before, for each leg.
# The constraints' derates, by which the partition's own tree from its Liberty view is scaled
# to compare with the top's latencies.
set ::chip_late_derate 1.05
set ::chip_early_derate 0.95

# The shift window: the earliest early and latest late latency of the core tree's own sinks and
# the partition's sinks behind its pin (its pin latency plus its own tree from its Liberty view,
# derated). Without the derate the window's latest read 0.08 ns under the functional figure of
# the same register (run clock_lift, chip v6: 2.754 ns against 2.836 ns).
proc chip_shift_window {top_pins fill_pin fill_inside} {
  lassign [chip_spread $top_pins min] top_low top_high
  set fill_late [chip_latency $fill_pin]
  set fill_early [chip_latency $fill_pin min]
  return [list [expr {min($top_low, $fill_early + $::chip_early_derate * [lindex $fill_inside 0])}] \
    [expr {max($top_high, $fill_late + $::chip_late_derate * [lindex $fill_inside 1])}]]
}

proc chip_union_skew {low high shift_low shift_high} {
  return [expr {max($high, $shift_high) - min($low, $shift_low)}]
}

proc chip_balance_scan_legs {shift_low shift_high tolerance prefix refresh} {
  set block [ord::get_db_block]
  set results {}
  foreach {name mux} {io u_core.u_io_clock_mux.u_cell spi u_core.u_spi_clock_mux.u_cell} {
    set scan_pin [[$block findInst $mux] findITerm A1]
    set pins [chip_sinks_below [[[$block findInst $mux] findITerm X] getNet]]
    lassign [chip_spread $pins min] low high
    set first [list $low $high]
    set skew [chip_union_skew $low $high $shift_low $shift_high]
    set added 0
    set removed 0
    # Stages out while that lowers the union's skew by more than the tolerance.
    for {set round 0} {$round < 30} {incr round} {
      set leg_driver [[[$scan_pin getNet] getFirstOutput] getInst]
      if {![string match clkbuf_scan_${name}_* [$leg_driver getName]]} {
        break
      }
      set master [[$leg_driver getMaster] getName]
      chip_remove_stage $leg_driver
      eval $refresh
      lassign [chip_spread $pins min] new_low new_high
      set new_skew [chip_union_skew $new_low $new_high $shift_low $shift_high]
      if {$new_skew < $skew - $tolerance} {
        incr removed
        lassign [list $new_low $new_high $new_skew] low high skew
        continue
      }
      set leg_net [$scan_pin getNet]
      set stage [chip_delay_stage $leg_net [list $scan_pin] "clkbuf_scan_${name}_${prefix}_back_$round" $master loads]
      lappend ::chip_touched_nets $leg_net [[$stage findITerm X] getNet]
      eval $refresh
      lassign [chip_spread $pins min] low high
      break
    }
    # Stages in while that lowers it, unless one came out.
    for {set round 0} {!$removed && $round < 30} {incr round} {
      set leg_net [$scan_pin getNet]
      set stage [chip_delay_stage $leg_net [list $scan_pin] "clkbuf_scan_${name}_${prefix}_$round" sg13g2_buf_2 loads]
      eval $refresh
      lassign [chip_spread $pins min] new_low new_high
      set new_skew [chip_union_skew $new_low $new_high $shift_low $shift_high]
      if {$new_skew < $skew - $tolerance} {
        lappend ::chip_touched_nets $leg_net [[$stage findITerm X] getNet]
        incr added
        lassign [list $new_low $new_high $new_skew] low high skew
        continue
      }
      chip_remove_stage $stage
      eval $refresh
      lassign [chip_spread $pins min] low high
      break
    }
    lappend results [list $name $added $removed $low $high {*}$first]
  }
  return $results
}

# Takes one delay stage out again: its loads go back to its input net, which
# is listed in ::chip_touched_nets to be routed again.
proc chip_remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [chip_net_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend ::chip_touched_nets $input
}

# Delay of a buffer from its input to its output, rising, at the slow corner.
proc chip_stage_delay {inst} {
  set name [$inst getName]
  return [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

# Direct clock pins of a leaf net, or nothing where an untouched cell hangs
# on it.
proc chip_leaf_sinks {leaf} {
  set sinks {}
  foreach iterm [chip_net_loads $leaf] {
    if {[[$iterm getInst] isDoNotTouch]} {
      return {}
    }
    if {[dict exists $::chip_clock_pins "[[$iterm getInst] getId]/[[$iterm getMTerm] getName]"]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# FANOUT
# Every tree net below root, through buffers and clock gates.
proc chip_tree_nets {net} {
  set nets [list $net]
  foreach iterm [chip_net_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|slgcp|lgcp)_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[chip_tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# A tree net with more than 8 loads has its loads split, in order of x, into
# groups of 8 behind buffers of its driver's type, until none is left over.
# Nets with an untouched load (the DDR launch groups) are left as they are.
proc chip_split_fanout {root prefix} {
  set added 0
  set split 1
  while {$split} {
    set split 0
    foreach net [chip_tree_nets $root] {
      set loads [chip_net_loads $net]
      if {[llength $loads] <= 8 || [lsearch -exact [lmap iterm $loads {[$iterm getInst] isDoNotTouch}] 1] >= 0} {
        continue
      }
      set master [[[$net getFirstOutput] getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]]} {
        set master [[ord::get_db] findMaster sg13g2_buf_8]
      }
      set ordered [lmap entry [lsort -integer -index 0 [lmap iterm $loads {
        list [lindex [$iterm getAvgXY] 1] $iterm}]] {lindex $entry 1}]
      for {set first 0} {$first < [llength $ordered]} {incr first 8} {
        chip_delay_stage $net [lrange $ordered $first [expr {$first + 7}]] "${prefix}_$added" \
          [$master getName] loads
        incr added
      }
      set split 1
    }
  }
  return $added
}

# PARTITION
# Earliest and latest latency of the partition's own tree behind its clock
# pin, from the clock tree paths of its slow Liberty.
proc liberty_tree_path {file pin kind} {
  set text [read [set channel [open $file]]]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : $kind" $text $start]
  if {$start < 0 || $at < 0 || ![regexp {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
          [string range $text $at [expr {$at + 300}]] -> value]} {
    utl::error FLW 123 "no $kind of $pin in $file"
  }
  return $value
}

proc chip_fill_inside {} {
  set file [lsearch -inline $::env(SLOW_LIB_FILES) *mrc_fill_slow.lib]
  if {$file eq ""} {
    utl::error FLW 117 "no slow Liberty of mrc_fill among the flow's libraries"
  }
  return [list [liberty_tree_path $file core_clk min_clock_tree_path] \
    [liberty_tree_path $file core_clk max_clock_tree_path]]
}
