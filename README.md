# nederland-mrc

nederland-mrc is a mixed-raster-content segmenter and layer encoder for the
scan path of multifunction printers. A controller SoC streams scanned pages
to it in tiles of 16 lines by 64 columns of 24-bit RGB, and it returns a
text mask, one foreground colour per 8x8 text block and a hole-filled
background at half resolution. It is built in IHP SG13G2 at 118 MHz, with
ten SRAMs, a 72-pad QFN and two physical levels: the chip `mrc_chip` and the
hardened fill partition `mrc_fill` with four fill lanes.

![mrc_chip routed, with the partition in the north band](runs/mrc_chip_layout.png)

Both levels are rebuilt on the outline for 53% flat utilization (a die of
2,455 um). The partition `mrc_fill` is signed off: `signoff run
signoff/mrc_fill.toml` ends in SIGNOFF PASS (run mrc_fill_outline). The chip
`mrc_chip` is routed with its seal ring and fill, and the host_out DDR
window is met at both corners in sign-off's slack check (run chip_outline).
The chip's whole sign-off run ends in **SIGNOFF FAIL** on one item: the
chip's global GatPoly density is under the kit's 15% on the smaller die
(GFil.g); every other check passes, slack included. The design is **not closed on every target**: the
project's own checks still miss core_clk skew (0.653 ns against 0.6 ns) and
the partition's own insertion budget (1.848 ns against 1.8 ns), listed in
`signoff/pending`.

## Targets

Figures come from the routed databases, with the sign-off command's
extracted parasitics at the slow and fast corners and 5% derate. The chip is
timed with the partition's Liberty views, written from its final database;
flat timing and the skew check read both levels' netlists and SPEF.
Commit of the runs: see the run records in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 118 MHz (8.474 ns), setup uncertainty 0.25 ns, 5% derate | mrc_fill +0.148 ns; mrc_chip met | mrc_fill_outline, chip_outline |
| I/O and SPI clocks | 50 MHz, 20 MHz, asynchronous | met | chip_outline |
| hold | 50 ps uncertainty, both corners | mrc_fill +0.102 ns; mrc_chip +0.030 ns | mrc_fill_outline, chip_outline |
| host_in window | input delay 1.5 to 5.0 ns, each edge | met at both corners | chip_outline |
| host_out window | data change 1.05 to 4.9 ns after the forwarded edge | met at both corners in sign-off (third attempt, DR-8) | chip_outline |
| insertion delay | at most 3.5 ns pad to any sink, 1.8 ns inside mrc_fill | chip 2.778 (core), 3.139 (I/O rise), 3.021 (I/O fall), 1.594 (SPI) ns; mrc_fill 1.848 ns, **missed** | make check-insertion on chip_outline |
| clock skew | at most 0.6 ns per domain, every pair of sinks, macro pins included | core_clk 0.653 ns, **missed**; io_clk rise 0.321, fall 0.449, SPI 0.209 ns; mrc_fill alone 0.356 ns (0.192 ns nominal, 0.3 allowed) | make check-insertion on chip_outline |
| hold buffers | under 8% of cell area | 2.85% | make check-hold-share on chip_outline |
| fill loop | at most 6 cycles | 6 | make check-fill-loop |
| pass overhead | at most 12 cycles a pass | 8 (72 cycles a pass at four lanes) | mrc_fill bench, passes30 |
| input stalls | 0 with tiles back to back | 0 | mrc_chip bench, workload |
| scan | full scan, four chains balanced within 10% | 1,137, 1,137, 1,143 and 1,144 flops (0.6%), flush through all four on the routed databases passes | make check-scan-flush on chip_outline |
| utilization | square core, 53% flat | 53.5% flat (mrc_chip 70.0% with the partition's outline, mrc_fill 59.7%) | make check-utilization on chip_outline |
| die area | at most 6,030,000 um2 | 6,027,025 um2 (2,455 um square) | chip_outline |
| IR drop | 3% per rail (2.0% chip, 1.0% partition) | mrc_fill 0.11%, mrc_chip 0.51% on VDD and 0.45% on VSS (static, supplies at the pads) | mrc_fill_outline, chip_outline |
| DRC, LVS | clean, with seal ring and fill | mrc_fill clean; mrc_chip clean but for the global GatPoly density (GFil.g, under 15%), **missed**; LVS clean at both levels | mrc_fill_outline, chip_outline |
| cells | about 32,000 | 31,996 synthesized (mrc_fill 20,515, mrc_chip 11,481 with 72 pads and 4 SRAMs) | mrc_fill_outline, chip_outline |

## RTL freeze

The RTL was frozen with the sequenced soft reset and the per-tile settings,
and the outline follows from the routed areas of that freeze (plan, Outline
at RTL freeze). Three changes came after it, each for a reason from a run or
a review: the partition's third scan segment (chain balance), the host_out
launch from the flops' outputs, and the duty stage behind the `host_in_clk`
pad (both for the host_out window, DR-8).

## Status

Landed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) with the review of the outline change, the pad
  map (`doc/pad_map.rst`, generated from the pad ring script and checked in
  CI) and integration notes for the board (`doc/integration.rst`).
- Bit-exact reference model (`model/`) with settings per tile, and the
  generated cases (`tests/cases/`).
- Full-size RTL of both levels (`rtl/`), `LANES` = 4.
- Benches of both levels from the specification, all passing, with line
  coverage of 100% at both levels; mutants pass their bars, and the
  survivors are listed in `runs/function_checks.rst`.
- Constraints by mode for both levels, with the tester timing of the scan
  ports. Flows of both levels to GDS with the project's own macro placement,
  pin registers, clock tree balancing, repair and ECO scripts. The chip's
  final stage is an ECO on the routed database, which also trims the
  host_out window, and its GDS gets the kit's seal ring and fill.

Open (each with its figure in `signoff/pending`):

- The chip's global GatPoly density (GFil.g) on the 2,455 um die, the only
  failing item of its sign-off run; the device fill needs denser GatPoly.

- core_clk skew of 0.653 ns, from one early chip leaf against the
  partition's latest register; the partition's insertion of 1.848 ns
  against its own 1.8 ns.
- Flat timing across both levels reads -0.020 ns of setup at slow on one segmenter path inside the chip, where sign-off's run with the partition's views meets.
- On the kit's Liberty revision 0.1.4 two partition paths miss by up to
  0.06 ns (SP-6); the design is closed on the platform's revision 0.1.3.
- The segmenter and packer are placed by the placer alone; the south-east
  quadrant is used only in part (see the layout picture).
- `make signoff` from a clean checkout was not run on this outline; the
  databases were built with the same make targets stage by stage.

## Repository

| folder | contents |
|---|---|
| `doc/` | plan (specification with floorplan and clocking), interface note, design review, pad map (generated), integration notes for the board |
| `rtl/` | Verilog RTL: `common/` wrappers, `chip/` chip level, `fill/` fill partition |
| `model/` | bit-exact reference model, case generator and its unit checks |
| `tb/` | testbenches of both levels |
| `tests/` | case files generated by the model (`cases/`), the four-state reset check (`xprop/`), the scan flush bench (`scanflush/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks by level, floorplan check |
| `scripts/` | the project's own checks, view and report writers, the pad map generator |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`), run records, report excerpts and layout pictures |

## Tools

The project needs:

- the `signoff` command, which is the project's sign-off;
- OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`
  (default `/opt/orfs/flow`), OpenROAD with its OpenSTA (`openroad`, `sta`);
- the IHP SG13G2 PDK in `$PDK_ROOT` (default `/opt/pdk`);
- Yosys (with `read_slang`), Verilator, Icarus Verilog 13, KLayout;
- Python 3 for the model and scripts, and `$PYTHON_EXE`, a Python with the
  `klayout` module, for the GDS fill and density scripts;
- GNU make and Tcl.

`NUM_CORES` (default 8) sets the flow's threads. Every figure in `runs/`
was built at 8 threads, and results repeat exactly only at a fixed thread
count. `make signoff` runs the partition's sign-off (6 threads,
`SIGNOFF_FILL_CORES`) beside the chip's flow (8), then the chip's sign-off
at 12 (`SIGNOFF_CHIP_CORES`); on 15 cores and 47 GB it took about
3.5 hours.

## Make targets

Plain `make` runs the chip flow through placement (`chip-place`), which
builds the partition first. The targets below the first three rows need the
databases or sign-off outputs named in their row; a missing input fails the
target by name.

| target | what it does | needs |
|---|---|---|
| `make cases`, `make check-cases`, `make model-test` | write the case files from the model, check them against it, run the model's unit checks | nothing |
| `make bench`, `make mutants` | sign-off function checks of both levels | nothing |
| `make check-xprop`, `make check-fill-loop`, `make check-pad-map` | four-state reset check, fill loop depth check, pad map against the pad ring script (`make pad-map` writes it) | nothing |
| `make fill-place`, `make fill-final`, `make fill-abstract` | partition flow to placement or to GDS, and its views for the chip | `fill-abstract`: a partition database |
| `make chip-place`, `make chip-final` | chip flow, to the GDS with seal ring and fill | the partition's views (built on the way) |
| `make signoff` | rebuild both levels from this checkout, run `signoff` on each and the own checks, with a summary line a step | nothing |
| `make fill-early`, `make chip-early` | early sign-off of the constraints | `fill-early`: `fill-place` |
| `make fill-check-floorplan`, `make chip-check-floorplan` | floorplan check against the plan's targets | placed database of the level |
| `make check-scan-flush`, `make check-insertion`, `make check-hold-share`, `make check-utilization` | the project's own checks on the layout | placed or final databases; `make signoff` points them at the final ones |
| `make check-flat-timing` | flat timing of both levels' netlists and parasitics at slow and fast | both sign-off runs (netlists and SPEF) |
| `make chip-host-out-timing` | flat timing of the host_out window at slow and fast | the chip's final database |
| `make views` | hand-off views of both levels into `build/views/`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF per corner and the SDC of each mode | final databases and both sign-off runs |
| `make clock-report`, `make timing-report` | clock insertion, sinks and tree per domain, and worst setup and hold per level, mode and corner with the port budgets | both sign-off runs |
| `make chip-picture` | layout picture of the routed chip | the chip's final database |

## Test command

    bash .ci/run

It runs the model's unit checks, the case check, the four-state reset check,
the fill loop check, the function checks of both levels (`signoff run
--only lock,design,bench,coverage,mutants`), the partition's flow through global
placement, the early sign-off of both levels and the floorplan check, and
ends with a line `N passed, N failed`.
