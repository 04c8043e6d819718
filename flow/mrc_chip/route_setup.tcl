set db [ord::get_db]
set block [ord::get_db_block]

# GLOBAL ROUTING LAYERS
# The adjustments of the floorplan are not kept in the database, so they are
# set again for routing.
source $::env(FASTROUTE_TCL)

# PARTITION ANTENNAS
# The partition's abstract carries no antenna areas, so a net across its edge
# can break the antenna rule in the GDS while check_antennas passes. Every net
# into the partition gets a diode beside the partition pin, and every net out
# of it a diode beside each gate that it drives.
set diode [$db findMaster sg13g2_antennanp]
set fill ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrc_fill"} {
    set fill $inst
  }
}
if {$fill eq ""} {
  utl::error FLW 130 "no mrc_fill instance"
}

proc add_diode {block master net x y} {
  set name "fill_antenna_[$net getId]_[llength [$net getITerms]]"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set fill_box [$fill getBBox]
set gap [ord::microns_to_dbu 12.0]
set diodes 0
foreach iterm [$fill getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    set y [expr {$y < [$fill_box yMin] + $gap ? [$fill_box yMin] - $gap : [$fill_box yMax] + $gap / 2}]
    add_diode $block $diode $net $x $y
    incr diodes
  } else {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $fill || [$load isOutputSignal] || [[$inst getMaster] isPad]} {
        continue
      }
      lassign [$inst getLocation] x y
      add_diode $block $diode $net $x $y
      incr diodes
    }
  }
}
global_connect
detailed_placement
check_placement
utl::info FLW 131 "$diodes antenna diodes at the partition's edge"
