# SRAM PIN REGISTERS
# These registers are placed by script and fixed before global placement, which then builds the
# logic around them.
# - Each SRAM output is captured at its pin, because its clock to output leaves about 2 ns of the
#   cycle. The read registers go in every other row of the six in front of the pin edge, so that
#   the write registers and ties still reach the pins between them.
# - Bank 2 faces channel B, across the bank stack from the lanes. Its write data, address and
#   control registers go in channel A at the mouths of the corridors, so that the lanes' last
#   cycle stays inside channel A. The route from them across the stack has most of a cycle,
#   because the SRAM samples its inputs well after its clock edge.
# Fences would do the same, but the global placer diverges on small regions among cut rows
# (GPL-0305).
set read_levels {0 2 4}    ;# rows in front of the pin edge, nearest first
set write_first 6          ;# first row under bank 0 for bank 2's write registers
set write_depth 12         ;# rows
set write_density 0.5      ;# flop area over the area of its block

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Row levels facing an SRAM's pin edge, nearest first. R0 has its pins on the bottom edge and
# MX on the top edge.
proc facing_levels {block sram} {
  set box [$sram getBBox]
  set below [expr {[$sram getOrient] eq "R0"}]
  set levels {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$below && [$row_box yMax] <= [$box yMin]} {
      dict set levels [$row_box yMin] [expr {[$box yMin] - [$row_box yMax]}]
    } elseif {!$below && [$row_box yMin] >= [$box yMax]} {
      dict set levels [$row_box yMin] [expr {[$row_box yMin] - [$box yMax]}]
    }
  }
  set sorted {}
  foreach {y distance} $levels {
    lappend sorted [list $distance $y]
  }
  return [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 1}]
}

# Fixes an instance at x on the row level y, on the site grid of the row segment that holds it.
proc place_fixed {block inst x y} {
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $y || $x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set step [[$row getSite] getWidth]
    set x [expr {[$box xMin] + int(ceil(($x - [$box xMin]) / double($step))) * $step}]
    if {$x + $width > [$box xMax]} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $x
  }
  utl::error FLW 945 "no row at y = [expr {$y / 1000.0}] um takes [$inst getName] at x = [expr {$x / 1000.0}] um"
}

# READ REGISTERS
set reads [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_bank[0-2]\.read_data\\?\[\d+\\?\]\$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      dict lappend reads [[$iterm getInst] getName] \
        [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
    }
  }
}
if {[dict size $reads] != 6} {
  utl::error FLW 946 "read registers found for [dict size $reads] SRAMs, not 6"
}
dict for {name entries} $reads {
  set sram [$block findInst $name]
  set levels [facing_levels $block $sram]
  set next [dict create]
  set index 0
  set shift 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry pin_x inst
    set y [lindex $levels [lindex $read_levels [expr {$index % [llength $read_levels]}]]]
    set width [[$inst getMaster] getWidth]
    set x [expr {$pin_x - $width / 2}]
    if {[dict exists $next $y]} {
      set x [expr {max($x, [dict get $next $y])}]
    }
    set x [place_fixed $block $inst $x $y]
    dict set next $y [expr {$x + $width}]
    set shift [expr {max($shift, abs($x + $width / 2 - $pin_x))}]
    incr index
  }
  utl::info FLW 947 [format "%s: %d read registers, at most %.1f um from their pins" \
    $name [llength $entries] [expr {$shift / double($dbu)}]]
}

# BANK 0 COLUMNS
# Bank 0 sits right above channel A, so its lo and hi SRAMs give the corridors and the rows.
foreach inst [$block getInsts] {
  if {[regexp {u_bank0\W+u_(lo|hi)\W+u_macro$} [$inst getName] -> side]} {
    set column($side) $inst
  }
}
if {![info exists column(lo)] || ![info exists column(hi)]} {
  utl::error FLW 941 "bank 0 SRAMs not found"
}
set lo_box [$column(lo) getBBox]
set hi_box [$column(hi) getBBox]
set corridor_centre [dict create \
  west [expr {([$core xMin] + [$lo_box xMin]) / 2}] \
  middle [expr {([$lo_box xMax] + [$hi_box xMin]) / 2}] \
  east [expr {([$hi_box xMax] + [$core xMax]) / 2}]]
set write_levels [lrange [facing_levels $block $column(lo)] $write_first \
  [expr {$write_first + $write_depth - 1}]]
if {[llength $write_levels] < $write_depth} {
  utl::error FLW 942 "channel A has too few rows under bank 0"
}

# BANK 2 WRITE REGISTERS
# Slot k of the write data comes from lane k, so slot 0 goes to the west corridor, slots 1 and 2
# to the middle one and slot 3 to the east one. Address, mask and enables drive both SRAMs and
# go to the middle, between slots 1 and 2.
set members [dict create west {} middle {} east {}]
set control 0
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {![regexp {^u_bank2\.(wdata|addr|mask|enable|write|read)_q(?:\\?\[(\d+)\\?\])?\$} $name -> \
          field bit]} {
    continue
  }
  if {$field eq "wdata"} {
    dict lappend members [lindex {west middle middle east} [expr {$bit / 25}]] [list $bit $name]
  } else {
    dict lappend members middle [list [expr {49.5 + [incr control] * 0.01}] $name]
  }
}

# Each group fills a block of rows centred on its corridor, column by column in bit order, so
# that the bits keep the order of the SRAM pins.
dict for {side entries} $members {
  if {[llength $entries] == 0} {
    utl::error FLW 943 "no bank 2 write registers found for the $side corridor"
  }
  set insts {}
  set area 0
  set cell_width 0
  foreach entry [lsort -real -index 0 $entries] {
    set inst [$block findInst [lindex $entry 1]]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    set cell_width [expr {max($cell_width, [$master getWidth])}]
    lappend insts $inst
  }
  set row_height [[[lindex $insts 0] getMaster] getHeight]
  set columns [expr {([llength $insts] + $write_depth - 1) / $write_depth}]
  set width [expr {$area / $write_density / ($write_depth * $row_height)}]
  set pitch [expr {max($cell_width, int($width / $columns) / $site_width * $site_width)}]
  set left [expr {[dict get $corridor_centre $side] - $columns * $pitch / 2}]
  set left [expr {min(max($left, [$core xMin]), [$core xMax] - $columns * $pitch)}]

  set index 0
  foreach inst $insts {
    set y [lindex $write_levels [expr {$index % $write_depth}]]
    place_fixed $block $inst [expr {$left + ($index / $write_depth) * $pitch}] $y
    incr index
  }
  utl::info FLW 944 [format "bank 2 %s write registers: %d in %d columns from x = %.2f um" \
    $side [llength $insts] $columns [expr {$left / double($dbu)}]]
}
