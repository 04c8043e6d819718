proc fail {message} {
  puts "HOLD SHARE FAIL $message"
  exit 1
}

if {![info exists ::env(HOLD_DBS)] || $::env(HOLD_DBS) eq ""} {
  fail "HOLD_DBS is not set"
}
# LEVELS
# The resizer names every hold buffer that it inserts hold<N> (RSZ-0032 in the clock tree and
# route logs) and uses sg13g2_dlygate4sd3_1 for it. The chip's own DDR delay chains are built
# of the same delay gates, so hold buffers are found by name and not by cell.
set total_hold 0.0
set total_cells 0.0
foreach path $::env(HOLD_DBS) {
  if {![file exists $path]} {
    fail "no database $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "no design in $path"
  }
  set block [$chip getBlock]
  set dbu [$block getDbUnitsPerMicron]

  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  set tree_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf_* [$inst getName]]} {
      incr tree_buffers
    }
  }

  # Hold repair follows the clock tree, so a database without one has nothing to measure.
  if {$tree_buffers == 0} {
    fail "[$block getName] in $path has no clock tree buffers (clkbuf_*), hold repair has not run"
  }
  if {$cell_area == 0.0} {
    fail "[$block getName] in $path has no standard cells"
  }
  puts [format "%-10s %5d hold buffers, %9.1f of %10.1f um2 of standard cells, %.2f%%  (%s)" \
    [$block getName] $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] $path]
  set total_hold [expr {$total_hold + $hold_area}]
  set total_cells [expr {$total_cells + $cell_area}]
  odb::dbDatabase_destroy $db
}

# VERDICT
set limit 0.08
if {[info exists ::env(HOLD_LIMIT)]} {
  set limit $::env(HOLD_LIMIT)
}
set share [expr {$total_hold / $total_cells}]
set figures [format "hold buffers %.1f um2 of %.1f um2, %.2f%% (limit %.1f%%)" \
  $total_hold $total_cells [expr {100.0 * $share}] [expr {100.0 * $limit}]]
if {$share >= $limit} {
  fail $figures
}
puts "HOLD SHARE PASS $figures"
