# DENSITY
# The partition counts here at its outline, so the chip's own utilization is
# above the flat 53%.
set target(max_density) 0.30            ;# chip-level standard cells over the rows' area
set target(max_utilization) 0.72        ;# cells, SRAMs and the partition outline over the core (0.70 planned for the 53% outline)

# MACROS
set target(macro_count) 5
set target(orientations) {R0 MX}
set target(macro_orientation) {
  *u_fill R0
  *u_bank0_*u_macro MX
  *u_bank1_*u_macro R0
}
set target(halo) 10.0                   ;# um on every side

# PINS
# Every port is a pad, judged by the side of the ring that holds it.
set target(pin_sides) {
  host_in_* west
  host_out_* east
  core_clk south
  rst_n south
  spi_* south
  irq south
  test_mode north
  scan_en north
  scan_in* north
  scan_out* north
}

# PAD RING
# Signal and supply pads a side, corners and fillers aside
set target(pads_per_side) {west 20 east 19 south 15 north 18}
set target(supply_pads) {
  west  {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
  east  {sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 3 sg13g2_IOPadIOVss 3}
  south {sg13g2_IOPadVdd 3 sg13g2_IOPadVss 3 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  north {sg13g2_IOPadVdd 3 sg13g2_IOPadVss 3 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
}

# ROUTING
set target(max_routing_layer) Metal5

# SCAN
# Chains 0 and 1 pass from their pads through mrc_fill, and chain 2 runs through
# the partition's segment 2 after the chip's own flops. The partition's flops
# are counted in its placed database, and the balance is that of all four
# chains. The scan stitch sizes chain 2 to match chain 3.
set target(scan_chains) {
  scan_in[0] scan_out[0]
  scan_in[1] scan_out[1]
  scan_in[2] scan_out[2]
  scan_in[3] scan_out[3]
}
set fill_views build/flow/mrc_fill/results/ihp-sg13g2/mrc_fill/base
if {[info exists ::env(FILL_VIEWS)]} {
  set fill_views $::env(FILL_VIEWS)
}
set target(scan_block_db) [list mrc_fill $fill_views/3_place.odb]
set target(scan_balance_pct) 10         ;# longest less shortest, over the longest
set target(scan_equal_chains) {scan_in[2] scan_in[3]}
