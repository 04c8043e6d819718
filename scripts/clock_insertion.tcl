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

# LIBRARIES AND DESIGN
foreach library [setting INSERTION_LIBS] {
  if {![file exists $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}

set database [setting INSERTION_DB]
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
puts "[[ord::get_db_block] getName] from $database"

# A macro without its Liberty would drop out of the sinks unseen.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [get_property [get_cells [$inst getName]] liberty_cell] eq "NULL"} {
    fail "no Liberty for macro [$inst getName] ([[$inst getMaster] getName])"
  }
}

# CONSTRAINTS AND PARASITICS
foreach sdc [setting INSERTION_SDC] {
  if {![file exists $sdc]} {
    fail "no constraints $sdc"
  }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set spef [setting INSERTION_SPEF none]
if {$spef ne "none"} {
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
  read_spef $spef
  puts "parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# LIMITS
set clocks [setting INSERTION_CLOCKS]
set insertion_limit [setting INSERTION_LIMIT 3.5]
set skew_limit [setting SKEW_LIMIT 0.6]

# A hardened block's clock pin is a sink at the top, with the spread of the block's own tree
# added (entries of pin, earliest and latest latency in ns, from the block's own run).
set block_latency [dict create]
foreach {pin earliest latest} [setting INSERTION_BLOCKS none] {
  if {$pin eq "none"} {
    break
  }
  if {![string is double -strict $earliest] || ![string is double -strict $latest]} {
    fail "INSERTION_BLOCKS needs an earliest and a latest latency for $pin"
  }
  dict set block_latency $pin [list $earliest $latest]
}

# SINK ARRIVALS
# Every flop and SRAM of the kit takes the rising edge at its clock pin, so only rising
# arrivals count. Each is measured from its own start at the clock's source pin, which gives
# the latency from the pad or port. Sinks are grouped by source edge because the DDR launch
# flops sit behind an inverter. The latest sink comes from late arrivals and the earliest
# from early ones, both derated.
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in the constraints"
  }
}
set sinks [all_registers -clock_pins]
if {[llength $sinks] == 0} {
  fail "no register clock pins in $database"
}
sta::find_timing -full_update

set latest [dict create]
set earliest [dict create]
set sink_count [dict create]
set sram_count [dict create]
set unclocked 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -of_objects $cell]
  set block_pin [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
  if {$block_pin && ![get_property $lib_cell is_memory]} {
    if {![dict exists $block_latency $name]} {
      fail "$name is the clock pin of a hardened block, give its own latency in INSERTION_BLOCKS"
    }
    lassign [dict get $block_latency $name] inside_early inside_late
  } else {
    set inside_early 0.0
    set inside_late 0.0
  }
  set vertex [lindex [$pin vertices] 0]
  set found 0
  foreach analysis {min max} {
    set iterator [$vertex path_iterator rise $analysis]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock edge]} {
        continue
      }
      if {$clock ni $clocks} {
        continue
      }
      set found 1
      set key [list $clock [expr {$edge eq "^" ? "rise" : "fall"}]]
      set latency [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
      if {$analysis eq "max"} {
        dict incr sink_count $key
        if {$block_pin && [get_property $lib_cell is_memory]} {
          dict incr sram_count $key
        }
        set latency [expr {$latency + $inside_late}]
        if {![dict exists $latest $key] || $latency > [lindex [dict get $latest $key] 0]} {
          dict set latest $key [list $latency $name]
        }
      } else {
        set latency [expr {$latency + $inside_early}]
        if {![dict exists $earliest $key] || $latency < [lindex [dict get $earliest $key] 0]} {
          dict set earliest $key [list $latency $name]
        }
      }
    }
    $iterator finish
  }
  if {!$found} {
    incr unclocked
  }
}
if {$unclocked} {
  puts "$unclocked register clock pins see none of $clocks"
}

# DOMAINS
set failures {}
set figures {}
foreach clock $clocks {
  set worst_insertion -1.0
  set worst_skew -1.0
  foreach edge {rise fall} {
    set key [list $clock $edge]
    if {![dict exists $latest $key] || ![dict exists $earliest $key]} {
      continue
    }
    lassign [dict get $latest $key] late late_pin
    lassign [dict get $earliest $key] early early_pin
    set skew [expr {$late - $early}]
    set srams [expr {[dict exists $sram_count $key] ? [dict get $sram_count $key] : 0}]
    puts [format "%s %s edge: %d sinks, %d of them SRAM clock pins" $clock $edge \
      [dict get $sink_count $key] $srams]
    puts [format "  latest   %.3f ns  %s" $late $late_pin]
    puts [format "  earliest %.3f ns  %s" $early $early_pin]
    puts [format "  skew     %.3f ns" $skew]
    set worst_insertion [expr {max($worst_insertion, $late)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
  }
  if {$worst_insertion < 0} {
    fail "no sink of $clock has a propagated clock arrival"
  }
  lappend figures [format "%s insertion %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" \
    $clock $worst_insertion $insertion_limit $worst_skew $skew_limit]
  if {$worst_insertion > $insertion_limit || $worst_skew > $skew_limit} {
    lappend failures $clock
  }
}

# FIGURES FOR THE TOP
# The earliest and latest latency of each clock, over both edges, for a block's entry at the top.
set latency_file [setting INSERTION_LATENCY_FILE none]
if {$latency_file ne "none"} {
  set channel [open $latency_file w]
  foreach clock $clocks {
    set early_values {}
    set late_values {}
    foreach edge {rise fall} {
      if {[dict exists $earliest [list $clock $edge]]} {
        lappend early_values [lindex [dict get $earliest [list $clock $edge]] 0]
        lappend late_values [lindex [dict get $latest [list $clock $edge]] 0]
      }
    }
    puts $channel [format "%s %.4f %.4f" $clock [tcl::mathfunc::min {*}$early_values] \
      [tcl::mathfunc::max {*}$late_values]]
  }
  close $channel
}

# VERDICT
if {[llength $failures]} {
  fail [join $figures ", "]
}
puts "INSERTION PASS [join $figures {, }]"
