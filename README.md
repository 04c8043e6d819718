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
ends in SIGNOFF PASS (run mrc_fill_signoff). The chip `mrc_chip` is routed,
with its seal ring and fill, and **not signed off**: `signoff run
signoff/mrc_chip.toml` passes every check but slack, where the host_out DDR
window misses at both corners (run chip_eco, SIGNOFF OPEN). Its open items
are in `signoff/pending`. The RTL is frozen (see below).

## Targets

Figures come from the routed databases, with the sign-off command's
extracted parasitics at the slow and fast corners and 5% derate, unless the
run is marked "est.". The chip is timed with the partition's Liberty views,
written from its signed-off database; flat timing across the hierarchy
reads both netlists and SPEF (make check-flat-timing).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 118 MHz (8.474 ns), setup uncertainty 0.25 ns, 5% derate | mrc_fill +0.064 ns; mrc_chip core paths met, flat across the hierarchy -0.143 ns inside the partition, **missed** | mrc_fill_signoff, chip_eco, make check-flat-timing |
| I/O and SPI clocks | 50 MHz, 20 MHz, asynchronous | met, but for the host_out window below | chip_eco |
| hold | 50 ps uncertainty, both corners | mrc_fill +0.093 ns; mrc_chip met but for host_out (-0.137 ns at fast), **missed** | mrc_fill_signoff, chip_eco |
| insertion delay | at most 3.5 ns pad to any sink, 1.8 ns inside mrc_fill | mrc_fill 1.725 ns; chip 2.864 (core), 2.932 (I/O), 1.975 (SPI) ns | make check-insertion on chip_eco |
| clock skew | at most 0.6 ns per domain, macro pins included | mrc_fill 0.469 ns; chip core_clk 0.895 ns and io_clk falling edge 0.658 ns, **missed**; io_clk rising 0.446 ns, SPI 0.393 ns | make check-insertion on chip_eco |
| hold buffers | under 8% of cell area | 3.11% (mrc_fill 3.43%, mrc_chip 2.73%) | make check-hold-share on chip_eco |
| host_in window | input delay 1.5 to 5.0 ns, each edge | met at both corners | chip_eco |
| host_out window | data change 1.05 to 4.9 ns after the forwarded edge | setup -0.795 ns at slow, hold -0.137 ns at fast, **missed** (DR-8) | chip_eco |
| fill loop | at most 6 cycles | 6 | make check-fill-loop |
| pass overhead | at most 12 cycles a pass | 8 (72 cycles a pass at four lanes) | mrc_fill bench, passes30 |
| input stalls | 0 with tiles back to back | 0 | mrc_chip bench, workload |
| scan | full scan, four chains balanced within 10% | chains of 1,232, 1,232, 1,043 and 1,043 flops, **missed** by 15%; flush through all four on the routed databases passes | make chip-check-floorplan, make check-scan-flush |
| utilization | square core, 53% flat | 46.6% flat, **missed** (mrc_chip 62.6%, mrc_fill 56.8%) | make check-utilization |
| IR drop | 3% per rail (2.0% chip, 1.0% partition) | mrc_fill 0.12%, mrc_chip 1.82% on VDD and 0.84% on VSS (static) | mrc_fill_signoff, chip_eco |
| DRC, LVS | clean, with seal ring and fill | both levels clean, the kit's density rules included | mrc_fill_signoff, chip_eco |
| cells | about 32,000 | 32,467 synthesized (mrc_fill 20,514, mrc_chip 11,953 with 72 pads and 4 SRAMs); 40,252 placed and routed, fill cells, pads and SRAMs left out | mrc_fill_signoff, chip_eco |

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
  that capture is timed. Flows of both levels to GDS with the project's own macro
  placement, pin registers, clock tree, repair and ECO scripts. `make
  signoff` rebuilds both levels and runs the command and the project's own checks.
- The chip's final stage is an ECO on the routed database (clock leaf,
  scan_en tree, test_mode pad, wider fill cells), and its GDS gets the kit's
  seal ring and metal fill, a denser metal fill where windows stay thin, and
  the kit's Activ and GatPoly fill outside the cells. Crossing schemes are
  listed for every chip crossing.

Open (each with its figure in `signoff/pending`):

- The host_out DDR window, setup at slow and hold at fast (DR-8): the only
  sign-off miss of the chip.
- Clock skew of the chip's core tree (its own spread is 0.714 ns with
  derate) and of the io_clk falling edge, chain balance between the levels
  and flat utilization, from the project's own checks.
- The flow and sign-off time the standard cells with the flow platform's
  Liberty (revision 0.1.3); on the kit's revision 0.1.4 the partition's worst
  path misses by 0.170 ns (SP-6).
- `make signoff` from a clean checkout was not run this time; the levels'
  databases were built stage by stage with the same make targets.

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
