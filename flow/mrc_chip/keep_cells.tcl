# SUPPLY PINS
# A cell marked untouched is skipped by later global connections, so every
# cell is joined to its supply first.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DDR LAUNCH GROUPS
# The delay chains and fall stretch stages set the host_out window against
# the forwarded clock, and every line must keep the same cells as the clock
# line. Buffer removal and repair would take the chains for plain buffers, so
# the multiplexers, the chain and stretch cells and the nets they drive are
# left untouched. The launch flops stay free, because an untouched flop would
# stop the reset and clock nets from being buffered.
set kept 0
foreach inst [get_cells -hierarchical *u_host_out*] {
  if {[regexp {\.(u_mux|u_xor|u_cell|u_fall_delay|u_fall_or)$} [get_full_name $inst]]} {
    set_dont_touch $inst
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    incr kept
  }
}
if {$kept == 0} {
  utl::error FLW 20 "no DDR launch cells found under u_host_out"
}
utl::info FLW 21 "$kept DDR launch cells kept"

# IO CLOCK DUTY STAGE
# Buffer removal would take the delay cells of the duty stage for plain
# buffers.
set duty [get_cells -hierarchical *u_io_duty.*]
if {[llength $duty] != 3} {
  utl::error FLW 22 "expected the 3 cells of the io_clk duty stage, found [llength $duty]"
}
set_dont_touch $duty
set_dont_touch [get_nets -of_objects [get_pins -of_objects $duty -filter "direction == output"]]
