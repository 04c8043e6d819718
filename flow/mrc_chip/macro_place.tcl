set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc find_macro {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Positions snap to the placement grid (0.48 um sites, 3.78 um rows).
proc put_macro {inst x y orientation} {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc soft_blockage {block x0 y0 x1 y1} {
  if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} {
    return
  }
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

# FILL PARTITION
# North band, centred, 20 um below the core edge. Its data and clock ports on
# the south edge face the segmenter and packer band.
set fill [find_macro $block mrc_fill *u_fill]
lassign [macro_size $fill] fill_width fill_height
set fill_x [expr {$core_x0 + ($core_x1 - $core_x0 - $fill_width) / 2.0}]
set fill_y [expr {$core_y1 - 20.0 - $fill_height}]
put_macro $fill $fill_x $fill_y R0

# INPUT BANKS
# A 2x2 block in the south-west above a 150 um band for the SPI, reset and
# clock logic and the I/O trunk. Bank 0 is the lower row, mirrored so its
# pins face up, and bank 1 the upper row, pins down, both across one 80 um
# channel. Even SRAMs are in the west column.
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set bank0_even [find_macro $block $sram *u_bank0_even*]
lassign [macro_size $bank0_even] sram_width sram_height
set column_gap 20.0
set channel 80.0
set banks_x0 [expr {$core_x0 + 40.0}]
set banks_x1 [expr {$banks_x0 + 2 * $sram_width + $column_gap}]
set lower_y [expr {$core_y0 + 150.0}]
set upper_y [expr {$lower_y + $sram_height + $channel}]

put_macro $bank0_even $banks_x0 $lower_y MX
put_macro [find_macro $block $sram *u_bank0_odd*] [expr {$banks_x0 + $sram_width + $column_gap}] $lower_y MX
put_macro [find_macro $block $sram *u_bank1_even*] $banks_x0 $upper_y R0
put_macro [find_macro $block $sram *u_bank1_odd*] [expr {$banks_x0 + $sram_width + $column_gap}] $upper_y R0

# SOFT BLOCKAGES
# The west mouth of the bank channel carries the host_in wires from the pads,
# and the strips beside the partition carry its corner wiring, so global
# placement keeps logic out of both.
set banks_y1 [expr {$upper_y + $sram_height}]
soft_blockage $block $core_x0 $lower_y $banks_x0 $banks_y1
soft_blockage $block $core_x0 $fill_y [expr {$fill_x - 10.0}] $core_y1
soft_blockage $block [expr {$fill_x + $fill_width + 10.0}] $fill_y $core_x1 $core_y1
