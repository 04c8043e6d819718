# CLOCK SKEW PROCEDURES
# Shared by the insertion and skew check (clock_insertion.tcl) and the clock report's skew
# (clock_skew.tcl). The caller defines fail {message}, and calls find_unannotated once the
# parasitics are read, before measure.

# Drivers whose nets carry no parasitics, as a dict in ::unannotated.
proc find_unannotated {} {
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set ::unannotated [dict create]
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      dict set ::unannotated $driver 1
    }
  }
}

# SINK TRANSITIONS
# Each flop, latch and SRAM clock pin is timed at the transition that its setup checks use, the
# closing edge for a latch. Clock gates are nodes of the tree, and all_registers leaves them out.
proc sink_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -of_objects $cell]
  set port [get_property $pin lib_pin_name]
  set key "[get_name $lib_cell]/$port"
  if {[info exists ::sink_kinds($key)]} {
    return $::sink_kinds($key)
  }
  set transition rise
  set kind flop
  if {[get_property $lib_cell is_memory]} {
    set kind sram
  }
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[get_name [$arc_set from]] ne $port} {
      continue
    }
    if {[$arc_set role] eq "Latch En to Q"} {
      set kind latch
    }
    if {[$arc_set role] eq "setup"} {
      set transition [[lindex [$arc_set timing_arcs] 0] from_edge_name]
    }
  }
  set ::sink_kinds($key) [list $transition $kind]
  return $::sink_kinds($key)
}

# CLOCK ARRIVALS
# Latencies in ns of every clock path at a pin and transition, by clock and source edge, each
# measured from its own start at the clock's source, that is from the port. Late paths give the
# latest and early paths the earliest.
proc pin_latencies {pin transition clocks} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach analysis {max min} {
    set iterator [$vertex path_iterator $transition $analysis]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock edge]} {
        continue
      }
      if {$clock ni $clocks} {
        continue
      }
      set key [list $clock [expr {$edge eq "^" ? "rise" : "fall"}]]
      set latency [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
      if {![dict exists $found $key $analysis]
          || ($analysis eq "max" && $latency > [lindex [dict get $found $key $analysis] 0])
          || ($analysis eq "min" && $latency < [lindex [dict get $found $key $analysis] 0])} {
        dict set found $key $analysis [list $latency [lreverse [$path pins]]]
      }
    }
    $iterator finish
  }
  return $found
}

# The late and early latency of one clock and source edge at a node of its tree. A node carries
# one transition of each source edge, or the tree is not unate and the figures are not defined.
proc node_latency {pin key} {
  set found {}
  foreach transition {rise fall} {
    set latencies [pin_latencies $pin $transition [list [lindex $key 0]]]
    if {[dict exists $latencies $key max] && [dict exists $latencies $key min]} {
      lappend found [list [lindex [dict get $latencies $key max] 0] [lindex [dict get $latencies $key min] 0]]
    }
  }
  if {[llength $found] != 1} {
    fail "[get_full_name $pin] carries [llength $found] transitions of $key"
  }
  return [lindex $found 0]
}

# SKEW
# For two sinks of one group the skew is the late latency at one less the early latency at the
# other, less the late-early difference at the last node that their paths share, where they
# part. The largest over every pair is found at each node with two or more children, from the
# latest late sink below one child and the earliest early sink below another.
proc measure {sinks clocks} {
  array unset ::parent
  array unset ::children
  array unset ::below
  set groups [dict create]
  set reached [dict create]
  foreach pin $sinks {
    lassign [sink_kind $pin] transition kind
    set latencies [pin_latencies $pin $transition $clocks]
    if {[dict size $latencies] == 0} {
      continue
    }
    dict set reached $pin [dict size $latencies]
    dict for {key analyses} $latencies {
      if {![dict exists $analyses max] || ![dict exists $analyses min]} {
        fail "[get_full_name $pin] has no early or no late arrival of $key"
      }
      lassign [dict get $analyses max] late late_pins
      lassign [dict get $analyses min] early early_pins
      if {$late_pins ne $early_pins} {
        fail "the early and late paths of $key to [get_full_name $pin] differ"
      }
      dict lappend groups $key [list $pin $late $early $kind]
      for {set index 1} {$index < [llength $late_pins]} {incr index} {
        set node [lindex $late_pins $index]
        set parent [lindex $late_pins [expr {$index - 1}]]
        if {![info exists ::parent($key,$node)]} {
          set ::parent($key,$node) $parent
          lappend ::children($key,$parent) $node
        } elseif {$::parent($key,$node) ne $parent} {
          fail "[get_full_name $node] is reached from two nodes of the $key tree"
        }
      }
      # Latest late and earliest early sink below each node, the sink itself included.
      set node $pin
      while 1 {
        if {![info exists ::below($key,$node)]} {
          set ::below($key,$node) [list $late $pin $early $pin]
        } else {
          lassign $::below($key,$node) node_late late_sink node_early early_sink
          if {$late > $node_late} {
            set node_late $late
            set late_sink $pin
          }
          if {$early < $node_early} {
            set node_early $early
            set early_sink $pin
          }
          set ::below($key,$node) [list $node_late $late_sink $node_early $early_sink]
        }
        if {![info exists ::parent($key,$node)]} {
          break
        }
        set node $::parent($key,$node)
      }
    }
  }

  set results [dict create]
  dict for {key members} $groups {
    set counts [dict create flop 0 latch 0 sram 0]
    foreach member $members {
      dict incr counts [lindex $member 3]
    }
    # Every net of the tree below its source port must carry parasitics.
    foreach name [array names ::parent $key,*] {
      set node [string range $name [string length "$key,"] end]
      if {[dict exists $::unannotated [get_full_name $node]]} {
        fail "the $key tree net driven by [get_full_name $node] has no parasitics"
      }
    }
    set best [list 0.0 {} {} {} {} {} 0.0]
    foreach name [array names ::children $key,*] {
      set node [string range $name [string length "$key,"] end]
      set children $::children($name)
      if {[llength $children] < 2} {
        continue
      }
      lassign [node_latency $node $key] node_late node_early
      set credit [expr {$node_late - $node_early}]
      # Two latest and two earliest children, so that a pair never takes both from one child.
      set lates [lsort -real -decreasing -index 0 [lmap child $children {
        list [lindex $::below($key,$child) 0] [lindex $::below($key,$child) 1] $child}]]
      set earlies [lsort -real -increasing -index 0 [lmap child $children {
        list [lindex $::below($key,$child) 2] [lindex $::below($key,$child) 3] $child}]]
      foreach late_entry [lrange $lates 0 1] {
        foreach early_entry [lrange $earlies 0 1] {
          if {[lindex $late_entry 2] eq [lindex $early_entry 2]} {
            continue
          }
          set skew [expr {[lindex $late_entry 0] - [lindex $early_entry 0] - $credit}]
          if {[lindex $best 1] eq {} || $skew > [lindex $best 0]} {
            set best [list $skew [lindex $late_entry 1] [lindex $late_entry 0] \
              [lindex $early_entry 1] [lindex $early_entry 0] $node $credit]
          }
        }
      }
    }
    set latest [lindex [lsort -real -decreasing -index 1 $members] 0]
    set earliest [lindex [lsort -real -increasing -index 2 $members] 0]
    dict set results $key [dict create counts $counts skew $best \
      latest [lrange $latest 0 1] earliest [list [lindex $earliest 0] [lindex $earliest 2]]]
  }
  dict set results reached $reached
  return $results
}
