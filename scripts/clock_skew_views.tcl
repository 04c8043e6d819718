proc fail {message} {
  puts "INSERTION FAIL $message"
  exit 1
}

# LIBRARIES AND DATABASE
foreach library $::env(VIEWS_LIBS) {
  if {![file isfile $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}

set database $::env(VIEWS_DB)
if {![file isfile $database]} {
  fail "no database $database"
}
read_db $database

# VIEWS
# A tree before routing is timed with wire parasitics estimated from placement. A final database
# is timed with the flow's extraction, so only its netlist is written, with every cell, the
# antenna diodes that the extraction names included.
set estimate $::env(VIEWS_ESTIMATE)
if {$estimate ni {0 1}} {
  fail "VIEWS_ESTIMATE is $estimate, not 0 or 1"
}
if {$estimate} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(VIEWS_OUT).spef
}
write_verilog $::env(VIEWS_OUT).v
if {$estimate} {
  puts "[[ord::get_db_block] getName] from $database written to $::env(VIEWS_OUT).v and .spef"
} else {
  puts "[[ord::get_db_block] getName] from $database written to $::env(VIEWS_OUT).v"
}
