proc fail {message} {
  puts "WRITE VIEWS FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "no file $path, or it is empty"
  }
  return $path
}

# LIBRARIES
# Exactly one corner a session. With several corners loaded, every view would get the slow
# corner's clock-to-output.
set corner [setting VIEWS_CORNER]
if {[llength $corner] != 1} {
  fail "views are written one corner a session, not for $corner"
}
foreach library [setting VIEWS_LIBS] {
  if {[catch {read_liberty [input_file $library]} message]} {
    fail "cannot read $library: $message"
  }
}

# DESIGN
set database [input_file [setting VIEWS_DB]]
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
set design [$block getName]
puts "$design from $database, $corner corner"

# A macro or signal pad without its Liberty would drop out of the model unseen.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
    continue
  }
  if {[get_property [get_cells [$inst getName]] liberty_cell] eq "NULL"} {
    fail "no Liberty for [$inst getName] ([$master getName])"
  }
}

# CONSTRAINTS
# Every set_driving_cell line is left out, because write_timing_model counts a port's driving
# cell into every arc from that port and the integrator adds its own.
set sdc [input_file [setting VIEWS_SDC]]
set channel [open $sdc]
set text [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {[regexp {set_driving_cell} [join $kept "\n"]]} {
  fail "$sdc sets a driving cell other than on a line of its own"
}
set model_sdc [setting VIEWS_MODEL_SDC]
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel
if {[catch {read_sdc $model_sdc} message]} {
  fail "cannot read $model_sdc: $message"
}
set_propagated_clock [all_clocks]
puts "constraints from $sdc without its $dropped set_driving_cell lines, clocks propagated"

# PARASITICS
set spef [input_file [setting VIEWS_SPEF]]
set channel [open $spef]
set header [read $channel 2000]
close $channel
if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> spef_design] || $spef_design ne $design} {
  fail "$spef is not extracted from $design"
}
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
sta::with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read report_parasitic_annotation"
}
puts "parasitics from $spef: $unannotated drivers unannotated, $partial partly"
if {$partial > 0} {
  fail "$partial drivers are partly annotated, so $spef is not of this layout"
}

# VIEWS
set library_file [setting VIEWS_LIB]
file delete $library_file
write_timing_model -library_name ${design}_$corner $library_file
input_file $library_file
puts "wrote $library_file"

set lef [setting VIEWS_LEF none]
if {$lef ne "none"} {
  file delete $lef
  write_abstract_lef -bloat_occupied_layers $lef
  input_file $lef
  puts "wrote $lef"
}
puts "WRITE VIEWS DONE $design $corner"
