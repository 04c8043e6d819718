set ::chip_flow [file dirname [info script]]
set chip_flow $::chip_flow
source $chip_flow/modes.tcl
source $chip_flow/routed.tcl
set block [ord::get_db_block]

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so the
# routed database is written out and extracted in sessions of their own, one
# RC corner each. Every switch of mode clears the timer, so the parasitics
# are read again after each.
set routed $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
write_db $routed
set ::chip_routed_parasitics [chip_extract_corners $routed 5_2_route]
chip_func_mode
eval $::chip_routed_parasitics
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [chip_cell_record $block]
global_route -start_incremental

# I/O TAPS ON EXTRACTED PARASITICS
# The placement estimate reads the io_clk trunk, on double width, about half
# again slower than extraction does, so the taps balanced after the tree come
# out apart once routed. Each tap keeps as many of its delay stages, or gets
# as many more, as its distance to the latest tap without stages needs, by
# the stage delays measured here.
source $chip_flow/clock_balance.tcl
chip_map_clock_pins
set ::chip_touched_nets {}
set taps [dict create]
foreach group {launch east west} {
  set tap [$block findInst io_clk_tap_$group]
  set stages {}
  set net [[$tap findITerm X] getNet]
  while {[llength [set loads [chip_net_loads $net]]] == 1 && \
         [string match clkbuf_io_${group}_delay_* [[[lindex $loads 0] getInst] getName]]} {
    set stage [[lindex $loads 0] getInst]
    lappend stages [list $stage [chip_stage_delay $stage]]
    set net [[$stage findITerm X] getNet]
  }
  lassign [chip_spread [chip_sinks_below [[$tap findITerm X] getNet]]] low high
  set bare [expr {($low + $high) / 2.0}]
  foreach stage $stages {
    set bare [expr {$bare - [lindex $stage 1]}]
  }
  dict set taps $group [list $tap $stages $bare]
  utl::info FLW 141 [format "io_clk %s tap: %.3f to %.3f ns with %d delay stages" $group $low $high [llength $stages]]
}
set target [tcl::mathfunc::max {*}[lmap entry [dict values $taps] {lindex $entry 2}]]
dict for {group entry} $taps {
  lassign $entry tap stages bare
  set kept 0.0
  set step 0.12
  foreach stage $stages {
    lassign $stage inst delay
    set step $delay
    if {$bare + $kept + $delay / 2.0 <= $target} {
      set kept [expr {$kept + $delay}]
    } else {
      chip_remove_stage $inst
    }
  }
  set count 0
  while {$bare + $kept + $step / 2.0 <= $target} {
    set net [[$tap findITerm X] getNet]
    chip_delay_stage $net [chip_net_loads $net] "clkbuf_io_${group}_route_$count" sg13g2_buf_16
    set kept [expr {$kept + $step}]
    incr count
  }
  utl::info FLW 142 [format "io_clk %s tap: %.3f ns of delay stages for %.3f ns" $group $kept [expr {$target - $bare}]]
}

# PARTITION ON EXTRACTED PARASITICS
# One buf_16 stage more in front of the core tree or the partition pin,
# whichever is early by over half a stage.
set fill_inside [chip_fill_inside]
set core_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set fill_branch [[$block findInst fill_clk_branch_0] findITerm A]
set tree_loads [lsearch -all -inline -not -exact [chip_net_loads $core_net] $fill_branch]
set tree_loads [lsearch -all -inline -not -exact $tree_loads [[$block findInst scan_clk_branch] findITerm A]]
set fill_pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mrc_fill"} {
    set fill_pin [$inst findITerm core_clk]
  }
}
set fill_sta_pin [dict get $::chip_clock_pins "[[$fill_pin getInst] getId]/core_clk"]
set top_pins [lsearch -all -inline -not -exact [chip_sinks_below $core_net] $fill_sta_pin]
lassign [chip_spread $top_pins] top_low top_high
set fill_latency [chip_latency $fill_sta_pin]
set gap [expr {($fill_latency * 2 + [lindex $fill_inside 0] + [lindex $fill_inside 1] - $top_low - $top_high) / 2.0}]
set step [chip_stage_delay [$fill_branch getInst]]
utl::info FLW 143 [format "top %.3f to %.3f ns, partition pin %.3f ns, middles %.3f ns apart, stage %.3f ns" \
  $top_low $top_high $fill_latency $gap $step]
if {$gap > $step / 2.0} {
  chip_delay_stage $core_net $tree_loads clkbuf_core_route_0 sg13g2_buf_16
} elseif {$gap < -$step / 2.0} {
  chip_delay_stage [$fill_pin getNet] [list $fill_pin] clkbuf_fill_route_0 sg13g2_buf_16
}

# SHIFT MODE HOLD, THEN FUNCTIONAL REPAIR
# Shift hold goes first, so that the functional repair that follows sees its
# buffers and no functional path is slowed after its own repair.
set ::env(SETUP_SLACK_MARGIN) $::env(CHIP_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CHIP_HOLD_MARGIN)
chip_shift_hold $::chip_routed_parasitics $::env(HOLD_SLACK_MARGIN)
# A fifth of the slew and capacitance limits is kept here. Nets from the bank
# channel across the upper SRAM row missed the slew limit by up to 0.19 ns in
# sign-off's extraction after a repair without margins. Earlier repairs keep
# none, because with margins placement resized a launch flop of a DDR group.
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
repair_timing_helper
detailed_placement
check_placement -verbose

# ROUTES OF TOUCHED NETS
# Every net on a cell that was added, resized or moved loses its wires, so
# that the router draws it again.
set count [chip_reroute_touched $block $before $::chip_touched_nets $::env(REPORTS_DIR)/5_route_repair_drc.rpt]
utl::info FLW 140 "$count nets routed again after the repair"
file delete $routed
