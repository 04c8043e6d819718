set block [ord::get_db_block]

# CLOCK MULTIPLEXERS
# Each functional clock's test multiplexer is fixed at the core edge opposite
# its own pad, so that its tree starts there. Left to global placement, the
# io_clk multiplexer went to the middle of the core, pulled by the scan clock
# net, and the I/O tree started 900 um from its pad.
foreach {mux port} {
  u_core.u_io_clock_mux.u_cell host_in_clk
  u_core.u_spi_clock_mux.u_cell spi_sck
} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    utl::error FLW 80 "no clock multiplexer $mux"
  }
  set pad ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    utl::error FLW 81 "no pad on $port"
  }
  lassign [[$pad findITerm p2c] getAvgXY] found pad_x pad_y

  # The nearest row position to the pad's core pin, on the site grid.
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($pad_x, [$box xMin]), [$box xMax] - $width)}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    set y [$box yMin]
    set distance [expr {abs($x - $pad_x) + abs($y + [$box dy] / 2 - $pad_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y [$row getOrient]]
    }
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 82 [format "%s fixed %.1f um from the pad of %s" $mux [ord::dbu_to_microns $distance] $port]
}
