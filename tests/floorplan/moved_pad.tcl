read_db $::env(ODB)
set block [ord::get_db_block]

# ONE CORE SUPPLY PAD TO THE EAST SIDE
# Mirrored across the die's vertical centre line, so that the west side keeps
# 19 pads and the east side holds 20, one of them a VDD pad.
set pad [$block findInst u_pad_vdd_west_0]
if {$pad eq "NULL"} {
  utl::error FLW 941 "no pad u_pad_vdd_west_0"
}
set die [$block getDieArea]
set box [$pad getBBox]
set x [expr {[$die xMax] + [$die xMin] - [$box xMax]}]
$pad setPlacementStatus PLACED
$pad setOrient MY
$pad setLocation $x [$box yMin]
$pad setPlacementStatus FIRM
write_db $::env(OUT)
