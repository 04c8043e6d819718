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
# The views' arcs do not vary with the clock port's slew, so it is fixed here, at what the chip
# drives the partition's core_clk with on its sign-off parasitics of run make_signoff: 0.050 ns
# at slow, 0.033 at typ and 0.023 at fast. An ideal edge read the slow clock tree path
# 0.029 ns short, and the chip's leaves were balanced against too early a partition (run
# views_slew). Only a slew is set, no driving cell, whose delay would be counted into every arc.
set_clock_latency -source 0 [all_clocks]
set clock_slew [dict create slow 0.050 typ 0.033 fast 0.023]
if {![dict exists $clock_slew $corner]} {
  utl::error FLW 933 "no clock port slew for the $corner corner"
}
set_input_transition [dict get $clock_slew $corner] [get_ports core_clk]
write_timing_model -library_name mrc_fill_$corner $::env(RESULTS_DIR)/mrc_fill_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/mrc_fill.lef
utl::info FLW 932 "views of $stage at the $corner corner"
