set sram_cell RM_IHPSG13_1P_64x64_c2_bm_bist
set channel_b 100.0    ;# north channel above bank 2, um

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value pitch origin} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 0.5) * $pitch}]
}

# FIND THE SRAMS
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $sram_cell} {
    continue
  }
  if {![regexp {u_bank([0-2])\W+u_(lo|hi)\W+u_macro$} [$inst getName] -> bank side]} {
    utl::error FLW 901 "SRAM [$inst getName] is not in a bank's lo or hi wrapper"
  }
  dict set srams $bank $side $inst
  set sram_width [expr {[$master getWidth] / double($dbu)}]
  set sram_height [expr {[$master getHeight] / double($dbu)}]
}
foreach bank {0 1 2} {
  foreach side {lo hi} {
    if {![dict exists $srams $bank $side]} {
      utl::error FLW 902 "no SRAM found for bank $bank $side"
    }
  }
}

# COLUMNS
# The lo and hi SRAMs of a bank sit side by side, with corridors at the west end, between
# them and at the east end. Each lane's 32 write and 32 read bits of bank 2 cross the stack in
# the corridor beside its part of the pin edge: lane 0 in the west corridor, lanes 1 and 2 in the
# middle one and lane 3 in the east one. The middle corridor carries twice the nets of an end
# corridor, so the free width is shared 1:2:1.
set free_width [expr {$core_ux - $core_lx - 2 * $sram_width}]
set corridor [expr {$free_width / 4.0}]
set column_x [dict create \
  lo [snap [expr {$core_lx + $corridor}] $site_width $core_lx] \
  hi [snap [expr {$core_ux - $corridor - $sram_width}] $site_width $core_lx]]

# ROWS
# Bank 1 sits on the south edge with its pins up. Banks 0 and 2 stand back to back under
# channel B, bank 0 with its pins down into channel A and bank 2 with its pins up into channel B.
set bank2_top [snap [expr {$core_uy - $channel_b}] $row_height $core_ly]
set row_y [dict create \
  1 $core_ly \
  2 [expr {$bank2_top - $sram_height}] \
  0 [expr {$bank2_top - 2 * $sram_height}]]
set orientation [dict create 0 R0 1 MX 2 MX]

# PLACEMENT
dict for {bank sides} $srams {
  dict for {side inst} $sides {
    set x [dict get $column_x $side]
    set y [dict get $row_y $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [dict get $orientation $bank] -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 903 "bank $bank $side [$inst getName] at $x $y [dict get $orientation $bank]"
  }
}
set channel_a [expr {[dict get $row_y 0] - [dict get $row_y 1] - $sram_height}]
set middle [expr {[dict get $column_x hi] - [dict get $column_x lo] - $sram_width}]
utl::info FLW 904 [format "corridors %.1f, %.1f and %.1f um, channel A %.1f um, channel B %.1f um" \
  [expr {[dict get $column_x lo] - $core_lx}] $middle \
  [expr {$core_ux - [dict get $column_x hi] - $sram_width}] $channel_a [expr {$core_uy - $bank2_top}]]

# CORRIDOR BLOCKAGES
# Bank 2 reaches channel A only through the corridors beside banks 0 and 2, and the ports come in
# through the middle corridor beside bank 1. Soft blockages keep the placer's logic out of them,
# while repair buffers may still go there.
set lo_x [dict get $column_x lo]
set hi_x [dict get $column_x hi]
set corridor_spans [list \
  [list $core_lx $lo_x] \
  [list [expr {$lo_x + $sram_width}] $hi_x] \
  [list [expr {$hi_x + $sram_width}] $core_ux]]
foreach span $corridor_spans {
  lassign $span left right
  create_blockage -soft -region [list $left [dict get $row_y 0] $right $bank2_top]
}
lassign [lindex $corridor_spans 1] left right
create_blockage -soft -region [list $left $core_ly $right [expr {$core_ly + $sram_height}]]

# CHANNEL B BLOCKAGE
# Channel B holds only bank 2's read registers, which are placed at their pins before global
# placement. Logic that the placer spread into it crossed the bank stack twice on the lanes' own
# paths, so a soft blockage keeps it in channel A.
create_blockage -soft -region [list $core_lx $bank2_top $core_ux $core_uy]
