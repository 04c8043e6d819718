include = "signoff/mrc_chip.limits.toml"
name = "mrc_chip-rev2"
design = "eco/rev2/design.json"
# The padded top takes several times a block's time in extraction, timing and DRC.
patience = 4

[vars]
fill_views = "build/flow/mrc_fill/results/ihp-sg13g2/mrc_fill/base"

# The reference netlist is the patched RTL's synthesis. The layout is the base chip's final
# database with the revision's spares connected and its touched nets routed again.
[files]
synth = "build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/rev2/1_2_yosys.v"
odb = "build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/rev2/6_final.odb"
gds = "build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/rev2/mrc_chip.gds"

[frozen]
start = "build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal revision 2 changes Metal1 to Metal5 and their vias alone, on the base layers of release 1.3"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# CORNERS
# The standard cells are timed with the kit's own Liberty, revision 0.1.4, at every corner.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/mrc_chip/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrc_chip/shift.sdc"]

[[macro]]
name = "mrc_fill"
lef = "$fill_views/mrc_fill.lef"
gds = "$fill_views/6_final.gds"
lib = { slow = "$fill_views/mrc_fill_slow.lib", typical = "$fill_views/mrc_fill_typ.lib", fast = "$fill_views/mrc_fill_fast.lib" }

# The tester's timing of scan_en against the scan clock, as in the shift constraints.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.macro_pin]]
name = ["u_pad_host_in_ready/pad", "u_pad_host_out_clk/pad", "u_pad_host_out_data_*/pad", "u_pad_host_out_valid/pad", "u_pad_host_out_tag_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "every output carries the specification's 10 pF board load, above the pad's 2.6 pF limit but inside its delay tables, which reach 30 pF"

# TESTER
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [5.0, 5.0]

[[inserted]]
hold = { scan_en = 0, "u_core.u_fill/scan_in[2]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches chains 2 and 3 after global placement, in place of the low ties on scan_out[3:2] and on the partition's scan_in[2] in the RTL; chain 2 runs on through the partition's segment 2, so the partition's scan_in[2] is held at the RTL's 0 for the comparison, which scan_en = 0 makes it in function anyway"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree or edge to another, which hold the launching flop's bit for half a shift cycle against the skew between the trees"

# CROSSINGS
# Schemes of the plan's clock domains and asynchronous pads (plan, Clocks and
# Resets; interface, Order rules). Resets come first, for the functional mode
# alone, since the test mode bypasses the reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset.*"]
modes = ["func"]
reason = "the reset pad enters each core_clk and io_clk domain through a two-stage reset synchronizer that asserts at once and releases on the domain's clock"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reset.datapath_clear"]
to = ["u_core.u_reset.u_io_sync.u_sync.*"]
modes = ["func"]
reason = "the soft reset clears the io_clk datapath reset synchronizer asynchronously from a core_clk flop, and the synchronizer releases on io_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_control.u_spi.*"]
modes = ["func"]
reason = "the SPI target is reset straight from the pad, since spi_sck runs only inside a frame: the interface requires rst_n to rise while spi_cs_n is high and SCK is idle, so no spi_sck edge meets the release (interface, SPI frame); the bench's rst_n and spi runs reset in mid-traffic"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_control.u_regfile.read_ack_toggle", "u_core.u_control.u_spi.read_toggle", "u_core.u_control.u_spi.write_toggle", "u_core.u_handshake.released", "u_core.u_handshake.written", "u_core.u_host_in.frame_error_toggle", "u_core.u_out_fifo.read_bin[4]", "u_core.u_out_fifo.read_gray", "u_core.u_out_fifo.write_bin[4]", "u_core.u_out_fifo.write_gray", "u_core.u_reset.close_request", "u_core.u_reset.closed_ack"]
reason = "toggles of the SPI and register file handshakes, bank handshake flags, the frame error toggle, the output FIFO's Gray pointers with their wrap bits, and the soft reset's request and acknowledge: each a single bit, or a Gray code that changes one bit a step, into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reset.u_io_sync.u_sync.stage2", "u_core.u_reset.u_core_sync.u_sync.stage2"]
to = ["u_core.u_reset.u_core_sync.u_sync.stage1", "u_core.u_out_fifo.u_read_running_sync.stage1", "u_core.u_host_in.u_core_running_sync.stage1"]
reason = "each datapath reset's released state is synchronized into the other domain, so that the core side leaves reset only after the io side has and each side sees when the other runs"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_out_fifo.storage"]
to = ["u_core.u_out_fifo.read_data"]
reason = "FIFO words, written on core_clk and read on io_clk only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_control.u_regfile.read_data"]
to = ["u_core.u_control.u_spi.shift_out"]
reason = "register read data, held on core_clk and taken by the SPI shifter only once the synchronized acknowledge toggle matches its request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_control.u_spi.write_data", "u_core.u_control.u_spi.write_addr", "u_core.u_control.u_spi.read_addr"]
to = ["u_core.u_control.u_regfile.write_data_held", "u_core.u_control.u_regfile.write_addr_held", "u_core.u_control.u_regfile.read_addr_held"]
reason = "SPI address and data, held on spi_sck until the frame's toggle has been synchronized into core_clk, which then loads them"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_core.u_fill.scan_in"]
modes = ["func"]
reason = "the partition's scan inputs feed only its scan multiplexers, which scan_en = 0 holds on the functional data in this mode; the shift mode times them"

[[crossing]]
scheme = "static"
from = ["u_core.u_host_out.*_line*.u_fall_flop"]
to = ["scan_lockup_2_0"]
modes = ["func"]
reason = "a scan path from the host_out launch flop that the stitching puts last on the I/O tree's part of chain 2: the lockup latch feeds only the next scan flop's scan input, which scan_en = 0 leaves unselected in this mode"

[[crossing]]
scheme = "static"
from = ["host_in_data", "host_in_valid", "host_in_tile_start", "host_out_ready", "spi_mosi"]
modes = ["shift"]
reason = "functional inputs, which the tester holds steady through a scan test; the shift mode times the scan ports alone"

# COVERAGE
[[coverage.exclude]]
module = "mrc_fill_control"
text = ["default: next_state = FREE;"]
reason = "the bank states use seven of the eight codes of a three-bit register, and no input leads to the eighth"
