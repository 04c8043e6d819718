proc fail {message} {
  puts "SPARES FAIL $message"
  exit 1
}

# DATABASE
if {![info exists ::env(SPARE_DB)] || $::env(SPARE_DB) eq ""} {
  fail "SPARE_DB is not set"
}
set path $::env(SPARE_DB)
if {![file exists $path]} {
  fail "no database $path"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $path} message]} {
  fail "cannot read $path: $message"
}
set chip [$db getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
  fail "no design in $path"
}
set block [$chip getBlock]
set dbu [$block getDbUnitsPerMicron]
puts "[$block getName] from $path"

# Every cluster must hold each type of the mix. Tie cells are judged through
# the inputs that they drive.
set mix {nand2 nor2 inv buf mux2 a21oi dfrbp}
if {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) ne ""} {
  set mix $::env(SPARE_MIX)
}
set ties {sg13g2_tielo sg13g2_tiehi}

# USED SPARES
# After a metal-only change the change's own list names the spares it used.
# Those may drive and read functional nets, and every other spare is held to
# tied inputs and open outputs as before.
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file exists $::env(SPARE_USED)]} {
    fail "no list of used spares $::env(SPARE_USED)"
  }
  set channel [open $::env(SPARE_USED)]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
      dict set used [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  if {[dict size $used] == 0} {
    fail "the list of used spares $::env(SPARE_USED) is empty"
  }
}
set used_found [dict create]

# SPARES
set cell_area 0.0
set spare_area 0.0
set problems {}
set types [dict create]
set regions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set name [$inst getName]
  if {![regexp {^(spare_(.+)_[0-9]+)_[a-z0-9]+_[0-9]+$} $name -> cluster region]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  set master_name [$master getName]
  dict incr types $master_name
  regsub {_[0-9]+$} [string map {sg13g2_ ""} $master_name] "" type
  dict set regions $cluster $region
  lappend cluster_types($cluster) $type
  lappend cluster_boxes($cluster) [$inst getBBox]
  incr cluster_kept($cluster) [$inst isDoNotTouch]

  if {![$inst isPlaced]} {
    lappend problems "$name is not placed"
  }
  if {[dict exists $used $name]} {
    dict lappend used_found $cluster "$type ([lindex [dict get $used $name] end])"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend problems "$name/[[$iterm getMTerm] getName] is open"
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    switch [[$iterm getMTerm] getSigType] {
      POWER -
      GROUND {
        if {$net eq "NULL"} {
          lappend problems "$pin has no supply"
        }
        continue
      }
    }
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && $master_name ni $ties} {
        lappend problems "$pin drives [$net getName]"
      }
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$net eq "NULL"} {
      lappend problems "$pin is open"
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [[[$other getInst] getMaster] getName]
      }
    }
    if {[$net getBTermCount] > 0 || [llength $drivers] != 1 || [lindex $drivers 0] ni $ties} {
      lappend problems "$pin is on [$net getName], not on a tie cell"
    }
  }
}
if {[dict size $regions] == 0} {
  fail "no spare cells (spare_*) in [$block getName]"
}

# TYPES
puts "master              count"
foreach master [lsort [dict keys $types]] {
  puts [format "%-18s %6d" $master [dict get $types $master]]
}
set spare_count [tcl::mathop::+ {*}[dict values $types]]
puts [format "%d spare cells in %d clusters, %.1f um2, %.2f%% of %.1f um2 of other standard cells" \
  $spare_count [dict size $regions] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# CLUSTERS
puts "cluster               region       x um     y um   cells  kept  spread um"
foreach cluster [lsort [dict keys $regions]] {
  set boxes $cluster_boxes($cluster)
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  puts [format "%-21s %-10s %8.1f %8.1f %7d %5d  %5.1f x %.1f" $cluster [dict get $regions $cluster] \
    [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}] \
    [llength $boxes] $cluster_kept($cluster) [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]]
  foreach type $mix {
    if {$type ni $cluster_types($cluster)} {
      lappend problems "$cluster has no $type"
    }
  }
}

# USED BY CLUSTER
if {[dict size $used] > 0} {
  dict for {name entry} $used {
    if {[$block findInst $name] eq "NULL" || ![regexp {^spare_} $name]} {
      lappend problems "$name of the used list is not a spare cell of [$block getName]"
    }
  }
  puts "cluster               used  functions"
  foreach cluster [lsort [dict keys $used_found]] {
    set functions [dict get $used_found $cluster]
    puts [format "%-21s %5d  %s" $cluster [llength $functions] [join $functions ", "]]
  }
}

# VERDICT
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  fail "[lindex $problems 0] ([llength $problems] in all, [dict size $regions] clusters)"
}
set used_count [tcl::mathop::+ 0 {*}[lmap functions [dict values $used_found] {llength $functions}]]
puts [format "SPARES PASS %d spare cells in %d clusters, %.2f%% of the standard-cell area, %d used, the rest with inputs tied, outputs open" \
  $spare_count [dict size $regions] [expr {100.0 * $spare_area / $cell_area}] $used_count]
