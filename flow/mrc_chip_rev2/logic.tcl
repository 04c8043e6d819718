# Metal revision 2: host_in_ready counts the room of the open bank from
# position 0 after a pixel taken with tile start. The flop's input gains the
# term core_running & ~close & tile_open & offered & offered_start, which is
# the mended room term less the base's.
set host_in u_core.u_host_in
set reach_um 220.0

# Registers keep their RTL names with the mapper's suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $host_in.* $name] && [[$inst getMaster] isSequential]} {
    regsub {\$_[A-Z0-9_]+_$} [string range $name [string length $host_in.] end] {} key
    dict set registers [string map {\\ {}} $key] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 520 "no register $name in host_in"
  }
  return [dict get $::registers $name]
}

# TAPPED NETS
# Every tapped net is a flop's output or the ready flop's input, all in the
# io_clk domain.
foreach {key name} {offered offered offered_start offered_start tile_open tile_open
                    core_running u_core_running_sync.stage2} {
  set tap($key) [pin_net [register $name] Q]
}
set ready [register host_in_ready]

# io_close comes from the reset controller, about 900 um away, and reaches
# host_in through repair buffers. The copy whose nearest load lies closest to
# the ready flop is tapped, because a gate on the flop's own net there broke
# the antenna rule on a long Metal3 run (run rev2_layout, first trial).
set close [$block findNet u_core.io_close]
if {$close eq "NULL" || ![[[driver $close] getMaster] isSequential]} {
  utl::error FLW 521 "u_core.io_close is not a flop's output"
}
proc buffered_copies {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [master_of [$iterm getInst]]]} {
      lappend nets {*}[buffered_copies [pin_net [$iterm getInst] X]]
    }
  }
  return $nets
}
lassign [center $ready] ready_x ready_y
set nearest Inf
foreach net [buffered_copies $close] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match sg13g2_buf_* [master_of [$iterm getInst]]]} {
      continue
    }
    lassign [center [$iterm getInst]] x y
    set distance [expr {hypot($x - $ready_x, $y - $ready_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set tap(close) $net
    }
  }
}
utl::info FLW 522 [format "io_close tapped on %s, a load %.0f um from the ready flop" [$tap(close) getName] $nearest]
set tap(ready_d) [pin_net $ready D]

# GATES
# Each gate: name, spare type, and its inputs by pin. A net is a tapped net
# (tap key), a new gate's output (@name), or the cluster's tie (HI, LO).
set gates {
  restart_n    nand2 {A offered B offered_start}
  running_n    nand2 {A tile_open B core_running}
  restart      nor2  {A @restart_n B @running_n}
  close_n      inv   {A close}
  ready_next_n a21oi {A1 @restart A2 @close_n B1 ready_d}
  ready_next   inv   {A @ready_next_n}
}

# Existing pins moved onto new nets
set moves [list [list $ready D @ready_next]]
