# TRIAL, NOT PART OF THE FLOW: placement of the segmenter and the packer by
# query, under the partition's load and unload ports (run chip_unit_regions).
# It ran as a global-placement hook with the release script beside it:
#
#   make chip-grt UNIT_REGION_DENSITY=0.35 \
#       PRE_GLOBAL_PLACE_TCL=$PWD/flow/mrc_chip/trial_unit_regions.tcl \
#       PRE_RESIZE_TCL=$PWD/flow/mrc_chip/trial_release_regions.tcl
#
# It cost core_clk setup slack and routed wire against the placer's own
# placement, so the flow does not use it; the run record gives the figures.
#
# Places the segmenter (analyzer, former and luma, without the tile reader
# that sits with the input banks) and the packer by query, under the
# partition's load and unload ports, in the band between the input block and
# the partition (nederland-mrc plan, sections "Floorplan" and "Outline at RTL
# freeze").
#
# Each unit's group is its named registers and clock gates, plus every
# unnamed cell in the fan-in cone of that unit alone: a cell that also feeds
# another unit's register stays free. Each group gets a region of its own,
# sized from the group's cell area at UNIT_REGION_DENSITY and centred under
# the partition's port group that it serves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density [expr {[info exists ::env(UNIT_REGION_DENSITY)] ? $::env(UNIT_REGION_DENSITY) : 0.45}]

proc ur_um {v} { return [expr {$v / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc ur_dbu {v} { return [expr {round($v * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Units by the hierarchical prefix of their register names.
set units {
  segmenter {u_core.u_segmenter.u_analyzer.* u_core.u_segmenter.u_former.* u_core.u_segmenter.u_luma.*
             u_core.u_segmenter.layer_* u_core.u_segmenter.tile_*}
  packer    {u_core.u_packer.*}
}

proc ur_owner {name units} {
  if {![string match u_core.* $name] && ![string match u_pad* $name]} {
    return ""
  }
  dict for {unit patterns} $units {
    foreach p $patterns {
      if {[string match $p $name]} {
        return $unit
      }
    }
  }
  return other
}

# Seeds: every named instance belongs to a unit or to "other".
set label [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  set owner [ur_owner [$inst getName] $units]
  if {$owner ne ""} {
    dict set label $inst [list $owner]
    lappend queue $inst $owner
  }
}

# Backward cones through unnamed cells, stopping at named cells, macros, pads
# and registers.
set visited [dict create]
while {[llength $queue]} {
  set queue_next {}
  foreach {inst owner} $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set d [$driver getInst]
        if {[ur_owner [$d getName] $units] ne ""} {
          continue
        }
        set master [$d getMaster]
        if {[$master isBlock] || [$master isPad] || [$master isSequential]} {
          continue
        }
        if {[dict exists $visited "$d,$owner"]} {
          continue
        }
        dict set visited "$d,$owner" 1
        if {[dict exists $label $d]} {
          dict set label $d [lsort -unique [concat [dict get $label $d] $owner]]
        } else {
          dict set label $d [list $owner]
        }
        lappend queue_next $d $owner
      }
    }
  }
  set queue $queue_next
}

# Groups: cells whose only owner is the unit.
set members [dict create]
set areas [dict create]
dict for {unit patterns} $units {
  dict set members $unit {}
  dict set areas $unit 0.0
}
dict for {inst owners} $label {
  if {[llength $owners] == 1 && [dict exists $units [lindex $owners 0]]} {
    set unit [lindex $owners 0]
    dict lappend members $unit $inst
    set m [$inst getMaster]
    dict set areas $unit [expr {[dict get $areas $unit] + [ur_um [$m getWidth]] * [ur_um [$m getHeight]]}]
  }
}

# Port groups on the partition's south edge.
set fill [$block findInst u_core.u_fill]
if {$fill eq "NULL"} {
  utl::error FLW 1110 "no partition instance u_core.u_fill"
}
proc ur_pin_span {fill patterns} {
  set xs {}
  foreach iterm [$fill getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach p $patterns {
      if {[string match $p $name]} {
        set box [$iterm getBBox]
        lappend xs [ur_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  if {![llength $xs]} {
    utl::error FLW 1111 "no partition pins match $patterns"
  }
  set xs [lsort -real $xs]
  return [list [lindex $xs 0] [lindex $xs end]]
}
set fill_box [$fill getBBox]
set band_top [expr {[ur_um [$fill_box yMin]] - 10.0}]
set band_bottom 0.0
foreach inst [$block getInsts] {
  if {[string match u_core.u_input_banks.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set band_bottom [expr {max($band_bottom, [ur_um [[$inst getBBox] yMax]] + 10.0)}]
  }
}
if {$band_bottom <= 0.0 || $band_top - $band_bottom < 50.0} {
  utl::error FLW 1112 "no band between the input banks and the partition ($band_bottom to $band_top)"
}
set core [$block getCoreArea]
set core_x0 [ur_um [$core xMin]]
set core_x1 [ur_um [$core xMax]]
set height [expr {$band_top - $band_bottom}]

set load [ur_pin_span $fill {load_*}]
set unload [ur_pin_span $fill {unload_*}]
set load_x [expr {([lindex $load 0] + [lindex $load 1]) / 2.0}]
set unload_x [expr {([lindex $unload 0] + [lindex $unload 1]) / 2.0}]

# The segmenter is centred under the load ports, the packer starts at the
# unload ports and runs east toward the output FIFO.
set seg_w [expr {[dict get $areas segmenter] / ($density * $height)}]
set seg_x0 [expr {max($core_x0, $load_x - $seg_w / 2.0)}]
set seg_x1 [expr {min($core_x1, $seg_x0 + $seg_w)}]
set pack_w [expr {max(150.0, [dict get $areas packer] / ($density * $height))}]
set pack_x0 [expr {max($seg_x1, $unload_x)}]
set pack_x1 [expr {min($core_x1, $pack_x0 + $pack_w)}]
set boxes [dict create segmenter [list $seg_x0 $band_bottom $seg_x1 $band_top] \
                       packer [list $pack_x0 $band_bottom $pack_x1 $band_top]]

dict for {unit box} $boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block "region_$unit"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ur_dbu $x0] [ur_dbu $y0] [ur_dbu $x1] [ur_dbu $y1]
  set group [odb::dbGroup_create $region "group_$unit"]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  utl::info FLW 1113 [format "%s: %d cells, %.0f um2, region %.1f %.1f %.1f %.1f" $unit \
    [llength [dict get $members $unit]] [dict get $areas $unit] $x0 $y0 $x1 $y1]
}
