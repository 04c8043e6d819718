# SUPPLY PINS
# A cell marked untouched is skipped by later global connections, so every
# cell is joined to its supply first.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DDR LAUNCH GROUPS
# The delay chains set the host_out window against the forwarded clock, and
# every line must keep the same multiplexer as the clock line. Buffer removal
# and repair would take the chains for plain buffers, so the multiplexers,
# the chain cells and the nets between them are left untouched. The launch
# flops stay free, because an untouched flop would stop the reset and clock
# nets from being buffered.
set kept 0
foreach inst [get_cells -hierarchical *u_host_out*] {
  if {[regexp {\.(u_mux|u_cell)$} [get_full_name $inst]]} {
    set_dont_touch $inst
    incr kept
  }
}
foreach net [get_nets -hierarchical *u_host_out*chain*] {
  set_dont_touch $net
}
if {$kept == 0} {
  utl::error FLW 20 "no DDR launch cells found under u_host_out"
}
utl::info FLW 21 "$kept DDR launch cells kept"
