include = "signoff/mrc_chip.limits.toml"
design = "design.json"
# The padded top takes several times a block's time in extraction, timing and DRC.
patience = 4

[vars]
fill_views = "build/flow/mrc_fill/results/ihp-sg13g2/mrc_fill/base"

[files]
synth = "build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base/1_2_yosys.v"
odb = "build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base/6_final.odb"
gds = "build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base/mrc_chip.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches chains 2 and 3 after global placement, in place of the low ties on scan_out[3:2] in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree or edge to another, which hold the launching flop's bit for half a shift cycle against the skew between the trees"

# COVERAGE
[[coverage.exclude]]
module = "mrc_fill_control"
text = ["default: next_state = FREE;"]
reason = "the bank states use seven of the eight codes of a three-bit register, and no input leads to the eighth"
