# nederland-mrc

nederland-mrc is a mixed-raster-content segmenter and layer encoder for the
scan path of multifunction printers. A controller SoC streams scanned pages
to it in tiles of 16 lines by 64 columns of 24-bit RGB, and it returns a
text mask, one foreground colour per 8x8 text block and a hole-filled
background at half resolution. It is built in IHP SG13G2 at 118 MHz, with
ten SRAMs, a 72-pad QFN and two physical levels: the chip `mrc_chip` and the
hardened fill partition `mrc_fill` with four fill lanes.

![mrc_chip routed, with the partition in the north band](runs/mrc_chip_layout.png)

Version 1.2 is the design and flow of commit 4fc4efd. Run make_signoff_3,
one `make signoff` on a fresh clone of that commit with an empty `build/`,
rebuilt both levels from the RTL and ended in **SIGNOFF PASS** at both
levels (mrc_fill 28 checks, mrc_chip 29, DRC and LVS clean at each), with
every one of the project's own checks passing: flat timing, insertion and
skew, the partition's insertion share, scan flush, utilization, hold
buffers, the four-state reset and the fill loop. The target ended in
`MAKE SIGNOFF PASS` after 188 minutes. The record is
`runs/make_signoff_3.rst`; `runs/make_signoff_2.rst`, `runs/views_slew.rst`,
`runs/eco_modes.rst` and `runs/fill_setup4.rst` hold the runs before it.

Main has moved on from 1.2 toward release 1.3, which revises the base
layers and is not signed off yet. Release 1.2 stays buildable from commit
4fc4efd. Since then:

- every stage and both sign-off configurations time the standard cells on
  the kit's Liberty, revision 0.1.4, at slow, typical and fast (plan,
  Standard cell Liberty, from `scripts/liberty_compare.py`);
- spare cells are inserted after global placement at both levels
  (`make check-spares`), and decap before detailed routing
  (`make check-decap`; plan, Decoupling capacitance);
- the functional constraints bound io_clk against spi_sck once the scan
  chains exist, so the chip's functional worst setup is a register path;
- each clock multiplexer's scan input has its own leg with delay stages for
  the shift mode, and `make check-insertion` holds the shift mode to 0.6 ns
  as one domain;
- the east side has an I/O supply pair after every four 30 mA host_out
  outputs, and every host_out line drives its pad through a buf_16 (run
  chip_pad_ring);
- `make signoff-flat-timing-kit` is gone, since flat timing now reads 0.1.4.

Run base_layers is the first build with all of this (`runs/base_layers.rst`).
Since then the chip's final ECO lifts the top's early core_clk leaves by
their measured early latency, repairs setup on its own extraction, buffers
SRAM outputs near their load limit and logic gates on long wires in setup
paths, and moves a register clock pin far from its leaf to a nearer one
(runs early_lift and chip_eco_trials).

Run make_signoff_5, one `make signoff` on a fresh clone of commit 1b23ea0,
rebuilt both levels and ended in **SIGNOFF PASS** at both levels on
Liberty 0.1.4 (mrc_fill 28 checks, mrc_chip 29, DRC and LVS clean at each),
with spares and decap in, the east supply pads interleaved and the shift
mode's skew at 0.554 ns. Two of the project's own checks failed, so the
target ended in `MAKE SIGNOFF FAIL` after 230 minutes and 1b23ea0 is not
release 1.3: flat timing misses functional setup at slow by 0.156 ns
across the partition's boundary, and the partition's own clock shares on
sign-off's files read 1.850 ns and 0.302 ns against 1.8 ns and 0.3 ns
(`runs/make_signoff_5.rst`, Status below). The Targets table below is
still release 1.2's.

Since then (run partition_clock_eco, `runs/partition_clock_eco.rst`), the
partition's final ECO balances its clock tree again on its own extraction.
It takes out tree-stage lift stages that the routes made late and lifts
early subtrees, and the tree stage's root trim is on. The partition's
constraints give `scan_in[2]`, which the chip's lockup latch drives, a
budget of its own with no hold delay. The chip's final ECO sizes up weak
buffers on paths through the partition, gives slow synchronizer pairs a
clock buffer of their own, and buffers the scan_en pad's long net. These
changes were built only as trial variants, not by a clean `make signoff`.

## Targets

Figures come from run make_signoff_3, the clean `make signoff` of commit
4fc4efd, each level with the sign-off command's extracted parasitics at
the slow and fast corners and 5% derate. The chip is timed with the
partition's Liberty views written from its final database; flat timing and
the skew check read both levels' netlists and SPEF. "Specification" is the
plan's target; where the plan splits a target between the levels, the row
says so.

| target | specification | measured | check |
|---|---|---|---|
| core clock, slow corner | 118 MHz (8.474 ns), setup uncertainty 0.25 ns, 5% derate | mrc_fill +0.214 ns; mrc_chip core_clk +0.696 ns (the chip's worst setup figure, 0.000 ns, is a scan lockup latch that borrows time) | `signoff run`, both levels |
| I/O and SPI clocks | 50 MHz, 20 MHz, asynchronous | met in sign-off at every corner | `signoff run`, mrc_chip |
| hold | 50 ps uncertainty, both corners | mrc_fill +0.102 ns; mrc_chip +0.029 ns (fast), +0.332 ns (slow) | `signoff run`, both levels |
| host_in window | input delay 1.5 to 5.0 ns, each edge | met at both corners in sign-off | `signoff run`, mrc_chip |
| host_out window | data change 1.05 to 4.9 ns after the forwarded edge | met at both corners in sign-off; flat timing +0.091 ns at slow, +0.029 ns hold at fast (third attempt, review finding DR-8 of the Design review) | `signoff run`, `make check-flat-timing` |
| flat timing | both levels' netlists and SPEF, slow and fast, both modes | met in every mode and corner: func slow core_clk +0.229 ns setup, hold +0.214 (slow) and +0.029 ns (fast) | `make check-flat-timing` |
| insertion delay | at most 3.5 ns pad to any sink | core_clk 2.760, io_clk rise 3.355, fall 3.126, spi_sck 1.750 ns | `make check-insertion` |
| partition insertion | plan's share: 1.8 ns inside mrc_fill before derate (3.2 ns in all, 3.36 ns after derate) | 1.760 ns nominal, 1.848 ns with derate | `make check-insertion-fill` |
| clock skew | at most 0.6 ns per domain, every pair of sinks, macro pins included | core_clk 0.553 ns, io_clk rise 0.375, fall 0.442, spi_sck 0.217 ns; mrc_fill alone 0.192 ns nominal against the plan's 0.3 ns nominal share (0.356 ns with derate) | `make check-insertion`, `make clock-report` |
| hold buffers | under 8% of cell area | 2.82% | `make check-hold-share` |
| fill loop | at most 6 cycles | 6 | `make check-fill-loop` |
| pass overhead | at most 12 cycles a pass | 8 (72 cycles a pass at four lanes) | mrc_fill bench, case passes30 |
| input stalls | 0 with tiles back to back | 0 | mrc_chip bench, case workload |
| scan | full scan, four chains balanced within 10% | 1,137, 1,137, 1,143 and 1,144 flops (0.6%); flush through all four on the routed databases passes | `make check-scan-flush` |
| utilization | square core, 53% flat | 53.5% flat, within the check's 0.5 points (mrc_chip 70.0% with the partition's outline, mrc_fill 59.7%); the plan's 53.1% was the placement estimate | `make check-utilization` |
| die area | at most 6,030,000 um2 | 6,027,025 um2 (2,455 um square) | `signoff run`, mrc_chip |
| IR drop | 3% per rail, the plan's split 2.0% chip and 1.0% partition | mrc_chip 1.59% on VDD and 1.09% on VSS (static, supplies at the pads), at the one node where the solver draws the partition's whole current; 0.67% and 0.59% at the chip's own cells; mrc_fill 0.11% | `signoff run`, both levels |
| DRC, LVS | clean, with seal ring and fill | clean at both levels | `signoff run`, both levels |
| power | none set | 114.98 mW on the workload at typ_1p20V_25C, mrc_fill counted at its own 57.02 mW; activity from a simulation without cell delays, so glitch power is left out | `signoff run`, mrc_chip |
| cells | about 32,000 | 31,996 synthesized (mrc_fill 20,515, mrc_chip 11,481 with 72 pads and 4 SRAMs) | `signoff run`, both levels |

### Timing by level, mode and corner

Worst slack from each sign-off run's report (run make_signoff_3), in ns;
TNS is 0.000 and no endpoint fails in any row. The chip's worst setup is
the lockup latch `scan_lockup_2_0`, met by time borrowing, so the core_clk
register paths are given beside it (from `make timing-report`). Per-group
paths and port budgets are in `runs/make_signoff_2.rst`, whose chip and
partition run make_signoff_3 reproduced file for file.

| level | mode | corner | setup | hold | chip core_clk setup |
|---|---|---|---|---|---|
| mrc_fill | func | slow | +0.214 | +0.202 | |
| mrc_fill | func | typ | +2.082 | +0.141 | |
| mrc_fill | func | fast | +2.811 | +0.102 | |
| mrc_fill | shift | slow | +18.519 | +0.202 | |
| mrc_fill | shift | typ | +19.046 | +0.141 | |
| mrc_fill | shift | fast | +19.346 | +0.102 | |
| mrc_chip | func | slow | 0.000 (latch) | +0.332 | +0.696 |
| mrc_chip | func | typ | 0.000 (latch) | +0.176 | not read |
| mrc_chip | func | fast | 0.000 (latch) | +0.029 | +2.806 |
| mrc_chip | shift | slow | 0.000 (latch) | +0.332 | |
| mrc_chip | shift | typ | 0.000 (latch) | +0.176 | |
| mrc_chip | shift | fast | 0.000 (latch) | +0.028 | |

The power figure uses the activity of the chip bench's workload case (tiles
back to back through both levels) at sign-off's typical corner,
typ_1p20V_25C; the plan states no power corner. The SRAMs' own power is in
it (58.9 mW of the 115.0 mW).

Release 1.2 timed the standard cells with the Liberty of the flow's
ihp-sg13g2 platform, revision 0.1.3. Flat timing on the kit's revision
0.1.4 of its sign-off files missed one shift-mode hold path by 0.005 ns and
the partition's `scan_out[0]` budget by 0.158 ns (review finding SP-6).
Main reads 0.1.4 everywhere (review finding RR-1).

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
  final stage is an ECO on the routed database, which trims the host_out
  window and lifts the chip's earliest core_clk leaves against the
  partition, and its GDS gets the kit's seal ring and fill.
- Hand-off views of both levels (`make views`) and the clock and timing
  reports (`make clock-report`, `make timing-report`), with excerpts in
  `runs/`.

Open (run make_signoff_5, `signoff/pending`, review findings RR-1 to
RR-6):

- Release run: run make_signoff_5, the clean `make signoff` of 1b23ea0,
  signs off both levels (mrc_fill setup +0.069 ns, hold +0.099 ns; mrc_chip
  functional setup +0.049 ns at slow, hold +0.065 ns at fast, IR drop
  1.85%), and seven of the nine own-check steps pass, shift skew
  included (0.554 ns rising, 0.278 ns falling, insertion 3.402 ns).
- Flat timing at slow, functional mode (`flat_timing_func_slow`): in run
  make_signoff_5 the scan path from the chip's lockup latch
  `scan_lockup_2_segment` into the partition's `scan_in[2]` missed setup by
  0.156 ns with the scan enable held low, through a partition hold cell and
  a buf_1. The partition's `load_ready` into the segmenter missed by
  0.016 ns, through a chip buf_1 into 200 fF that the chip ECO read with
  more slack than the flat netlist gives. With the segment entry's own
  budget and the chip ECO's pass over paths through the partition, trial
  chips c10 and c11 on fill v9 pass flat timing in both modes at both
  corners (func slow +0.051 ns; run partition_clock_eco). Fill v9 took the
  segment entry's earliest change at half a period, which sign-off's
  constraint check rejects; the constraints keep 0.1 ns again, so a new
  build may put a hold cell back on that path.
- Partition clock shares (`clock_skew_and_insertion`): in run
  make_signoff_5 the partition read 1.850 ns nominal insertion and 0.302 ns
  nominal skew on sign-off's netlist and parasitics, against its 1.8 ns and
  0.3 ns shares. Fill v9, with the root trim and the final ECO's clock
  balance, reads 1.746 ns and 0.220 ns there. Trial chip c11 on it reads
  core_clk skew 0.542 ns and shift-mode skew 0.563 ns (run
  partition_clock_eco).
- Both rows stay open until a clean `make signoff` builds these changes;
  none has yet.
- Utilization: 0.526 flat; spares 0.003 and decap 0.055 beside it, 0.584
  with both. The ECO removes the decap beside its new cells (49.6 pF in
  run make_signoff_5), which leaves 219.6 pF at the chip.
- Not run: the views and reports on the new databases (`make views`,
  `make clock-report`, `make timing-report`), SSN analysis with a package
  model, and dynamic drop.
- The spares at the chip are 364 cells in 26 clusters, 1.58% of the
  standard-cell area (run make_signoff_5).
- The decap derived from the workload's current (2.7 nF at the chip,
  4.0 nF in the partition) does not fit in the free rows; about 200 pF is
  placed at each level, and no dynamic drop analysis was run.
- No simultaneous switching analysis with a package model was run for the
  host_out group.
- The segmenter and packer are placed by the placer alone. Placing them by
  query in regions under the partition's ports was tried at global route
  (run chip_unit_regions) and not adopted.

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
at 12 (`SIGNOFF_CHIP_CORES`); on 15 cores and 47 GB it took 188 minutes
in run make_signoff_3 and 230 minutes in run make_signoff_5.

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
| `make check-scan-flush`, `make check-insertion`, `make check-hold-share`, `make check-utilization`, `make check-spares`, `make check-decap` | the project's own checks on the layout; `check-insertion` covers the partition, the chip's functional domains and the shift mode | placed or final databases; `make signoff` points them at the final ones |
| `make check-flat-timing` | flat timing of both levels' netlists and parasitics at slow and fast | both sign-off runs (netlists and SPEF) |
| `make chip-host-out-timing` | flat timing of the host_out window at slow and fast | the chip's final database |
| `make views` | hand-off views of both levels into `build/views/`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF per corner and the SDC of each mode | final databases and both sign-off runs |
| `make clock-report`, `make timing-report` | clock insertion, skew as the plan defines it, sinks and tree per domain, and worst setup and hold per level, mode and corner with the port budgets | both sign-off runs |
| `make chip-picture` | layout picture of the routed chip | the chip's final database |

## Test command

    bash .ci/run

It runs the model's unit checks, the case check, the four-state reset check,
the fill loop check, the function checks of both levels (`signoff run
--only lock,design,bench,coverage,mutants`), the partition's flow through global
placement, the early sign-off of both levels and the floorplan check, and
ends with a line `N passed, N failed`.
