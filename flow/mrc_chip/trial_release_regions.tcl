# TRIAL, NOT PART OF THE FLOW: companion of trial_unit_regions.tcl (run
# chip_unit_regions). The regions guide global placement only. They are
# released before repair and legalization, since the detailed placer keeps
# every cell outside a group out of a region (DPL-0036 on 85 cells when they
# stayed), and repair, tree and hold buffers join no group.
set ur_block [ord::get_db_block]
set ur_released 0
foreach group [$ur_block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  incr ur_released
}
foreach region [$ur_block getRegions] {
  odb::dbRegion_destroy $region
}
if {$ur_released == 0} {
  utl::error FLW 1115 "no placement groups to release: the trial's region script did not run"
}
utl::info FLW 1114 "released $ur_released placement groups before repair"
