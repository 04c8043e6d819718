set corner $::env(CORNER)
set odb $::env(ODB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# One corner per session, because a generated clock's latency mixes corners
# when several are loaded.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  puts "HOST_OUT FAIL unknown corner $corner"
  exit 1
}
lassign [dict get $corner_libs $corner] cells pads sram
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
read_liberty $kit/sg13g2_sram/lib/$sram.lib
read_db $odb
# Optional clock line stages, as the ECO would put them, timed on the routed parasitics: the
# line's last net keeps its extracted wire and the new nets, beside the pad driver, have none.
if {[info exists ::env(HOST_OUT_STAGES)] && [llength $::env(HOST_OUT_STAGES)]} {
  source [file join [file dirname [info script]] host_out_stages.tcl]
  chip_host_out_clock_stages [ord::get_db_block] $::env(HOST_OUT_STAGES)
  puts "host_out clock line with stages $::env(HOST_OUT_STAGES) in front of its pad driver"
}
read_sdc $::env(SDC)

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# WINDOW
# Data must change between 1.05 and 4.9 ns after the forwarded edge that
# launched it. The output delays of the SDC give exactly that window, so the
# change times follow from the slacks of the worst paths to each pin. Each
# line is searched once for the half launched at the rising edge of io_clk
# and once for the half launched at the falling edge, because the io_clk pad
# shortens one phase and so moves the two halves apart.
set early_limit 1.05
set late_limit 4.9
set lines {
  host_out_data[0] host_out_data[1] host_out_data[2] host_out_data[3]
  host_out_data[4] host_out_data[5] host_out_data[6] host_out_data[7]
  host_out_valid host_out_tag[0] host_out_tag[1]
}
set io_clock [get_clocks io_clk]
set failures 0
set earliest {}
set latest {}

puts [format "%-18s %-5s %9s %9s %9s %9s  %s" line half setup_ns hold_ns early_ns late_ns start]
foreach line $lines {
  set port [get_ports $line]
  if {$port eq ""} {
    puts "HOST_OUT FAIL no port $line"
    exit 1
  }
  foreach edge {rise fall} half {high low} {
    set slacks {}
    set starts {}
    foreach delay {max min} {
      # A search filtered by clock edge leaves arrivals behind that cut paths
      # out of the next one, so arrivals are cleared first. Each search frees
      # the paths of the one before, so the slack is read at once.
      sta::arrivals_invalid
      set paths [find_timing_paths -${edge}_from $io_clock -to $port -path_delay $delay -group_path_count 1]
      if {![llength $paths]} {
        puts "HOST_OUT FAIL $line has no timed $delay path from the $edge edge of io_clk"
        exit 1
      }
      lappend slacks [get_property [lindex $paths 0] slack]
      lappend starts [get_full_name [get_property [lindex $paths 0] startpoint]]
    }
    lassign $slacks setup hold
    set early [expr {$early_limit + $hold}]
    set late [expr {$late_limit - $setup}]
    lappend earliest $early
    lappend latest $late
    set verdict ok
    if {$setup < 0 || $hold < 0} {
      set verdict MISS
    }
    # The pin must change at a launch flop output, where the timer credits
    # the clock path shared with the forwarded clock. A path that starts at
    # the clock itself earns no such credit.
    foreach start $starts {
      if {![regexp {\.u_(rise|fall)_flop/Q_N$} $start]} {
        set verdict "MISS, not launched by a flop"
      }
    }
    if {$verdict ne "ok"} {
      incr failures
    }
    puts [format "%-18s %-5s %9.3f %9.3f %9.3f %9.3f  %s  %s" $line $half $setup $hold $early $late \
      [lindex $starts 0] $verdict]
  }
}
puts [format "change after the forwarded edge: %.3f to %.3f ns, window %.2f to %.2f ns" \
  [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest] $early_limit $late_limit]

# LAUNCH GROUPS
# Each group's last cell, the OR of its fall stretch stage, should sit next
# to its pad so that the routes to the pads match.
set block [ord::get_db_block]
set groups {host_out_clk u_clock_line}
foreach line $lines {
  if {[regexp {host_out_data\[(\d+)\]} $line -> bit]} {
    lappend groups $line "data_line\[$bit\].u_line"
  } elseif {[regexp {host_out_tag\[(\d+)\]} $line -> bit]} {
    lappend groups $line "tag_line\[$bit\].u_line"
  } else {
    lappend groups $line u_valid_line
  }
}
set distances {}
puts [format "%-18s %9s %9s" line cells pad_um]
foreach {line group} $groups {
  set net [[$block findBTerm $line] getNet]
  set pad_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  foreach iterm [$pad getITerms] {
    if {[[$iterm getMTerm] getName] eq "c2p"} {
      set pad_pin $iterm
    }
  }
  set driver [[$pad_pin getNet] getFirstOutput]
  if {$pad_pin eq "" || $driver eq "NULL"} {
    puts "HOST_OUT FAIL no driver found for the pad of $line"
    exit 1
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "u_host_out.$group." [string map {\\ {}} [$inst getName]]] >= 0} {
      incr count
    }
  }
  lassign [$pad_pin getAvgXY] found pad_x pad_y
  lassign [$driver getAvgXY] found cell_x cell_y
  set distance [ord::dbu_to_microns [expr {abs($pad_x - $cell_x) + abs($pad_y - $cell_y)}]]
  lappend distances $distance
  puts [format "%-18s %9d %9.1f  %s" $line $count $distance [[$driver getInst] getName]]
}
puts [format "pad distance: %.1f to %.1f um" [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]

# VERDICT
if {$failures} {
  puts "HOST_OUT FAIL $corner: $failures of [expr {2 * [llength $lines]}] line halves miss the window"
  exit 1
}
puts "HOST_OUT PASS $corner"
