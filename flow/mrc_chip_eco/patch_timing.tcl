# Setup and hold of the paths through the revision's spares, and the fanout
# and slew of every net that the revision touched, at one corner a session.
# Parasitics come from the flow's extraction when a SPEF is given, else from
# the placement estimate.
set corner $::env(ECO_CORNER)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_TIMING_ODB)
read_sdc $::env(ECO_SDC)
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  read_spef $::env(ECO_SPEF)
  set source "extracted parasitics"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimate"
}
set_propagated_clock [all_clocks]

# PATCH CELLS
set spares {}
set file [open $::env(ECO_SPARES_USED)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
    lappend spares [lindex $line 0]
  }
}
close $file
set cells [get_cells $spares]
puts [format "PATCH %s %s, %d spare cells" $corner $source [llength $spares]]

# WORST PATHS THROUGH THE PATCH
foreach {delay label} {max setup min hold} {
  set worst Inf
  foreach path [find_timing_paths -through [get_pins -of_objects $cells -filter "direction == output"] \
                  -path_delay $delay -group_path_count 200 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$slack < $worst} {
      set worst $slack
      set worst_end $endpoint
    }
  }
  if {$worst == Inf} {
    puts "PATCH FAIL no $label path through the patch"
    exit 1
  }
  puts [format "PATCH %s %s worst slack %.3f ns at %s" $corner $label $worst $worst_end]
  report_checks -through [get_pins -of_objects $cells -filter "direction == output"] -path_delay $delay \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

# TOUCHED NETS
set max_slew 0.0
set max_fanout 0
set file [open $::env(ECO_TOUCHED_NETS)]
set nets [split [string trim [read $file]] "\n"]
close $file
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts [format "PATCH NET %-45s loads %2d slew %.3f ns" $name $loads $slew]
  set max_slew [expr {max($max_slew, $slew)}]
  set max_fanout [expr {max($max_fanout, $loads)}]
}
puts [format "PATCH %s touched nets: %d, largest fanout %d, largest slew %.3f ns" $corner [llength $nets] $max_fanout $max_slew]
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "PATCH DONE"
