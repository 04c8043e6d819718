kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "io_clk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# HOST IN
[[timing.port]]
name = "host_in_data*"
modes = ["func"]
input_ns = [1.5, 5.0]
both_edges = true

[[timing.port]]
name = "host_in_valid"
modes = ["func"]
input_ns = [1.5, 5.0]

[[timing.port]]
name = "host_in_tile_start"
modes = ["func"]
input_ns = [1.5, 5.0]

[[timing.port]]
name = "host_in_ready"
modes = ["func"]
output_ns = [0.0, 8.0]

# HOST OUT
[[timing.port]]
name = "host_out_data*"
modes = ["func"]
output_ns = [-1.0, 4.5]
both_edges = true

[[timing.port]]
name = "host_out_valid"
modes = ["func"]
output_ns = [-1.0, 4.5]

[[timing.port]]
name = "host_out_tag*"
modes = ["func"]
output_ns = [-1.0, 4.5]

[[timing.port]]
name = "host_out_ready"
modes = ["func"]
input_ns = [0.0, 9.0]

# SPI
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 25.0]

# BOARD
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000

# THROUGHPUT
[[goal]]
figure = "bench_stall_cycles"
max = 0

# OUTLINE
# 53% flat utilization of the standard cells and SRAMs of both levels at RTL freeze
# (1,592,537 um2) gives a core of 1,733 um square and a die of about 2,455 um.
[[goal]]
figure = "die_area_um2"
max = 6030000
