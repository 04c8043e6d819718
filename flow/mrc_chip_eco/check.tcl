# Checks the spliced database around the touched nets with the router's own
# rule checker and the antenna check. The scratch database holds the other
# nets as special wiring, against which the router applies fewer rules, so
# only the spliced database shows every spacing between old and new wires.
read_db $::env(ECO_SPLICED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TOUCHED AREA
set file [open $::env(ECO_TOUCHED_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set x_min Inf
set y_min Inf
set x_max -Inf
set y_max -Inf
foreach name $names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
set margin [expr {20.0 * $dbu}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] \
  {expr {int($value)}}]
puts "check area [lmap value $area {expr {$value / double($dbu)}}] um"

# RULES AND ANTENNAS
drt::check_drc -box $area -output_file $::env(ECO_WORK)/check_drc.rpt
check_antennas -report_file $::env(ECO_WORK)/antenna.rpt
