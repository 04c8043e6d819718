set corner $::env(CORNERS)
set stage $::env(ABSTRACT_SOURCE)
if {[llength $corner] != 1} {
  utl::error FLW 931 "views are written one corner a session, not for $corner"
}

# DESIGN AND ONE CORNER
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The project's own constraints are read, with no driver on the clock port. Once the tree is
# built, the port delays count from its mean register arrival.
set ::env(FILL_VIEW_SESSION) 1
if {[regexp {^[4-6]_} $stage]} {
  set ::clock_tree_built 1
}
source $::env(FILL_SDC)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# VIEWS
# The top sees the partition's own insertion delay in every arc, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mrc_fill_$corner $::env(RESULTS_DIR)/mrc_fill_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/mrc_fill.lef
utl::info FLW 932 "views of $stage at the $corner corner"
