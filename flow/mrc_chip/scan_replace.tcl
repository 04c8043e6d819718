# SCAN FLOPS
# Every flop outside the partition becomes its scan twin here, ahead of the
# power grid. The stock scan_replace crashes on this netlist (signal 11 in
# dft::utils::ReplaceCell), so each flop is rebuilt under its own name with
# the same connections. SCD and SCE are joined when the chains are stitched
# after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $name] && [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 50 "no flops to replace"
}

foreach inst $flops {
  set name [$inst getName]
  set scan_master [$db findMaster [regsub {^sg13g2_df} [[$inst getMaster] getName] sg13g2_sdf]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    set iterm [$scan_flop findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 52 "[$scan_master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
}
utl::info FLW 51 "[llength $flops] flops replaced by scan flops"
