proc fail {message} {
  puts "CLOCK REPORT FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name names no file, or an empty one ($path)"
  }
  return $path
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# LIBRARIES
# One corner a session, because a generated clock's latency mixes corners when several are loaded.
set corner [setting CLOCK_CORNER]
set mode [setting CLOCK_MODE]
foreach library [setting CLOCK_LIBS] {
  if {![file isfile $library]} {
    fail "no Liberty file $library"
  }
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}

# NETLISTS
# Both levels flat in one session, so that the partition's sinks are timed through its own tree.
foreach name {CLOCK_CHIP_NETLIST CLOCK_FILL_NETLIST} {
  set netlist [input_file $name]
  if {[catch {read_verilog $netlist} message]} {
    fail "cannot read $netlist: $message"
  }
}
if {[catch {link_design mrc_chip} message]} {
  fail "mrc_chip does not link: $message"
}
set fill_instance [setting CLOCK_FILL_INSTANCE u_core.u_fill]
set fill [get_cells -quiet $fill_instance]
if {$fill eq "" || ![get_property $fill is_hierarchical]} {
  fail "$fill_instance is not linked to the netlist of mrc_fill"
}

# Pad ring cells without a timing view carry no clock. Any other leaf without Liberty would hide
# the sinks behind it.
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} {
    continue
  }
  set reference [get_property $cell ref_name]
  if {![string match bondpad_* $reference] && ![string match sg13g2_Filler* $reference]
      && $reference ne "sg13g2_Corner"} {
    fail "no Liberty for [get_full_name $cell] ($reference)"
  }
}

# CONSTRAINTS AND PARASITICS
set sdc [input_file CLOCK_SDC]
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
set chip_spef [input_file CLOCK_CHIP_SPEF]
set fill_spef [input_file CLOCK_FILL_SPEF]
if {[catch {read_spef $chip_spef} message] || [catch {read_spef -path $fill_instance $fill_spef} message]} {
  fail "cannot read the parasitics: $message"
}
sta::find_timing -full_update

puts "CLOCK REPORT $mode $corner"
puts "netlists [setting CLOCK_CHIP_NETLIST] and, as $fill_instance, [setting CLOCK_FILL_NETLIST]"
puts "parasitics $chip_spef and $fill_spef"
puts "constraints $sdc, every clock propagated, latencies with the constraints' derates"

# SKEW
# The plan's skew is pairwise, with the common path pessimism removed. A script that gives it
# defines clock_skew {clock source_edge sink_pins}, returning the skew in ns, the launching and
# the capturing sink. Without one, only the spread of the latencies is reported.
set skew_script [setting CLOCK_SKEW_SCRIPT none]
if {$skew_script ne "none"} {
  if {![file isfile $skew_script]} {
    fail "no skew script $skew_script"
  }
  source $skew_script
  if {[info commands clock_skew] eq ""} {
    fail "$skew_script defines no clock_skew"
  }
}

# ARRIVALS
# The latency of a pin from its clock's source port, at the early (min) or late (max) corner of
# the derates, keyed by clock and source edge. Each is measured from its own start at the port.
proc arrivals {pin edge analysis} {
  set found [dict create]
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator $edge $analysis]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set key [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
      set latency [expr {[$path arrival] - [[$path start_path] arrival]}]
      if {![dict exists $found $key]
          || ($analysis eq "max" && $latency > [dict get $found $key])
          || ($analysis eq "min" && $latency < [dict get $found $key])} {
        dict set found $key $latency
      }
    }
    $iterator finish
  }
  return $found
}

# A register clock pin is a sink unless its cell passes a clock on (clock gates). It is timed at
# the transition that its setup checks use, the closing edge for a latch.
proc sink_edge {pin} {
  foreach vertex [$pin vertices] {
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
      set arc_set [$iterator next]
      if {[$arc_set role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
        continue
      }
      if {[sta::is_clock [$arc_set to_pin]]} {
        $iterator finish
        return ""
      }
    }
    $iterator finish
  }
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set port [get_property $pin lib_pin_name]
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[get_name [$arc_set from]] eq $port && [$arc_set role] eq "setup"} {
      return [[lindex [$arc_set timing_arcs] 0] from_edge_name]
    }
  }
  return rise
}

set in_fill "[get_full_name $fill]/*"
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set edge [sink_edge $pin]
  if {$edge eq ""} {
    continue
  }
  set late [arrivals $pin $edge max]
  set early [arrivals $pin $edge min]
  dict for {key latency} $late {
    if {![dict exists $early $key]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set sram [get_property [get_lib_cells -of_objects $cell] is_memory]
    dict lappend sinks $key [list [get_full_name $pin] [dict get $early $key] $latency $sram \
      [string match $in_fill [get_full_name $pin]]]
  }
}

# TREE
# The clock network, found forward from the source port through every pin that the clock
# reaches, with the most cells from the port to each pin, the pad included.
proc tree {clock} {
  set name [get_name $clock]
  set depth [dict create]
  set waiting {}
  foreach source [$clock sources] {
    dict set depth $source 0
    lappend waiting $source
  }
  while {[llength $waiting]} {
    set pin [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set level [dict get $depth $pin]
    foreach vertex [$pin vertices] {
      set iterator [$vertex out_edge_iterator]
      while {[$iterator has_next]} {
        set arc_set [$iterator next]
        set role [$arc_set role]
        if {$role ni {wire combinational}} {
          continue
        }
        set next [$arc_set to_pin]
        if {$name ni [lmap reached [get_property $next clocks] {get_name $reached}]} {
          continue
        }
        set next_level [expr {$role eq "combinational" ? $level + 1 : $level}]
        if {![dict exists $depth $next] || $next_level > [dict get $depth $next]} {
          dict set depth $next $next_level
          lappend waiting $next
        }
      }
      $iterator finish
    }
  }
  return $depth
}

# The cells of a tree that lie on its paths to the pins given, found backward from them.
proc cells_to {depth pins} {
  set cells [dict create]
  set waiting $pins
  set seen [dict create]
  foreach pin $pins {
    dict set seen $pin 1
  }
  while {[llength $waiting]} {
    set pin [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach vertex [$pin vertices] {
      set iterator [$vertex in_edge_iterator]
      while {[$iterator has_next]} {
        set arc_set [$iterator next]
        set role [$arc_set role]
        set previous [$arc_set from_pin]
        if {$role ni {wire combinational} || ![dict exists $depth $previous]} {
          continue
        }
        if {$role eq "combinational"} {
          dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
        if {![dict exists $seen $previous]} {
          dict set seen $previous 1
          lappend waiting $previous
        }
      }
      $iterator finish
    }
  }
  return [dict keys $cells]
}

# Buffers and inverters, those of them inside the partition, and the other cells by type.
proc cell_text {cells} {
  set buffers 0
  set inverters 0
  set inside 0
  set others [dict create]
  foreach name $cells {
    set lib_cell [get_lib_cells -of_objects [get_cells $name]]
    if {[get_property $lib_cell is_buffer]} {
      incr buffers
    } elseif {[get_property $lib_cell is_inverter]} {
      incr inverters
    } else {
      dict incr others [get_name $lib_cell]
      continue
    }
    if {[string match $::in_fill $name]} {
      incr inside
    }
  }
  set other_text [join [lmap {cell count} $others {set _ "$count $cell"}] ", "]
  if {$other_text eq ""} {
    set other_text none
  }
  return [list $buffers "$buffers buffers and $inverters inverters ($inside of them in $::fill_instance),\
    other cells: $other_text"]
}

# DOMAINS
set rows {}
set details {}
foreach name [setting CLOCK_DOMAINS] {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "no clock $name in $sdc"
  }

  # A forwarded clock has no sinks of its own. Its latency is that of its master at the pad pin
  # that drives the port, since the port itself carries only the generated clock, and its tree is
  # the part of the master's that leads there.
  if {[$clock is_generated]} {
    set found 0
    foreach port [$clock sources] {
      set driver ""
      foreach vertex [$port vertices] {
        set iterator [$vertex in_edge_iterator]
        while {[$iterator has_next]} {
          set arc_set [$iterator next]
          if {[$arc_set role] eq "wire"} {
            set driver [$arc_set from_pin]
          }
        }
        $iterator finish
      }
      if {$driver eq ""} {
        fail "no pad drives [get_full_name $port]"
      }
      foreach edge {rise fall} {
        set late [arrivals $driver $edge max]
        set early [arrivals $driver $edge min]
        dict for {key latency} $late {
          lassign $key master source_edge
          if {$master eq $name} {
            continue
          }
          if {![info exists master_depth($master)]} {
            set master_depth($master) [tree [get_clocks $master]]
          }
          set depth $master_depth($master)
          lassign [cell_text [cells_to $depth [list $driver]]] buffers tree_text
          set found 1
          lappend rows [list $name "$edge at [get_full_name $port], $source_edge at pad" - - - \
            [ns [dict get $early $key]] [ns $latency] - $buffers [dict get $depth $driver]]
          lappend details "$name, $edge edge at [get_full_name $port] from the $source_edge edge of $master\
            at its pad: early [ns [dict get $early $key]] ns, late [ns $latency] ns"
        }
      }
      if {$found} {
        lappend details "  tree     $tree_text"
        lappend details "  levels   [dict get $depth $driver] cells from the pad of $master to [get_full_name $port],\
          both pads included"
      }
    }
    if {!$found} {
      fail "$name has no propagated arrival of its master at its own port"
    }
    continue
  }

  # The tree is what leads to the sinks. The clock also reaches the DDR output pads as data,
  # through the multiplexer selects, and those cells are left out.
  set depth [tree $clock]
  set sink_pins {}
  foreach edge {rise fall} {
    if {[dict exists $sinks [list $name $edge]]} {
      foreach member [dict get $sinks [list $name $edge]] {
        lappend sink_pins [get_pins [lindex $member 0]]
      }
    }
  }
  lassign [cell_text [cells_to $depth $sink_pins]] buffers tree_text
  set any 0
  foreach edge {rise fall} {
    set key [list $name $edge]
    if {![dict exists $sinks $key]} {
      continue
    }
    set any 1
    set members [dict get $sinks $key]
    set earliest [lindex [lsort -real -index 1 $members] 0]
    set latest [lindex [lsort -real -index 2 -decreasing $members] 0]
    set srams [lsearch -all -inline -index 3 $members 1]
    set inside [llength [lsearch -all -index 4 $members 1]]
    set levels {}
    foreach member $members {
      lappend levels [dict get $depth [get_pins [lindex $member 0]]]
    }
    set levels [lsort -integer $levels]
    set spread [expr {[lindex $latest 2] - [lindex $earliest 1]}]
    lappend rows [list $name "$edge at the pad" [llength $members] [llength $srams] $inside \
      [ns [lindex $earliest 1]] [ns [lindex $latest 2]] [ns $spread] $buffers \
      "[lindex $levels 0]-[lindex $levels end]"]

    lappend details "$name, $edge edge at the pad: [llength $members] sinks, [llength $srams] SRAM clock pins,\
      $inside in $fill_instance"
    lappend details "  earliest [ns [lindex $earliest 1]] ns  [lindex $earliest 0]"
    lappend details "  latest   [ns [lindex $latest 2]] ns  [lindex $latest 0]"
    lappend details "  spread   [ns $spread] ns (latest late less earliest early, common path not removed)"
    if {[info commands clock_skew] ne ""} {
      lassign [clock_skew $name $edge [lmap member $members {lindex $member 0}]] skew launch capture
      lappend details [format "  skew     %.3f ns  %s to %s" $skew $launch $capture]
    } else {
      lappend details "  skew     not computed (no CLOCK_SKEW_SCRIPT)"
    }
    lappend details "  tree     $tree_text"
    lappend details "  levels   [lindex $levels 0] to [lindex $levels end] cells from the port, the pad included"
    foreach sram [lsort -index 0 $srams] {
      lappend details [format "  SRAM     %s  early %s ns, late %s ns" [lindex $sram 0] [ns [lindex $sram 1]] \
        [ns [lindex $sram 2]]]
    }
    if {$inside} {
      set fill_sinks [lsearch -all -inline -index 4 $members 1]
      set first [lindex [lsort -real -index 1 $fill_sinks] 0]
      set last [lindex [lsort -real -index 2 -decreasing $fill_sinks] 0]
      lappend details "  $fill_instance earliest [ns [lindex $first 1]] ns  [lindex $first 0]"
      lappend details "  $fill_instance latest   [ns [lindex $last 2]] ns  [lindex $last 0]"
    }
  }
  if {!$any} {
    fail "no sink of $name has a propagated clock arrival"
  }
}

# REPORT
puts ""
puts [format "%-11s %-32s %6s %5s %6s %9s %9s %9s %8s %7s" domain edge sinks srams fill \
  early_ns late_ns spread_ns buffers levels]
foreach row $rows {
  puts [format "%-11s %-32s %6s %5s %6s %9s %9s %9s %8s %7s" {*}$row]
}
puts ""
puts [join $details "\n"]
puts ""
puts "CLOCK REPORT DONE $mode $corner"
