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

Commits after 4fc4efd leave the RTL, the constraints, the flow's stages and
the steps of `make signoff` as they were. They add the run records and
documents, the trial scripts of run chip_unit_regions (not used by the
flow), and a choice of standard cell Liberty for the flat timing check
(`FLAT_STDCELL_SOURCE`, default unchanged) with the target
`make signoff-flat-timing-kit`, which is not a step of `make signoff`.
The own checks of commit 83ef8f5 ran again on run make_signoff_3's
databases and passed with the same figures.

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

The standard cells are timed with the Liberty of the flow's ihp-sg13g2
platform, revision 0.1.3. `make signoff-flat-timing-kit` times both
levels flat with the kit's revision 0.1.4 instead (run make_signoff_3):
setup meets at slow in both modes (core_clk +0.030 ns) and hold in the
functional mode at fast (+0.016 ns), but one shift-mode capture path from
the SPI tree to the core tree misses hold at fast by 0.005 ns
(`u_regfile.write_addr_held[2]`), so that target fails. The partition alone
misses its own functional output budget on `scan_out[0]` by 0.158 ns on
0.1.4; at the chip that port drives only its pad, which meets by 35 ns in
the shift mode. Both are review finding SP-6 of the Design review, listed
in `signoff/pending`.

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

Open:

- Liberty revision 0.1.4 (SP-6), above, in `signoff/pending`: the chip's
  repairs read only revision 0.1.3, so the 5 ps shift-mode hold miss on
  0.1.4 has no guard; the partition's repairs read 0.1.4 as a third corner.
- The segmenter and packer are placed by the placer alone. Placing them by
  query in regions under the partition's ports was tried at global route
  (run chip_unit_regions): it cost 0.66 to 0.92 ns of core_clk setup and
  32 to 42% more routed wire, so it was not adopted, and the south-east
  quadrant stays used only in part (see the layout picture).
- The chip's IR drop of 1.59% is read at one node, where the solver draws
  the partition's whole current at one point of its pins; the chip's own
  cells read 0.67% at worst. Run chip_outline read 0.51% on the same grid,
  and that difference was not traced, since its database was not kept.
- In the shift mode the one scan clock reaches every domain through the
  clock multiplexers, and `make clock-report` reads its skew over all of
  them at 1.045 ns (slow); the plan's 0.6 ns binds each functional domain,
  and shift hold is met at both corners on revision 0.1.3.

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
(run make_signoff_3).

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
| `make signoff-flat-timing-kit` | the same flat timing on `make signoff`'s sign-off files, with the kit's standard cell Liberty (revision 0.1.4); not a step of `make signoff` | both sign-off runs of `make signoff` |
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
