# DENSITY
set target(max_density) 0.70            ;# standard cells over the rows' area
set target(max_utilization) 0.65        ;# standard cells and macros over the core

# MACROS
set target(macro_count) 6
set target(orientations) {R0 MX}
set target(macro_orientation) {
  *u_bank0*u_macro R0
  *u_bank1*u_macro MX
  *u_bank2*u_macro MX
}
set target(halo) 10.0                   ;# um on every side

# PINS
set target(pin_sides) {
  core_clk south
  rst_n south
  load_* south
  unload_* south
  cfg_* south
  stat_* south
  test_mode north
  scan_en north
  scan_in* north
  scan_out* north
}

# ROUTING
set target(max_routing_layer) Metal5

# SCAN
# Chains 0 and 1 are balanced here. Segment 2 is short, because the chip adds
# it to its own chain 2, so it need only be complete.
set target(scan_chains) {
  scan_in[0] scan_out[0]
  scan_in[1] scan_out[1]
  scan_in[2] scan_out[2]
}
set target(scan_balanced_chains) {scan_in[0] scan_in[1]}
set target(scan_balance_pct) 10         ;# longest less shortest, over the longest
