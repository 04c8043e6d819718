# Flat utilization: standard cells and SRAMs of both levels over the chip
# core, with each level's own density beside it. The 53% is a ceiling,
# because the partition's outline, not the cell area, sets the core width.
set ceiling 0.53

proc level_areas {odb} {
  if {![file exists $odb]} {
    puts "UTILIZATION FAIL no database $odb"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set srams 0.0
  set partitions 0.0
  set rows 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[string match RM_IHPSG13_* [$master getName]]} {
      set srams [expr {$srams + $area}]
    } elseif {[$master isBlock]} {
      set partitions [expr {$partitions + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * double([$box dy]) / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_width [expr {[$core dx] / double($dbu)}]
  set core_height [expr {[$core dy] / double($dbu)}]
  return [list $cells $srams $partitions $rows $core_width $core_height]
}

lassign [level_areas $::env(CHIP_ODB)] chip_cells chip_srams chip_partition chip_rows core_width core_height
lassign [level_areas $::env(FILL_ODB)] fill_cells fill_srams fill_partition fill_rows fill_width fill_height

# LEVELS
set core_area [expr {$core_width * $core_height}]
puts [format "chip core     %.2f x %.2f um, %.4f mm2" $core_width $core_height [expr {$core_area / 1e6}]]
puts [format "mrc_chip      cells %.4f mm2, SRAMs %.4f mm2, density %.3f of its rows" \
  [expr {$chip_cells / 1e6}] [expr {$chip_srams / 1e6}] [expr {$chip_cells / $chip_rows}]]
puts [format "mrc_fill      cells %.4f mm2, SRAMs %.4f mm2, density %.3f of its rows" \
  [expr {$fill_cells / 1e6}] [expr {$fill_srams / 1e6}] [expr {$fill_cells / $fill_rows}]]
puts [format "outline view  %.3f (partition counted at its outline)" \
  [expr {($chip_cells + $chip_srams + $chip_partition) / $core_area}]]

# FLAT FIGURE
set flat [expr {($chip_cells + $chip_srams + $fill_cells + $fill_srams) / $core_area}]
puts [format "flat          %.3f (ceiling %.2f)" $flat $ceiling]
set failures 0
if {$flat > $ceiling} {
  puts "UTILIZATION FAIL flat utilization [format %.3f $flat] is above $ceiling"
  incr failures
}
if {abs($core_width - $core_height) > 3.78} {
  puts "UTILIZATION FAIL the core is not square"
  incr failures
}
if {$failures} {
  exit 1
}
puts "UTILIZATION PASS"
