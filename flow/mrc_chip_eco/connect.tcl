# A metal-only revision built from spare cells on the base chip's final
# database. No cell is added, moved, resized or removed. The revision's logic
# file (ECO_LOGIC) names the registers around which spares are drawn, the
# tapped nets, the gates and the pins that move onto new nets.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_$::env(ECO_REV)_

# QUERIES
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 501 "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 502 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc expect {inst master} {
  if {[master_of $inst] ne $master} {
    utl::error FLW 503 "[$inst getName] is [master_of $inst], expected $master"
  }
  return $inst
}

# REVISION LOGIC
source $::env(ECO_LOGIC)

# Outputs of each spare type
set outputs {nand2 {Y {}} nor2 {Y {}} inv {Y {}} mux2 {X {}} a21oi {Y {}} dfrbp {Q _q Q_N _q_n}}

# SPARES
# Clusters are named spare_REGION_NN, their cells spare_REGION_NN_TYPE_K. A
# spare is free while every input sits on a tie net of its cluster.
set spares [dict create]
set ties [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[a-z_]+_[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster type index]} {
    continue
  }
  if {$type in {tiehi tielo}} {
    dict lappend ties $cluster [list $type [pin_net $inst [expr {$type eq "tiehi" ? "L_HI" : "L_LO"}]]]
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match ${cluster}_* [[$iterm getNet] getName]])} {
      set free 0
    }
  }
  if {$free} {
    dict set spares $name [list $type $cluster {*}[center $inst]]
  }
}

# Spares with a pin under another net's Metal2 cost extra wire in the
# assignment, and spares whose pins the router could not reach in an
# earlier round are not used.
proc read_names {variable} {
  set names [dict create]
  if {[info exists ::env($variable)] && [file exists $::env($variable)]} {
    set file [open $::env($variable)]
    foreach line [split [read $file] "\n"] {
      if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
        dict set names [lindex $line 0] 1
      }
    }
    close $file
  }
  return $names
}
set blocked [read_names ECO_BLOCKED_SPARES]
set excluded [read_names ECO_EXCLUDED_SPARES]

# Nets that broke the antenna rule in an earlier round weigh four times, so
# that their gates move closer together.
set heavy [read_names ECO_HEAVY_NETS]
proc weight {source} {
  set name [expr {[string index $source 0] eq "@" ? "${::prefix}[string range $source 1 end]" : \
    ([info exists ::tap($source)] ? [$::tap($source) getName] : $source)}]
  return [expr {[dict exists $::heavy $name] ? 4.0 : 1.0}]
}
dict for {name entry} $spares {
  if {[dict exists $excluded $name]} {
    dict unset spares $name
  }
}
set blocked_cost_um 200.0

# DEMAND AGAINST SUPPLY
# The logic file's registers give the patch's centre. Gates are drawn from
# the clusters within its reach of it, nearest first.
set sum_x 0.0
set sum_y 0.0
dict for {key inst} $registers {
  lassign [center $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [dict size $registers]}]
set centre_y [expr {$sum_y / [dict size $registers]}]
set demand [dict create]
foreach {name type pins} $gates {
  dict incr demand $type
}
set supply [dict create]
set clear [dict create]
set clusters [dict create]
dict for {name spare} $spares {
  lassign $spare type cluster x y
  if {hypot($x - $centre_x, $y - $centre_y) <= $reach_um} {
    dict incr supply $type
    if {![dict exists $blocked $name]} {
      dict incr clear $type
    }
    dict set clusters $cluster 1
  }
}
utl::info FLW 510 [format "patch centre (%.1f, %.1f) um, %d free spare clusters within %.0f um" \
  $centre_x $centre_y [dict size $clusters] $reach_um]
foreach type {nand2 nor2 inv mux2 a21oi buf dfrbp} {
  set need [expr {[dict exists $demand $type] ? [dict get $demand $type] : 0}]
  set have [expr {[dict exists $supply $type] ? [dict get $supply $type] : 0}]
  set open [expr {[dict exists $clear $type] ? [dict get $clear $type] : 0}]
  utl::info FLW 511 [format "spare %-6s demand %2d, within reach %2d, %2d with every pin clear of other nets' Metal2" \
    $type $need $have $open]
  if {$need > $have} {
    utl::error FLW 512 "$need $type spares needed, $have within $reach_um um of the patch centre"
  }
}

# ASSIGNMENT
# Gates go to spares so that the wire they add is short: a tapped net counts
# the distance to its nearest pin, a new net its half perimeter. A first
# pass takes the nearest free spare to each gate's known pins, and moves
# and swaps between spares of a type then run until none shortens the sum.
proc tap_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  return $points
}
foreach {name type pins} $gates {
  foreach {pin source} $pins {
    if {[info exists tap($source)] && ![info exists tap_points($source)]} {
      set tap_points($source) [tap_points $tap($source)]
    }
  }
}

# New nets: driver gate and the gates and moved pins that read them.
set new_nets [dict create]
foreach {name type pins} $gates {
  foreach {pin source} $pins {
    if {[string index $source 0] eq "@"} {
      regsub {_q(_n)?$} [string range $source 1 end] {} driver_gate
      dict lappend new_nets $source [list gate $name]
      dict lappend new_nets $source [list gate $driver_gate]
    }
  }
}
foreach move $moves {
  lassign $move inst pin source
  dict lappend new_nets $source [list point [center $inst]]
}

proc gate_cost {name} {
  set cost 0.0
  if {[dict exists $::blocked $::cell($name)]} {
    set cost $::blocked_cost_um
  }
  lassign $::placed($name) x y
  foreach {pin source} [dict get $::gate_pins $name] {
    if {[info exists ::tap_points($source)]} {
      set nearest Inf
      foreach point $::tap_points($source) {
        set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      }
      set cost [expr {$cost + $nearest * [weight $source]}]
    }
  }
  return $cost
}
proc net_cost {source} {
  set xs {}
  set ys {}
  foreach member [dict get $::new_nets $source] {
    lassign $member kind value
    if {$kind eq "gate"} {
      if {![info exists ::placed($value)]} {
        continue
      }
      set value $::placed($value)
    }
    lappend xs [lindex $value 0]
    lappend ys [lindex $value 1]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) * [weight $source]}]
}
proc gate_nets {name} {
  set nets {}
  dict for {source members} $::new_nets {
    if {[lsearch -exact $members [list gate $name]] >= 0} {
      lappend nets $source
    }
  }
  return [lsort -unique $nets]
}
proc local_cost {names} {
  set cost 0.0
  set nets {}
  foreach name $names {
    set cost [expr {$cost + [gate_cost $name]}]
    lappend nets {*}[gate_nets $name]
  }
  foreach source [lsort -unique $nets] {
    set cost [expr {$cost + [net_cost $source]}]
  }
  return $cost
}

set gate_pins [dict create]
foreach {name type pins} $gates {
  dict set gate_pins $name $pins
  set gate_type($name) $type
}
set candidates [dict create]
dict for {spare entry} $spares {
  lassign $entry spare_type cluster x y
  if {hypot($x - $centre_x, $y - $centre_y) <= $reach_um} {
    dict lappend candidates $spare_type $spare
  }
}

foreach {name type pins} $gates {
  set points {}
  foreach {pin source} $pins {
    if {[info exists tap_points($source)]} {
      lappend points {*}$tap_points($source)
    }
  }
  foreach source [gate_nets $name] {
    foreach member [dict get $new_nets $source] {
      lassign $member kind value
      if {$kind eq "point"} {
        lappend points $value
      } elseif {[info exists placed($value)]} {
        lappend points $placed($value)
      }
    }
  }
  if {[llength $points] == 0} {
    set points [list [list $centre_x $centre_y]]
  }
  set target_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set target_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  set nearest Inf
  foreach spare [dict get $candidates $type] {
    lassign [dict get $spares $spare] spare_type cluster x y
    set distance [expr {hypot($x - $target_x, $y - $target_y) + ([dict exists $blocked $spare] ? $blocked_cost_um : 0.0)}]
    if {![info exists taken($spare)] && $distance < $nearest} {
      set nearest $distance
      set best $spare
    }
  }
  set taken($best) $name
  set cell($name) $best
  set placed($name) [lrange [dict get $spares $best] 2 3]
}

set rounds 0
set improved 1
while {$improved && $rounds < 50} {
  set improved 0
  incr rounds
  foreach {name type pins} $gates {
    foreach spare [dict get $candidates $type] {
      if {$spare eq $cell($name)} {
        continue
      }
      set other [expr {[info exists taken($spare)] ? $taken($spare) : ""}]
      set names [expr {$other eq "" ? [list $name] : [list $name $other]}]
      set before [local_cost $names]
      set old_spare $cell($name)
      set cell($name) $spare
      set placed($name) [lrange [dict get $spares $spare] 2 3]
      if {$other ne ""} {
        set cell($other) $old_spare
        set placed($other) [lrange [dict get $spares $old_spare] 2 3]
      }
      set after [local_cost $names]
      if {$after < $before - 0.01} {
        unset taken($old_spare)
        set taken($spare) $name
        if {$other ne ""} {
          set taken($old_spare) $other
        }
        set improved 1
      } else {
        set cell($name) $old_spare
        set placed($name) [lrange [dict get $spares $old_spare] 2 3]
        if {$other ne ""} {
          set cell($other) $spare
          set placed($other) [lrange [dict get $spares $spare] 2 3]
        }
      }
    }
  }
}
set total 0.0
foreach {name type pins} $gates {
  set total [expr {$total + [gate_cost $name]}]
}
dict for {source members} $new_nets {
  set total [expr {$total + [net_cost $source]}]
}
utl::info FLW 518 [format "spare assignment after %d rounds: %.0f um of estimated new wire" $rounds $total]
foreach {name type pins} $gates {
  utl::info FLW 519 [format "%-15s %-5s %s" $name $type $cell($name)]
}

# CLOCK AND RESET PINS
# Each new flop joins the nearest leaf of the logic file's registers with fewer than 8 loads
# whose driver lies within 150 um, so no clock or reset buffer is needed.
proc leaf_nets {pin} {
  set nets [dict create]
  dict for {key inst} $::registers {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  return [dict values $nets]
}
proc nearest_leaf {nets x y} {
  set best NULL
  set nearest Inf
  foreach net $nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    lassign [center [driver $net]] driver_x driver_y
    set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
    if {$loads < 8 && $distance <= 150.0 && $distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 513 "no leaf with room within 150 um of ($x, $y)"
  }
  return $best
}
set clock_leaves [leaf_nets CLK]
set reset_leaves [leaf_nets RESET_B]

# RECONNECTION
# Spares and their tie nets are kept from repair, which also bars edits.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL"} {
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched [$old getName]
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc tie_net {cluster kind} {
  set type [expr {$kind eq "HI" ? "tiehi" : "tielo"}]
  foreach entry [dict get $::ties $cluster] {
    lassign $entry tie_type net
    if {$tie_type eq $type && [llength [$net getITerms]] - 1 < 8} {
      return $net
    }
  }
  utl::error FLW 514 "no $type with room in $cluster"
}

set touched {}
set used {}
foreach {name type pins} $gates {
  set inst [$block findInst $cell($name)]
  set cluster [lindex [dict get $spares $cell($name)] 1]
  if {$type eq "dfrbp"} {
    lassign $placed($name) x y
    set clock [nearest_leaf $clock_leaves $x $y]
    set reset [nearest_leaf $reset_leaves $x $y]
    lappend pins CLK $clock RESET_B $reset
  }
  foreach {pin source} $pins {
    if {[string index $source 0] eq "@"} {
      set net [new_net ${::prefix}[string range $source 1 end]]
    } elseif {$source in {HI LO}} {
      set net [tie_net $cluster $source]
    } elseif {[info exists tap($source)]} {
      set net $tap($source)
    } else {
      set net $source
    }
    connect_pin $inst $pin $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $pins [[$iterm getMTerm] getName]] < 0} {
      utl::error FLW 515 "$cell($name)/[[$iterm getMTerm] getName] has no source"
    }
  }
  foreach {pin suffix} [dict get $outputs $type] {
    connect_pin $inst $pin [new_net ${::prefix}$name$suffix]
  }
  $inst setDoNotTouch 1
  lappend used [list $cell($name) $cluster $type $name]
}
foreach move $moves {
  lassign $move inst pin source
  connect_pin $inst $pin [new_net ${::prefix}[string range $source 1 end]]
}

# Flop outputs that nothing reads are left open, as a spare's are.
foreach net [$block getNets] {
  if {[string match ${::prefix}* [$net getName]] && [llength [$net getITerms]] < 2} {
    set iterm [lindex [$net getITerms] 0]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    [$iterm getInst] setDoNotTouch 1
    odb::dbNet_destroy $net
  }
}

# RECORDS
set touched [lsort -unique $touched]
set touched_nets {}
foreach name $touched {
  if {[$block findNet $name] ne "NULL"} {
    lappend touched_nets $name
  }
}
set file [open $::env(ECO_SPARES_USED) w]
puts $file "# spare cluster type function"
foreach entry [lsort -index 0 $used] {
  puts $file [join $entry " "]
}
close $file
set file [open $::env(ECO_TOUCHED_NETS) w]
puts $file [join $touched_nets "\n"]
close $file

set per_cluster [dict create]
foreach entry $used {
  dict incr per_cluster [lindex $entry 1]
}
dict for {cluster count} $per_cluster {
  utl::info FLW 516 [format "%-22s %d spares used" $cluster $count]
}
utl::info FLW 517 "[llength $used] spares used, [llength $touched_nets] nets touched"

write_db $::env(ECO_CONNECTED_ODB)
