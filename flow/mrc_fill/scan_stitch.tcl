set chains 2
set stripe_width 40.0    ;# um, width of one serpentine stripe
# Segment 2 is short, and the chip joins it to its chain 2. The two levels hold about 2,460 and
# 2,090 scan flops, so four equal chains take about 1,137 each, and a segment of
# (2,460 - 2,090) / 2 = 185 to 190 flops in the partition brings the chip's chain 2 to the same
# length (plan, Test). The segment takes the northmost flops, bank 2's registers in channel B,
# next to its ports on the north edge.
set segment_length 190

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# SCAN FLOPS
# Every flop was made a scan flop after the floorplan. The clock gates have SCE but no SCD.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}
if {[llength $flops] < $chains + $segment_length} {
  utl::error FLW 922 "found [llength $flops] scan flops, too few for $chains chains and the segment"
}

# CHAIN ORDER
# The segment takes the northmost flops. The rest are split at the median x into a west and an
# east chain of equal length. Each chain runs in serpentine stripes from the middle of the
# partition, where its scan ports are, outwards.
set flops [lsort -real -decreasing -index 1 $flops]
set segment [lrange $flops 0 [expr {$segment_length - 1}]]
set flops [lsort -real -index 0 [lrange $flops $segment_length end]]
set chain_length [expr {([llength $flops] + $chains - 1) / $chains}]
set middle [expr {[[$block getDieArea] xMax] / double($dbu) / 2.0}]
set scan_enable [port_net $block scan_en]
set lengths {}
for {set chain 0} {$chain <= $chains} {incr chain} {
  if {$chain == $chains} {
    set members $segment
  } else {
    set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  }
  set ordered {}
  foreach flop $members {
    lassign $flop x y inst
    set stripe [expr {int(abs($x - $middle) / $stripe_width)}]
    set height [expr {$stripe % 2 ? -$y : $y}]
    lappend ordered [list $stripe $height $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $ordered]]
  # The segment lies along channel B on both sides of its ports, so it simply runs west to east.
  if {$chain == $chains} {
    set ordered [lsort -real -index 0 $members]
  }

  # STITCH
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $ordered {
    set inst [lindex $flop 2]
    connect_pin $inst SCE $scan_enable
    connect_pin $inst SCD $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm Q] connect $previous
    }
  }

  # CHAIN OUTPUT
  # The RTL ties scan_out low. The tie cell goes, and the port takes the last flop's output.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tie_net ne "NULL" && [$tie_net getBTermCount] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        set tie [$iterm getInst]
        if {[llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
        }
        break
      }
    }
  }
  lappend lengths [llength $ordered]
}
utl::info FLW 923 "stitched [expr {[llength $flops] + $segment_length}] scan flops into chains 0 and 1 of [join [lrange $lengths 0 1] { and }] and segment 2 of [lindex $lengths 2]"
