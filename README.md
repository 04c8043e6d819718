# nederland-mrc

nederland-mrc is a mixed-raster-content segmenter and layer encoder for the
scan path of multifunction printers. A controller SoC streams scanned pages
to it in tiles of 16 lines by 64 columns of 24-bit RGB, and it returns a
text mask, one foreground colour per 8x8 text block and a hole-filled
background at half resolution. It is built in IHP SG13G2 at 118 MHz, with
ten SRAMs, a 72-pad QFN and two physical levels: the chip `mrc_chip` and the
hardened fill partition `mrc_fill` with four fill lanes.

![mrc_chip routed, with the partition in the north band](runs/mrc_chip_layout.png)

The partition `mrc_fill` is signed off: `signoff run signoff/mrc_fill.toml`
ends in SIGNOFF PASS (run mrc_fill_signoff). The chip `mrc_chip` is routed
with its seal ring and fill, but is **not signed off**. Its open items are in
`signoff/pending`. The RTL is frozen (see below).

## Targets

Figures come from the routed databases, with the sign-off command's
extracted parasitics at the slow and fast corners and 5% derate, unless the
run is marked "est.". The chip is timed with the partition's Liberty views,
written from its signed-off database; flat timing across the hierarchy
reads both netlists and SPEF (make check-flat-timing).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 118 MHz (8.474 ns), setup uncertainty 0.25 ns, 5% derate | mrc_fill +0.064 ns; mrc_chip core paths met, flat across the hierarchy -0.143 ns inside the partition, **missed** | mrc_fill_signoff, chip_route_views, make check-flat-timing |
| I/O and SPI clocks | 50 MHz, 20 MHz, asynchronous | met, but for the host_out window below | chip_route_views |
| hold | 50 ps uncertainty, both corners | mrc_fill +0.093 ns; mrc_chip met but for host_out (-0.137 ns at fast), **missed** | mrc_fill_signoff, chip_route_views |
| insertion delay | at most 3.5 ns pad to any sink, 1.8 ns inside mrc_fill | mrc_fill 1.725 ns; chip 2.855 (core), 2.938 (I/O), 1.978 (SPI) ns | make check-insertion |
| clock skew | at most 0.6 ns per domain, macro pins included | mrc_fill 0.469 ns; chip core_clk 0.894 ns and io_clk falling edge 0.656 ns, **missed**; SPI 0.392 ns | make check-insertion |
| hold buffers | under 8% of cell area | 3.11% (mrc_fill 3.43%, mrc_chip 2.73%) | make check-hold-share |
| host_in window | input delay 1.5 to 5.0 ns, each edge | met at both corners | chip_route_views |
| host_out window | data change 1.05 to 4.9 ns after the forwarded edge | setup -0.794 ns at slow, hold -0.137 ns at fast, **missed** (DR-8) | chip_route_views |
| fill loop | at most 6 cycles | 6 | make check-fill-loop |
| pass overhead | at most 12 cycles a pass | 8 (72 cycles a pass at four lanes) | mrc_fill bench, passes30 |
| input stalls | 0 with tiles back to back | 0 | mrc_chip bench, workload |
| scan | full scan, four chains balanced within 10% | chains of 1,232, 1,232, 1,043 and 1,043 flops, **missed** by 15%; flush through all four on the routed databases passes | make chip-check-floorplan, make check-scan-flush |
| utilization | square core, 53% flat | 46.6% flat, **missed** (mrc_chip 62.6%, mrc_fill 56.8%) | make check-utilization |
| IR drop | 3% per rail (2.0% chip, 1.0% partition) | mrc_fill 0.12%, mrc_chip 1.82% (static) | mrc_fill_signoff, chip_route_views |
| DRC, LVS | clean | mrc_fill clean; mrc_chip LVS clean, DRC not finished | mrc_fill_signoff, chip_route_views |
| cells | about 32,000 | 32,467 synthesized (mrc_fill 20,514, mrc_chip 11,953 with 72 pads and 4 SRAMs); 40,248 placed and routed | mrc_fill_signoff, chip_route_views |

## RTL freeze

The RTL is frozen as of the sequenced soft reset and the per-tile settings.
From the routed areas (1,592,537 um2 of standard cells and SRAMs in both
levels), 53% flat utilization gives a core of 1,733 um and a die of about
2,455 um. The partition is 1,749 um wide, so the chip keeps its core of
1,848.5 um and die of 2,570 um, at 46.6%. The derivation is in the plan,
under Outline at RTL freeze. Later RTL changes need a reason from a report,
a review or a failing test.

## Status

Landed:

- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`), with the five cases of the second review.
- Bit-exact reference model (`model/`) with settings per tile, and the
  generated cases (`tests/cases/`).
- Full-size RTL of both levels (`rtl/`), `LANES` = 4.
- Benches of both levels from the specification: 11 runs in the partition
  and 12 in the chip, all passing. Line coverage is 100% at both levels,
  branch coverage 100% in the partition and 99.4% in the chip. Mutants pass
  their bars, and the survivors are listed in `runs/function_checks.rst`.
- Constraints by mode for both levels, shift mode with `scan_en` free so
  that capture is timed. Flows of both levels to GDS with our own macro
  placement, pin registers, clock tree, repair and ECO scripts. `make
  signoff` rebuilds both levels and runs the command and our own checks.

Open (each with its figure in `signoff/pending`):

- The host_out DDR window, setup at slow and hold at fast (DR-8).
- Clock skew of the chip's core and I/O trees, flat setup inside the
  partition, chain balance between the levels and flat utilization.
- The chip's clock slew on one I/O leaf, the scan_en tree's slew and
  capacitance in shift mode, its crossing entries, and its DRC.

## Repository

| folder | contents |
|---|---|
| `doc/` | plan (specification with floorplan and clocking), interface, design review |
| `rtl/` | Verilog RTL: `common/` wrappers, `chip/` chip level, `fill/` fill partition |
| `model/` | bit-exact reference model, case generator and its unit checks |
| `tb/` | testbenches of both levels |
| `tests/` | case files generated by the model (`cases/`), the four-state reset check (`xprop/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks by level, floorplan check |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table (`runs.csv`), run records and layout pictures |

## Tools

The project needs OpenROAD-flow-scripts with the ihp-sg13g2 platform in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog 13, KLayout,
Python 3, GNU make, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

## Make targets

| target | what it does |
|---|---|
| `make cases`, `make check-cases` | write the case files from the model, or check them against it |
| `make bench`, `make mutants` | sign-off function checks of both levels |
| `make fill-place`, `make fill-final`, `make fill-abstract` | partition flow to GDS and its views for the chip |
| `make chip-place`, `make chip-final` | chip flow, to the GDS with seal ring and fill |
| `make signoff` | rebuild both levels from this checkout, run `signoff` on each and the own checks |
| `make fill-early`, `make chip-early` | early sign-off of the constraints |
| `make check-xprop`, `make check-fill-loop`, `make fill-check-floorplan`, `make check-scan-flush`, `make check-insertion`, `make check-hold-share`, `make check-utilization`, `make check-flat-timing` | the project's own checks |
| `make chip-host-out-timing` | flat timing of the host_out window at slow and fast |

## Test command

    bash .ci/run

It runs the model's unit checks, the case check, the four-state reset check,
the fill loop check, the function checks of both levels (`signoff run
--only lock,design,bench,coverage,mutants`), the partition's flow through global
placement, the early sign-off of both levels and the floorplan check, and
ends with a line `N passed, N failed`.
