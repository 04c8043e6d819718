set chip_flow [file dirname [info script]]
source $chip_flow/modes.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# TEST INPUTS
# The functional constraints hold scan_en at 0, so placement left its net of
# over 4,000 loads unbuffered. test_mode is constant in both modes and is
# freed for this repair alone, so that its net keeps to the fanout limit too.
chip_shift_mode
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design_helper
detailed_placement
chip_func_mode

# MACRO CLOCK PINS
# The tree builder would give the SRAMs and the partition a macro tree of
# their own. Their clock pins come off here and are hung on the register tree
# once it is built.
set ::chip_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK core_clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::chip_macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[llength $::chip_macro_clock_pins] != 9} {
  utl::error FLW 100 "expected 9 macro clock pins, found [llength $::chip_macro_clock_pins]"
}

# SCAN CLOCK BRANCH
# The multiplexers' scan inputs are fed from the core tree's root once the
# tree is built, so that the three trees start together in test mode.
set ::chip_scan_clock_pins {}
foreach mux {u_core.u_io_clock_mux.u_cell u_core.u_spi_clock_mux.u_cell} {
  set iterm [[$block findInst $mux] findITerm A1]
  lappend ::chip_scan_clock_pins $iterm
  $iterm disconnect
}

# I/O TRUNK
# buf_16 cells every 300 um along the south band, from the multiplexer beside
# the host_in_clk pad to the east band, on double width and spacing. The sinks
# hang on three taps with a tree each: the host_out launch groups, so that the
# forwarded clock and its data lines share one branch, the rest of the east
# band, and the west part from the trunk buffer nearest to it.
set trunk_master [$db findMaster sg13g2_buf_16]
set trunk_pitch [ord::microns_to_dbu 300.0]
set east_band [ord::microns_to_dbu 250.0]
set core [$block getCoreArea]
set io_mux [$block findInst u_core.u_io_clock_mux.u_cell]
set io_net [[$io_mux findITerm X] getNet]

set groups [dict create launch {} east {} west {}]
foreach iterm [$io_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  if {[regexp {^u_core\.u_host_out\.(u_clock_line|u_valid_line|data_line.*u_line|tag_line.*u_line)\.} $name]} {
    set group launch
  } elseif {$x > [$core xMax] - $east_band} {
    set group east
  } else {
    set group west
  }
  dict lappend groups $group [list $iterm $x $y]
}
dict for {group members} $groups {
  if {![llength $members]} {
    utl::error FLW 101 "no I/O tree sinks in the $group group"
  }
}

proc centre {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc clock_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {block name} {
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  return $net
}

lassign [$io_mux getLocation] start_x trunk_y
set end_x [expr {[$core xMax] - [ord::microns_to_dbu 60.0]}]
set count [expr {max(1, int(ceil(double($end_x - $start_x) / $trunk_pitch)))}]
set step [expr {($end_x - $start_x) / $count}]
create_ndr -name io_trunk -spacing {Metal4:Metal5 *2} -width {Metal4:Metal5 *2}
assign_ndr -ndr io_trunk -net [$io_net getName]
set trunk {}
set previous $io_net
for {set index 1} {$index <= $count} {incr index} {
  set x [expr {$start_x + $index * $step}]
  set buffer [clock_cell $block $trunk_master "io_clk_trunk_$index" $x $trunk_y]
  set net [clock_net $block "io_clk_trunk_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $net
  assign_ndr -ndr io_trunk -net [$net getName]
  lappend trunk [list $x $net]
  set previous $net
}

# TAPS
# The DDR multiplexers are kept untouched, but the tree builder rewires their
# selects, so they are released until the tree is built.
set ::chip_io_taps {}
set ::chip_kept_cells {}
dict for {group members} $groups {
  lassign [centre $members] x y
  if {$group eq "west"} {
    set source [lindex $trunk 0 1]
    foreach entry $trunk {
      if {[lindex $entry 0] <= $x} {
        set source [lindex $entry 1]
      }
    }
  } else {
    set source [lindex $trunk end 1]
  }
  set buffer [clock_cell $block $trunk_master "io_clk_tap_$group" $x $y]
  set net [clock_net $block "io_clk_tap_$group"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend ::chip_kept_cells $inst
    }
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::chip_io_taps $group $buffer
  utl::info FLW 102 [format "io_clk tap %s: %d sinks from %s" $group [llength $members] [$source getName]]
}
utl::info FLW 103 "io_clk trunk of $count buf_16 from the multiplexer to the east band"
global_connect

# TREE ROOTS
# The tree builder gets its roots by name, so that the trunk is not buffered
# again. Every net behind a buffer or clock gate gets a tree of its own. Nets
# behind clock inverters are not named, because the flow clones those
# inverters next to their registers just before the tree is built.
proc clock_nets_below {net} {
  set nets {}
  if {[$net getITermCount] > 2} {
    lappend nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|slgcp|lgcp)_} $master] && ![$inst isDoNotTouch]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[clock_nets_below [$output getNet]]
        }
      }
    }
  }
  return $nets
}

set roots [list \
  [[[$block findInst u_pad_core_clk] findITerm p2c] getNet] \
  [[[$block findInst u_core.u_spi_clock_mux.u_cell] findITerm X] getNet]]
foreach {group buffer} $::chip_io_taps {
  lappend roots [[$buffer findITerm X] getNet]
}
set clock_nets {}
foreach root $roots {
  lappend clock_nets {*}[clock_nets_below $root]
}
utl::info FLW 104 "[llength $clock_nets] clock nets get a tree: [join $clock_nets { }]"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $clock_nets { }]]
