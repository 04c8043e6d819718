set chip_flow [file dirname [info script]]
source $chip_flow/modes.tcl
source $chip_flow/clock_balance.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set tolerance 0.05         ;# ns left between the middles of two sink spreads

proc clock_buffer {block name master x y input} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $net
}

# Driver of a clock net, followed up through buffers and inverters to the pad
# or multiplexer that starts its tree.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(inv|buf)_} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# DDR LAUNCH GROUPS
# From here on the launch flops and inverters are kept untouched as well, so
# that no repair resizes one line alone.
foreach inst $::chip_kept_cells {
  $inst setDoNotTouch 1
}
set launch_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_host_out\..*\.(u_rise_flop|u_fall_flop|u_clock_inverter)$} [$inst getName] -> kind]} {
    $inst setDoNotTouch 1
    incr launch_flops [expr {$kind ne "u_clock_inverter"}]
  }
}
if {$launch_flops != 24} {
  utl::error FLW 128 "expected 24 DDR launch flops, found $launch_flops"
}

# PARTITION CLOCK PIN
# The partition's own tree adds over a nanosecond behind its pin, so the pin
# is fed early, straight from the core_clk pad through buf_16 cells, and the
# top's tree is balanced against it further down.
set core_pad [$block findInst u_pad_core_clk]
set core_net [[$core_pad findITerm p2c] getNet]
set fill_pin ""
set srams {}
foreach entry $::chip_macro_clock_pins {
  lassign $entry iterm old_net
  if {[[$iterm getMTerm] getName] eq "core_clk"} {
    set fill_pin $iterm
  } else {
    lappend srams $entry
  }
}
lassign [[$core_pad findITerm p2c] getAvgXY] found from_x from_y
lassign [$fill_pin getAvgXY] found to_x to_y
set pitch [ord::microns_to_dbu 400.0]
set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set count [expr {max(1, int(ceil(double($length) / $pitch)))}]
set net $core_net
for {set index 0} {$index < $count} {incr index} {
  set share [expr {double($index) / $count}]
  set x [expr {int($from_x + ($to_x - $from_x) * $share)}]
  set y [expr {int($from_y + ($to_y - $from_y) * $share) + [ord::microns_to_dbu 50.0]}]
  set net [clock_buffer $block "fill_clk_branch_$index" sg13g2_buf_16 $x $y $net]
}
$fill_pin connect $net
utl::info FLW 120 "partition clock pin fed through $count buf_16 from the core_clk pad"

# SCAN CLOCK BRANCH
lassign [[$core_pad findITerm p2c] getAvgXY] found x y
set scan_net [clock_buffer $block scan_clk_branch sg13g2_buf_16 $x [expr {$y + [ord::microns_to_dbu 50.0]}] $core_net]
foreach iterm $::chip_scan_clock_pins {
  $iterm connect $scan_net
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of the nearest leaf buffer's type on that
# leaf's input net, so that it is clocked at the level of the registers
# beside it. Leaves behind a clock gate do not count.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set flops 0
  foreach iterm [$output getITerms] {
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $inst
  }
}
set roots [dict create \
  A_CLK [[[$block findInst u_core.u_io_clock_mux.u_cell] findITerm X] getNet] B_CLK $core_net]
foreach entry $srams {
  lassign $entry iterm old_net
  set pin [[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    set input [[$leaf findITerm A] getNet]
    if {[tree_root $input] ne [dict get $roots $pin] || [$input getITermCount] > 8} {
      continue
    }
    lassign [[$leaf findITerm X] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    utl::error FLW 121 "no leaf of [dict get $roots $pin] can take [[$iterm getInst] getName]/$pin"
  }
  set leaf [lindex $best 1]
  set name "clkbuf_sram_[regsub -all {\W+} [[$iterm getInst] getName] _]_$pin"
  set net [clock_buffer $block $name [[$leaf getMaster] getName] $pin_x \
    [expr {$pin_y + ([[$iterm getInst] getOrient] eq "MX" ? 1 : -1) * [ord::microns_to_dbu 8.0]}] \
    [[$leaf findITerm A] getNet]]
  $iterm connect $net
  utl::info FLW 122 [format "%s/%s on %s, %.0f um from its leaf %s" [[$iterm getInst] getName] $pin \
    [[[$leaf findITerm A] getNet] getName] [ord::dbu_to_microns [lindex $best 0]] [$leaf getName]]
}
global_connect
detailed_placement

# PARTITION LATENCY
set fill_inside [chip_fill_inside]
utl::info FLW 124 "partition tree at slow from its Liberty: $fill_inside ns"

chip_func_mode
estimate_parasitics -placement
chip_map_clock_pins
set fill_sta_pin [dict get $::chip_clock_pins "[[$fill_pin getInst] getId]/core_clk"]
set io_root [[[$block findInst u_core.u_io_clock_mux.u_cell] findITerm X] getNet]
set spi_root [[[$block findInst u_core.u_spi_clock_mux.u_cell] findITerm X] getNet]
set stages 0

# LONG LEAVES
# Legalization can leave a leaf buffer far from its registers. One io_clk
# leaf drove registers in the bank channel from 600 um away, with 353 ps of
# clock slew at the typical corner. Every leaf whose driver stands over
# 150 um from the middle of its registers gets a buffer of its type there.
set far [ord::microns_to_dbu 150.0]
foreach root [list $core_net $io_root $spi_root] {
  foreach leaf [chip_leaf_nets $root] {
    set sinks [chip_leaf_sinks $leaf]
    if {![llength $sinks]} {
      continue
    }
    lassign [chip_centre $sinks] x y
    lassign [[$leaf getFirstOutput] getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far} {
      set master [[[$leaf getFirstOutput] getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]]} {
        set master [$db findMaster sg13g2_buf_8]
      }
      chip_delay_stage $leaf $sinks "clkbuf_near_$stages" [$master getName] loads
      incr stages
    }
  }
}
utl::info FLW 119 "$stages leaves far from their registers buffered near them"

# FANOUT
# The tree builder left 32 loads on the root buffer of a gated tree, against
# the fanout limit of 8 that the kit's Liberty sets on clock nets too.
foreach root [list $core_net $io_root $spi_root] {
  set added [chip_split_fanout $root "clkbuf_fanout_$stages"]
  incr stages $added
  utl::info FLW 118 "[$root getName]: $added buffers split nets of over 8 loads"
}
estimate_parasitics -placement

# I/O TAPS
# The three taps of the I/O trunk get buffers in front of their trees until
# the middles of their spreads meet the latest one of the first round.
set tap_pins [dict create]
foreach {group buffer} $::chip_io_taps {
  dict set tap_pins $group [chip_sinks_below [[$buffer findITerm X] getNet]]
}
for {set round 0} {$round < 20} {incr round} {
  set middles [dict create]
  foreach {group buffer} $::chip_io_taps {
    lassign [chip_spread [dict get $tap_pins $group]] low high
    dict set middles $group [expr {($low + $high) / 2.0}]
    utl::info FLW 126 [format "io_clk round %d: %s tap %.3f to %.3f ns" $round $group $low $high]
  }
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $middles]]
  }
  set added 0
  foreach {group buffer} $::chip_io_taps {
    if {$latest - [dict get $middles $group] > $tolerance} {
      set net [[$buffer findITerm X] getNet]
      chip_delay_stage $net [chip_net_loads $net] "clkbuf_io_${group}_delay_$stages"
      incr stages
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

# LEAF LIFTING
# The tree builder leaves about 0.4 ns between the earliest and latest
# registers of the core tree, and the 5% derates add about 0.25 ns on top at
# this latency, which together pass the 0.6 ns skew limit. Every early part of
# the tree gets buffers until it meets the latest register, each stage in
# front of the highest tree net whose whole subtree is early (chip_lift_tree).
foreach {name root} [list core $core_net io $io_root spi $spi_root] {
  set pins [lsearch -all -inline -not -exact [chip_sinks_below $root] $fill_sta_pin]
  lassign [chip_spread $pins] low high
  set added [chip_lift_tree $root $high $tolerance "clkbuf_${name}_lift" [list $fill_sta_pin]]
  lassign [chip_spread $pins] new_low new_high
  utl::info FLW 129 [format "%s tree: %d lift stages, registers %.3f to %.3f ns, before %.3f to %.3f ns" \
    $name $added $new_low $new_high $low $high]
  incr stages $added
}

# PARTITION BALANCE
# The middle of the top's spread (registers and B_CLK pins) is moved onto the
# middle of the partition's, by buffers in front of the tree builder's root or
# in front of the partition pin, whichever is early. It stops once the two
# have passed each other, within one buffer.
set branch_loads [lmap name {fill_clk_branch_0 scan_clk_branch} {[$block findInst $name] findITerm A}]
set tree_loads {}
foreach iterm [chip_net_loads $core_net] {
  if {$iterm ni $branch_loads} {
    lappend tree_loads $iterm
  }
}
set top_pins [lsearch -all -inline -not -exact [chip_sinks_below $core_net] $fill_sta_pin]
set last_gap 0.0
for {set round 0} {$round < 20} {incr round} {
  lassign [chip_spread $top_pins] top_low top_high
  set fill_latency [chip_latency $fill_sta_pin]
  set fill_low [expr {$fill_latency + [lindex $fill_inside 0]}]
  set fill_high [expr {$fill_latency + [lindex $fill_inside 1]}]
  set gap [expr {($fill_low + $fill_high - $top_low - $top_high) / 2.0}]
  utl::info FLW 125 [format "core tree round %d: top %.3f to %.3f ns, partition %.3f to %.3f ns" \
    $round $top_low $top_high $fill_low $fill_high]
  if {abs($gap) <= $tolerance || $gap * $last_gap < 0} {
    break
  }
  set last_gap $gap
  if {$gap > 0} {
    set stage [chip_delay_stage $core_net $tree_loads "clkbuf_core_delay_$stages" sg13g2_buf_16]
    set tree_loads [list [$stage findITerm A]]
  } else {
    chip_delay_stage [$fill_pin getNet] [list $fill_pin] "clkbuf_fill_delay_$stages" sg13g2_buf_16
  }
  incr stages
  estimate_parasitics -placement
}
# PARTITION WINDOW
# Centring leaves the top's early leaves ahead of the partition's earliest
# register as seen from the pad, which the skew over every pair of sinks
# counts. Those leaves are lifted into the partition's window.
set fill_low [expr {[chip_latency $fill_sta_pin] + [lindex $fill_inside 0]}]
set added [chip_lift_tree $core_net $fill_low $tolerance "clkbuf_core_window" [list $fill_sta_pin]]
lassign [chip_spread $top_pins] top_low top_high
utl::info FLW 144 [format "core tree: %d lift stages into the partition's window from %.3f ns, top %.3f to %.3f ns" \
  $added $fill_low $top_low $top_high]
incr stages $added

# SCAN LEGS
# In the shift mode the scan clock reaches the I/O and SPI trees through the
# multiplexers' scan inputs, which skip the functional pads, and the SPI
# tree's registers came 1.1 ns ahead of the partition's (run make_signoff_3).
# Each scan input gets a leg of its own off the scan clock branch, with the
# number of buffers beside the multiplexer that makes the skew over its tree
# and the core tree, partition included, least, a change being kept when it
# gains more than 5 ps (chip_balance_scan_legs, which the final ECO runs again
# on the routes).
# The functional inputs keep their paths, so functional insertion is as before.
chip_shift_mode
estimate_parasitics -placement
chip_map_clock_pins
lassign [chip_shift_window $top_pins $fill_sta_pin $fill_inside] shift_low shift_high
utl::info FLW 145 [format "shift mode: core tree and partition %.3f to %.3f ns" $shift_low $shift_high]
set leg_stages 0
foreach leg [chip_balance_scan_legs $shift_low $shift_high 0.005 leg {estimate_parasitics -placement}] {
  lassign $leg name added removed low high first_low first_high
  utl::info FLW 146 [format "shift mode: %s tree %.3f to %.3f ns, before %.3f to %.3f ns" \
    $name $low $high $first_low $first_high]
  incr leg_stages [expr {$added - $removed}]
}
utl::info FLW 147 "$leg_stages buffers on the scan legs"
incr stages $leg_stages
chip_func_mode
estimate_parasitics -placement
chip_map_clock_pins

global_connect
detailed_placement
utl::info FLW 127 "$stages buffers added to balance the trees"

# TIMING REPAIR
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement

# SHIFT MODE HOLD
chip_shift_hold {estimate_parasitics -placement} $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
