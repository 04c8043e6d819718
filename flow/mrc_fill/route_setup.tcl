# GLOBAL ROUTING LAYERS
# Placement keeps the even adjustment of the floorplan. For routing, Metal2 and Metal3 are held
# back in the channels for pin access, which shortens detailed routing. The corridors beside the
# bank stack keep most of Metal2 and Metal4, because every bus between channel B and channel A
# crosses the stack there on those two layers alone, in straight runs. At 31 um the end corridors
# overflowed along the stack with 0.3 on Metal2 and 0.15 on Metal4, and the mouths under bank 0
# on Metal3 with 0.5. Region adjustments only reduce a layer further, so the corridor values are
# set for the whole die and cut again over both channels (0.15 then 0.6 gives 0.66 on Metal2,
# 0.3 then 0.3 gives 0.51 on Metal3).
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stack_bottom 1e12
set stack_top 0
foreach inst [$block getInsts] {
  if {[regexp {u_bank[02]\W+u_(lo|hi)\W+u_macro$} [$inst getName]]} {
    set box [$inst getBBox]
    set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
    set stack_top [expr {max($stack_top, [$box yMax])}]
  }
}
if {$stack_top == 0} {
  utl::error FLW 950 "banks 0 and 2 not found"
}
# The boxes run to the die edges and stop a halo short of the stack. Where a box edge met the
# SRAMs' blockage or the core's lowest row, the router's Metal2 capacity wrapped to millions.
set die [$block getDieArea]
set halo [expr {10 * $dbu}]
set channel_a [list [$die xMin] [$die yMin] [$die xMax] [expr {$stack_bottom - $halo}]]
set channel_b [list [$die xMin] [expr {$stack_top + $halo}] [$die xMax] [$die yMax]]
foreach box [list $channel_a $channel_b] {
  set region [lmap value $box {expr {$value / double($dbu)}}]
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.6
  set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.3
}

# PORT DIODES
# The chip's router sees no gate behind our input pins in the abstract, so a long top-level net
# into the partition could break the antenna rule in the GDS while both levels pass. Each input
# that reaches a gate gets a diode beside its pin.
set diode_master sg13g2_antennanp
set master [[ord::get_db] findMaster $diode_master]
if {$master eq "NULL"} {
  utl::error FLW 951 "no $diode_master in the libraries"
}
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set name port_diode_[string map {\[ _ \] {}} [$bterm getName]]
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr count
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 952 "$count input ports got a diode"
