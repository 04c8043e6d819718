set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MIDDLE CORRIDOR
# The ports enter between the lo and hi SRAM columns, which are found by their wrapper names.
set corridor_left 0.0
set corridor_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {u_lo\W+u_macro$} [$inst getName]]} {
    set corridor_left [expr {max($corridor_left, [$box xMax] / double($dbu))}]
  } elseif {[regexp {u_hi\W+u_macro$} [$inst getName]]} {
    set corridor_right [expr {min($corridor_right, [$box xMin] / double($dbu))}]
  }
}
if {$corridor_right <= $corridor_left} {
  utl::error FLW 911 "no corridor found between the lo and hi SRAMs"
}

# PIN GROUPS
# Data, clock and reset face the chip's logic band to the south, and the test ports face the
# scan pads to the north.
set margin 4.0
set region "[expr {$corridor_left + $margin}]-[expr {$corridor_right - $margin}]"
set south_pins {}
foreach pattern {core_clk rst_n load_* unload_* cfg_* stat_*} {
  foreach port [get_ports $pattern] {
    lappend south_pins [get_name $port]
  }
}
set north_pins {}
foreach pattern {test_mode scan_en scan_in* scan_out*} {
  foreach port [get_ports $pattern] {
    lappend north_pins [get_name $port]
  }
}
set_io_pin_constraint -region bottom:$region -pin_names $south_pins
set_io_pin_constraint -region top:$region -pin_names $north_pins
utl::info FLW 912 "[llength $south_pins] pins south and [llength $north_pins] north, between $region um"
