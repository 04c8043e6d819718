# nederland-mrc

nederland-mrc is a mixed-raster-content segmenter and layer encoder for the
scan path of multifunction printers. A controller SoC streams scanned pages
to it in tiles of 16 lines by 64 columns of 24-bit RGB, and it returns a
text mask, one foreground colour per 8x8 text block and a hole-filled
background at half resolution. It is built in IHP SG13G2 at 118 MHz, with
ten SRAMs, a 72-pad QFN and two physical levels: the chip `mrc_chip` and the
hardened fill partition `mrc_fill` with four fill lanes.

![mrc_chip routed, with the partition in the north band](runs/mrc_chip_layout.png)

Version 1.3, the base of 1.4, is the design and flow of commit a7822da.
Run make_signoff_6, one `make signoff` on a fresh clone of that commit with
an empty `build/`, rebuilt both levels from the RTL and ended in **SIGNOFF PASS** at both
levels (mrc_fill 28 checks, mrc_chip 29, DRC and LVS clean at each), with
the standard cells timed on the kit's Liberty, revision 0.1.4, at slow,
typical and fast, and with every one of the project's own checks passing:
flat timing, insertion and skew in both modes, the partition's insertion
share, scan flush, utilization, hold buffers, spares, decap, the four-state
reset and the fill loop. The target ended in `MAKE SIGNOFF PASS` after 170
minutes. The record is `runs/make_signoff_6.rst`.

Version 1.4 is metal revision 2 of release 1.3, commit 192d797 on the base
of commit a7822da. It mends `host_in_ready`, which fell for one cycle after
a tile start that cuts a tile one or two pixels short of complete while the
other input bank was busy (Interface note, Host input). The change is in
metal alone, from six spares of the host_in clusters (plan, Metal revision
2): Metal1 to Metal5, Via1 to Via4 and their fill are new masks, and every
layer below Metal1, with its fill, and both top metals are release 1.3's.
Release 1.3's RTL, benches and constraints are unchanged. The RTL and bench
changes are patches in `eco/rev2`, applied to a copy by `make eco-source`,
and the layout is one stage on the base chip's final database
(`flow/mrc_chip_eco` with `flow/mrc_chip_rev2/logic.tcl`). Run
make_signoff_9, one `make signoff` on a fresh clone of 192d797 with an empty
`build/`, rebuilt both levels, whose base layers match release 1.3's digest,
applied the revision and ended in **SIGNOFF PASS** for `mrc_fill` (28
checks), the base chip (29) and the revised chip (30, `[frozen]` with no
cell added, removed, resized or moved), with the XOR clean below Metal1 and
on the top metals and every own check passing on both chips, the chip's
floorplan check among them. The target ended in `MAKE SIGNOFF PASS` after
84 minutes. The record is `runs/make_signoff_9.rst`.

The partition's clock tree hook took its root delay buffers out in an order
that followed the process's memory layout, so a rebuild of release 1.3 did
not always give its base layers (run make_signoff_8). It now takes them out
in the order of the tree walk, which gives release 1.3's database. A layout
of the whole chip with the fix in its RTL (run make_signoff_7) missed four
checks and was not pursued.

Metal revision 1 of release 1.3, which adds the `fill_late` interrupt and a
REVISION register in metal alone, was built on release 1.3's base (run
metal_rev1) but not released. Its patches and register file bench
(`eco/rev1`), its logic file (`flow/mrc_chip_rev1/logic.tcl`) and its
sign-off configuration (`signoff/mrc_chip_rev1.toml`) stay in the tree,
outside the build and CI, and run at commit 96d740c.

Release 1.2 (commit 4fc4efd, run make_signoff_3) stays buildable from its
commit. Release 1.3 revises the base layers:

- every stage and both sign-off configurations time the standard cells on
  the kit's Liberty, revision 0.1.4 (plan, Standard cell Liberty, from
  `scripts/liberty_compare.py`); `make signoff-flat-timing-kit` is gone,
  since flat timing reads 0.1.4;
- spare cells are inserted after global placement at both levels
  (`make check-spares`), and decap before detailed routing
  (`make check-decap`; plan, Decoupling capacitance);
- the functional constraints bound io_clk against spi_sck once the scan
  chains exist, so the chip's functional worst setup is a real path, not a
  borrowing latch;
- each clock multiplexer's scan input has its own leg with delay stages for
  the shift mode, and `make check-insertion` holds the shift mode to 0.6 ns
  as one domain;
- the east side has an I/O supply pair after every four 30 mA host_out
  outputs, and every host_out line drives its pad through a buf_16 (run
  chip_pad_ring);
- the partition's final ECO balances its clock tree again on its own
  extraction, and the segment entry `scan_in[2]` has a budget of its own
  (run partition_clock_eco);
- the chip's final ECO lifts early core_clk leaves by their measured early
  latency, repairs setup on its own extraction, sizes up weak drivers on
  paths through the partition and gives slow synchronizer pairs a clock
  buffer of their own (runs early_lift, chip_eco_trials and
  partition_clock_eco).

Runs base_layers, make_signoff_4 and make_signoff_5 (`runs/`) hold the
builds between the two releases; make_signoff_5 signed off both levels but
failed flat timing and the partition's clock shares, which run
partition_clock_eco traced and make_signoff_6 closed.

## Targets

Run make_signoff_9 (release 1.4) read every figure of `mrc_fill` and of the
base chip exactly as run make_signoff_6 (release 1.3) did. The revised
chip's sign-off reads the same worst slack in every mode and corner but the
shift mode's hold at slow (+0.313 ns, the base +0.302 ns), and its own
checks the same figures but core_clk skew 0.541 ns (insertion 2.832 ns) and
io_clk rise skew 0.362 ns (insertion 3.296 ns), where the base reads 0.549
and 0.357 ns (`runs/make_signoff_9.rst`). Figures below come
from run make_signoff_6, the clean `make signoff` of commit a7822da (release
1.3), each level with the sign-off command's extracted
parasitics at the slow, typical and fast corners and 5% derate, the
standard cells on the kit's Liberty 0.1.4. The chip is timed with the
partition's Liberty views written from its final database; flat timing and
the skew check read both levels' netlists and SPEF. "Specification" is the
plan's target; where the plan splits a target between the levels, the row
says so.

| target | specification | measured | check |
|---|---|---|---|
| core clock, slow corner | 118 MHz (8.474 ns), setup uncertainty 0.25 ns, 5% derate | mrc_fill +0.156 ns; mrc_chip core_clk register paths +0.487 ns (the chip's functional worst setup, +0.042 ns, is the host_out window; its shift-mode figure, 0.000 ns, is a scan lockup latch that borrows time) | `signoff run`, both levels |
| I/O and SPI clocks | 50 MHz, 20 MHz, asynchronous | met in sign-off at every corner (io_clk setup +2.525 ns, spi_sck +7.519 ns at slow) | `signoff run`, mrc_chip |
| hold | 50 ps uncertainty, every corner | mrc_fill +0.065 ns (fast), +0.261 ns (slow); mrc_chip +0.067 ns (fast), +0.302 ns (slow) | `signoff run`, both levels |
| host_in window | input delay 1.5 to 5.0 ns, each edge | met at every corner in sign-off (hold +0.534 ns at slow, setup +3.831 ns at fast) | `signoff run`, mrc_chip |
| host_out window | data change 1.05 to 4.9 ns after the forwarded edge | setup +0.042 ns at slow, hold +0.067 ns at fast, in sign-off and in flat timing alike | `signoff run`, `make check-flat-timing` |
| flat timing | both levels' netlists and SPEF, slow and fast, both modes | met in every mode and corner: func slow +0.042 ns setup (core_clk +0.180 ns), hold +0.267 ns (slow) and +0.067 ns (fast); shift hold +0.267 ns and +0.073 ns | `make check-flat-timing` |
| insertion delay | at most 3.5 ns pad to any sink | core_clk 2.830, io_clk rise 3.291, fall 3.048, spi_sck 1.641 ns; shift mode 2.830 ns rising, 3.404 ns falling | `make check-insertion` |
| partition insertion | plan's share: 1.8 ns inside mrc_fill before derate (3.2 ns in all, 3.36 ns after derate) | 1.745 ns nominal, 1.832 ns with derate | `make check-insertion-fill` |
| clock skew | at most 0.6 ns per domain, every pair of sinks, macro pins included; in the shift mode the scan clock is one domain | core_clk 0.549 ns, io_clk rise 0.357, fall 0.376, spi_sck 0.238 ns; shift mode 0.549 ns rising and 0.376 ns falling at slow (0.352 and 0.159 ns at fast, reported); mrc_fill alone 0.221 ns nominal against the plan's 0.3 ns nominal share (0.385 ns with derate) | `make check-insertion`, `make clock-report` |
| hold buffers | under 8% of cell area | 3.60% | `make check-hold-share` |
| fill loop | at most 6 cycles | 6 | `make check-fill-loop` |
| pass overhead | at most 12 cycles a pass | 8 (72 cycles a pass at four lanes) | mrc_fill bench, case passes30 |
| input stalls | 0 with tiles back to back | 0 | mrc_chip bench, case workload |
| scan | full scan, four chains balanced within 10% | 1,137, 1,137, 1,143 and 1,144 flops (0.6%); flush through all four on the routed databases passes | `make check-scan-flush` |
| utilization | square core, 53% flat | 52.7% flat, within the check's 0.5 points (mrc_chip 69.5% with the partition's outline, mrc_fill 59.1%); spare cells 0.3 and decap 5.3 points beside it, 58.3% with both | `make check-utilization` |
| spare cells | about 1 to 2% of the cell area at each level | mrc_fill 406 cells in 29 clusters (1.34%), mrc_chip 364 in 26 (1.59%) | `make check-spares` |
| decap | the amount derived from the workload (plan, Decoupling capacitance) | mrc_fill 205.2 pF, mrc_chip 207.3 pF, placed before detailed routing; the derived 4.0 nF and 2.7 nF do not fit in the free rows (Status) | `make check-decap` |
| die area | at most 6,030,000 um2 | 6,027,025 um2 (2,455 um square) | `signoff run`, mrc_chip |
| IR drop | 3% per rail, the plan's split 2.0% chip and 1.0% partition | mrc_chip 1.91% on VDD and 1.00% on VSS (static, supplies at the pads), at the node where the solver draws the partition's whole current; mrc_fill 0.20% and 0.12% | `signoff run`, both levels |
| DRC, LVS | clean, with seal ring and fill | clean at both levels | `signoff run`, both levels |
| power | none set | 107.7 mW on the workload at typ_1p20V_25C, mrc_fill counted at its own 53.5 mW; activity from a simulation without cell delays, so glitch power is left out | `signoff run`, mrc_chip |
| cells | about 32,000 | 31,996 synthesized (mrc_fill 20,515, mrc_chip 11,481 with 72 pads and 4 SRAMs) | `signoff run`, both levels |

### Timing by level, mode and corner

Worst slack from each sign-off run's report (run make_signoff_6), in ns,
register and port checks together; TNS is 0.000 and no endpoint fails in
any row. The chip's shift-mode setup is the lockup latch `scan_lockup_2_0`,
met by time borrowing, so the worst setup into edge-triggered registers is
given beside it, and in the functional mode the worst core_clk register
path beside the host_out window (from `make timing-report`; typical is not
in that report).

| level | mode | corner | setup | hold | chip register setup |
|---|---|---|---|---|---|
| mrc_fill | func | slow | +0.156 | +0.261 | |
| mrc_fill | func | typ | +0.993 | +0.147 | |
| mrc_fill | func | fast | +1.167 | +0.065 | |
| mrc_fill | shift | slow | +18.925 | +0.261 | |
| mrc_fill | shift | typ | +19.256 | +0.147 | |
| mrc_fill | shift | fast | +19.430 | +0.065 | |
| mrc_chip | func | slow | +0.042 (host_out) | +0.316 | +0.487 (core_clk) |
| mrc_chip | func | typ | +1.929 | +0.174 | not read |
| mrc_chip | func | fast | +2.703 | +0.067 | +2.982 |
| mrc_chip | shift | slow | 0.000 (latch) | +0.302 | +7.401 |
| mrc_chip | shift | typ | 0.000 (latch) | +0.174 | not read |
| mrc_chip | shift | fast | 0.000 (latch) | +0.090 | +8.973 |

The partition's worst setup at typical and fast is the segment entry
`scan_in[2]` against its own budget. The power figure uses the activity of
the chip bench's workload case (tiles back to back through both levels) at
sign-off's typical corner, typ_1p20V_25C; the plan states no power corner.

Release 1.2 timed the standard cells with the Liberty of the flow's
ihp-sg13g2 platform, revision 0.1.3. Flat timing on the kit's revision
0.1.4 of its sign-off files missed one shift-mode hold path by 0.005 ns and
the partition's `scan_out[0]` budget by 0.158 ns (review finding SP-6).
Release 1.3 reads 0.1.4 everywhere and meets both (review finding RR-1).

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
- The chip's floorplan check holds the final chip to its targets, with the
  pad count and supplies of each side of the ring, inside `make signoff`
  (`make chip-check-floorplan`), and fails on a copy with one pad moved to
  another side (`make chip-check-floorplan-bad`).
- Hand-off views of both levels (`make views`) and the clock and timing
  reports (`make clock-report`, `make timing-report`), rebuilt from run
  make_signoff_6, with excerpts in `runs/make_signoff_6.rst`.

Open (release 1.4 on release 1.3's base, runs make_signoff_9 and make_signoff_6; `signoff/pending` holds no row):

- Margins that are thin in the release run: the host_out window's setup at
  slow (+0.042 ns) and hold at fast (+0.067 ns), the partition's hold at
  fast (+0.065 ns), the chip's static IR drop on VDD (1.91% of its 2.0%
  share), the partition's nominal insertion (1.745 ns of 1.8 ns) and the
  shift mode's skew (0.549 ns of 0.6 ns).
- The decap derived from the workload's current (2.7 nF at the chip,
  4.0 nF in the partition) does not fit in the free rows; about 205 pF is
  placed at each level (the chip's ECO removes the decap beside its new
  cells), and no dynamic drop analysis was run.
- No simultaneous switching analysis with a package model was run for the
  host_out group, and the pads' 10 pF board load lies above their Liberty
  limit of 2.6 pF (`doc/integration.rst`).
- A stricter reading of the kit's antenna deck (a diode counts only on the
  gate's own net) marks two nets inside the partition at cumulative ratios
  of 200.04 and 200.31 against 200 on this run's chip GDS; sign-off's
  antenna check passes both levels, and the kit's unchanged deck was not
  run (`runs/make_signoff_6.rst`).
- The partition's hold repair at global route took 1,225 s for 71 buffers
  in run make_signoff_6; why it is this slow was not traced.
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
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks by level, floorplan check; the metal-only layout stage (`mrc_chip_eco`) and each revision's logic and configuration (`mrc_chip_rev1`, `mrc_chip_rev2`) |
| `scripts/` | the project's own checks, view and report writers, the pad map generator |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | the digest of release 1.3's base layers; metal revision 2 (`rev2`): RTL and bench patches and the revised chip's design description; metal revision 1 (`rev1`), outside the build (it runs at commit 96d740c) |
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
`SIGNOFF_FILL_CORES`) beside the chip's flow (8), then the base chip's
sign-off (8, `SIGNOFF_CHIP_CORES`) and its base-layer digest beside metal
revision 2's layout stage, final stage and sign-off (7,
`SIGNOFF_REV2_CORES`), then the XOR of the two chip GDS files and the own
checks of both chips. On 15 cores and 47 GB it took 188 minutes in run
make_signoff_3, 230 minutes in run make_signoff_5, 170 minutes in run
make_signoff_6 before the revision was part of it, and 84 minutes in run
make_signoff_9 with it.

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
| `make fill-check-floorplan`, `make chip-check-floorplan`, `make chip-check-floorplan-bad` | floorplan check against the plan's targets (macros, halos, pin sides, pads and supplies per side, routing layers, scan chains); the last shows the chip's check failing on a copy with one pad moved to another side | placed or final database of the level; `make signoff` runs both chip targets on the final chip |
| `make check-scan-flush`, `make check-insertion`, `make check-hold-share`, `make check-utilization`, `make check-spares`, `make check-decap` | the project's own checks on the layout; `check-insertion` covers the partition, the chip's functional domains and the shift mode | placed or final databases; `make signoff` points them at the final ones |
| `make check-flat-timing` | flat timing of both levels' netlists and parasitics at slow and fast | both sign-off runs (netlists and SPEF) |
| `make chip-host-out-timing` | flat timing of the host_out window at slow and fast | the chip's final database |
| `make views` | hand-off views of both levels into `build/views/`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF per corner and the SDC of each mode | final databases and both sign-off runs |
| `make clock-report`, `make timing-report` | clock insertion, skew as the plan defines it, sinks and tree per domain, and worst setup and hold per level, mode and corner with the port budgets | both sign-off runs |
| `make chip-picture` | layout picture of the routed chip | the chip's final database |
| `make eco-source` | apply the revision's patches (`eco/rev2`) to a copy of the sources | nothing |
| `make eco-synth`, `make eco-layout`, `make eco-final` | revision 2: reference netlist of the patched RTL, the layout stage on the base chip's final database, the final stage and GDS | the base chip's final database |
| `make eco-patch-timing`, `make eco-picture` | setup, hold, fanout and slew of the revision's paths at slow and fast; picture of the patch's corner | the revision's databases |
| `make eco-views`, `make eco-clock-report`, `make eco-timing-report` | the views and reports of the revised chip | the revision's final database and sign-off run |
| `make check-base-digest`, `make check-eco-xor` | base layers of a chip GDS against the digest of release 1.3; XOR of the base and revised chip GDS, failing on base layers and top metals (`-bad` targets show each failing on a moved cell) | the chip GDS files |

## Test command

    bash .ci/run

It runs the model's unit checks, the case check, the four-state reset check,
the fill loop check, the function checks of both levels (`signoff run
--only lock,design,bench,coverage,mutants`), the lock, design, bench and
mutants of metal revision 2 on its patched copy, the partition's flow
through global placement, the early sign-off of both levels and the floorplan check, and
ends with a line `N passed, N failed`.
