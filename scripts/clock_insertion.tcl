proc fail {message} {
  puts "INSERTION FAIL $message"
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
  if {![file isfile $path]} {
    fail "$name names no file ($path)"
  }
  return $path
}

# LIBRARIES
foreach library [setting INSERTION_LIBS] {
  if {![file isfile $library]} {
    fail "no Liberty file $library"
  }
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}

# NETLISTS
# At the chip the partition's netlist stands in place of its abstract, so that its registers and
# SRAMs behind its clock pin are sinks of the chip's core_clk tree.
set top [setting INSERTION_TOP]
set netlists [list [input_file INSERTION_NETLIST]]
set partition [setting INSERTION_PARTITION none]
if {$partition ne "none"} {
  lappend netlists [input_file INSERTION_PARTITION_NETLIST]
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    fail "cannot read $netlist: $message"
  }
}
if {[catch {link_design $top} message]} {
  fail "$top does not link: $message"
}
puts "$top from [join $netlists { and }]"

if {$partition ne "none"} {
  set instance [get_cells -quiet $partition]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    fail "$partition is not linked to the netlist of the partition"
  }
}

# A leaf without Liberty would drop out of the sinks unseen. Pad ring cells without a timing
# view carry no logic.
set physical_cells {bondpad_* sg13g2_Filler* sg13g2_Corner}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} {
    continue
  }
  set reference [get_property $cell ref_name]
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern $reference]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend unlinked "[get_full_name $cell] ($reference)"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances without Liberty: [join [lrange $unlinked 0 9] {, }]"
}

# CONSTRAINTS
set sdc [input_file INSERTION_SDC]
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# The figures are defined at 5% derate on cells and nets, which the constraints also set.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
puts "constraints from $sdc, derate 0.95 early and 1.05 late"

set clocks [setting INSERTION_CLOCKS]
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in $sdc"
  }
}

# PARASITICS
set spef [input_file INSERTION_SPEF]
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
puts "parasitics from $spef"
if {$partition ne "none"} {
  set partition_spef [input_file INSERTION_PARTITION_SPEF]
  if {[catch {read_spef -path $partition $partition_spef} message]} {
    fail "cannot read $partition_spef: $message"
  }
  puts "parasitics of $partition from $partition_spef"
}

# Drivers without parasitics, held against the tree's nets once the trees are known.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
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

proc pin_name {pin} {
  if {$pin eq {}} {
    return -
  }
  return [get_full_name $pin]
}

# SINKS
set sinks [all_registers -clock_pins]
if {[llength $sinks] == 0} {
  fail "no register clock pins in $top"
}
set partition_sinks 0
if {$partition ne "none"} {
  foreach pin $sinks {
    if {[string first "$partition/" [get_full_name $pin]] == 0} {
      incr partition_sinks
    }
  }
  if {$partition_sinks == 0} {
    fail "no register clock pins under $partition"
  }
  puts "$partition_sinks of [llength $sinks] register clock pins are under $partition"
}

# DERATED FIGURES
set insertion_limit [setting INSERTION_LIMIT]
set skew_limit [setting SKEW_LIMIT]
sta::find_timing -full_update
set results [measure $sinks $clocks]

set reached [dict get $results reached]
set unclocked [expr {[llength $sinks] - [dict size $reached]}]
if {$unclocked} {
  puts "$unclocked register clock pins see none of $clocks"
}
# In functional mode the case analysis on test_mode closes the scan input of every clock
# multiplexer, so a sink that sees two clocks means that a multiplexer passes both.
set shared [dict filter $reached script {pin count} {expr {$count > 1}}]
if {[dict size $shared]} {
  fail "[dict size $shared] sinks see more than one clock, [pin_name [lindex [dict keys $shared] 0]] among them"
}

set failures {}
set figures {}
foreach clock $clocks {
  set seen 0
  foreach edge {rise fall} {
    set key [list $clock $edge]
    if {![dict exists $results $key]} {
      continue
    }
    set seen 1
    set counts [dict get $results $key counts]
    lassign [dict get $results $key skew] skew late_pin late early_pin early node credit
    lassign [dict get $results $key latest] latest_pin latest
    lassign [dict get $results $key earliest] earliest_pin earliest
    set spread [expr {$latest - $earliest}]
    set verdict PASS
    if {$latest > $insertion_limit || $skew > $skew_limit} {
      set verdict FAIL
      lappend failures "$clock $edge"
    }
    puts ""
    puts [format "%s %s edge: %d flop, %d latch and %d SRAM clock pins" $clock $edge \
      [dict get $counts flop] [dict get $counts latch] [dict get $counts sram]]
    puts [format "  latest late     %.3f ns  %s" $latest [pin_name $latest_pin]]
    puts [format "  earliest early  %.3f ns  %s" $earliest [pin_name $earliest_pin]]
    if {$late_pin ne {}} {
      puts [format "  worst pair      %.3f ns late at %s" $late [pin_name $late_pin]]
      puts [format "                  %.3f ns early at %s" $early [pin_name $early_pin]]
      puts [format "                  %.3f ns common path pessimism at %s" $credit [pin_name $node]]
    }
    puts [format "%s %s: skew %.3f ns (limit %.3f) from %s to %s, %.3f ns without pessimism removal, insertion %.3f ns (limit %.3f)  %s" \
      $clock $edge $skew $skew_limit [pin_name $late_pin] [pin_name $early_pin] $spread \
      $latest $insertion_limit $verdict]
    lappend figures [format "%s %s skew %.3f ns, insertion %.3f ns" $clock $edge $skew $latest]
  }
  if {!$seen} {
    fail "no sink of $clock has a propagated clock arrival"
  }
}

# NOMINAL FIGURES
# The partition keeps its own sinks within a closer window at nominal delays, without derate.
set nominal_limit [setting NOMINAL_SKEW_LIMIT none]
if {$nominal_limit ne "none"} {
  unset_timing_derate
  sta::find_timing -full_update
  set results [measure $sinks $clocks]
  foreach clock $clocks {
    foreach edge {rise fall} {
      set key [list $clock $edge]
      if {![dict exists $results $key]} {
        continue
      }
      lassign [dict get $results $key skew] skew late_pin late early_pin early
      set verdict PASS
      if {$skew > $nominal_limit} {
        set verdict FAIL
        lappend failures "$clock $edge nominal"
      }
      puts ""
      puts [format "%s %s nominal: skew %.3f ns (limit %.3f) from %s (%.3f ns) to %s (%.3f ns)  %s" \
        $clock $edge $skew $nominal_limit [pin_name $late_pin] $late [pin_name $early_pin] $early $verdict]
      lappend figures [format "%s %s nominal skew %.3f ns" $clock $edge $skew]
    }
  }
}

# VERDICT
puts ""
if {[llength $failures]} {
  puts "INSERTION FAIL [join $failures {, }] over the limits: [join $figures {, }]"
  exit 1
}
puts "INSERTION PASS [join $figures {, }]"
