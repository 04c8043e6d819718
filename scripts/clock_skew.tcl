# CLOCK SKEW FOR THE CLOCK REPORT
# Sourced by clock_report.tcl (CLOCK_SKEW_SCRIPT) once the design, constraints and parasitics are
# read. clock_skew gives the plan's skew of one clock and source edge over the given sinks: the
# largest late latency at one sink less the early latency at another, less the common path
# pessimism at the node where their paths part, by the same procedures as the insertion and
# skew check. It returns the skew in ns, the late and the early sink.
source [file join [file dirname [info script]] clock_skew_procs.tcl]
find_unannotated

proc clock_skew {clock edge sink_pins} {
  set pins [get_pins $sink_pins]
  set results [measure $pins [list $clock]]
  set key [list $clock $edge]
  if {![dict exists $results $key]} {
    fail "no skew of $clock at its $edge edge over [llength $sink_pins] sinks"
  }
  lassign [dict get $results $key skew] skew late_pin late early_pin early
  if {$late_pin eq {}} {
    fail "$clock $edge edge: no pair of sinks that part at a node of its tree"
  }
  return [list $skew [get_full_name $late_pin] [get_full_name $early_pin]]
}
