Clean make signoff of a7822da (release 1.3)
===========================================

Run make_signoff_6 is one ``make signoff`` on a fresh clone of commit
a7822da, with an empty ``build/`` (a new folder, with no process of an
earlier run alive), started at 18:34 with the default threads (8 for the
flow, 6 for the partition's sign-off, 12 for the chip's) on a machine of
15 cores and 47 GB. Against run make_signoff_5 (a clone of 1b23ea0) the
commit carries the changes of run partition_clock_eco: the partition's
root trim and its final ECO's clock balance, the segment entry's own
budget with its earliest change kept at 0.1 ns, and the chip ECO's pass
over paths through the partition, its synchronizer clock copies and its
scan pad buffering (``runs/partition_clock_eco.rst``).

Both levels end in **SIGNOFF PASS** (mrc_fill 28 checks, mrc_chip 29, DRC
and LVS clean at each), on the kit's Liberty 0.1.4 at every corner, with
spares and decap in and the east supply pads interleaved, and every one of
the project's own checks passes, so the target ends in
``MAKE SIGNOFF PASS``. This run is release 1.3.

Steps
-----

=================  =====  =======  ============================================================
step               from   minutes  result
=================  =====  =======  ============================================================
fill-final         18:34  90       partition GDS
fill-abstract      20:04  1        LEF and Liberty, one corner a session
chip-final         20:05  45       chip GDS with seal ring and fill
mrc_fill           20:05  35       SIGNOFF PASS, beside chip-final (DRC 2,125 s)
mrc_chip           20:50  31       SIGNOFF PASS (DRC 1,862 s, LVS 661 s)
own checks         21:21  4        all nine pass
=================  =====  =======  ============================================================

The whole target took 170 minutes. The layout pictures
(``mrc_chip_layout.png``, ``mrc_fill_layout.png``,
``mrc_fill_congestion.png``) were drawn from this run's databases in the
same clone afterwards (``make chip-picture``, ``make fill-images``) and
replace the earlier runs' pictures in ``runs/``.

The summary that the target prints:

.. code-block:: text

   clean          pass  rm -rf build/flow/mrc_chip
   fill-final     pass  Total                           5351           5023
   fill-abstract  pass  fill-abstract: LEF and slow, typ and fast Liberty of 6_final in /tmp/clean_signoff/build/flow/mrc_fill/results
   chip-final     pass  test -s build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base/mrc_chip.gds
   mrc_fill       pass  SIGNOFF PASS mrc_fill: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   mrc_chip       pass  SIGNOFF PASS mrc_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   scan-flush     pass  SCAN FLUSH PASS: 36608 bits compared over 13745 cycles
   xprop          pass  XPROP PASS: 336 samples of 11 control output bits from 1203 to 2203 ns, none unknown
   fill-loop      pass  FILL LOOP PASS: 6 stages, limit 6
   flat-timing    pass  FLAT TIMING PASS shift fast: worst setup 0.000 ns, worst hold 0.073 ns
   utilization    pass  UTILIZATION PASS flat utilization 0.527 (target 0.53 within 0.005), mrc_chip 0.695, mrc_fill 0.591, spare cell
   insertion      pass  INSERTION PASS reported only: scan_clk rise skew 0.352 ns, insertion 1.303 ns, scan_clk fall skew 0.159 ns, in
   hold-share     pass  HOLD SHARE PASS hold buffers 24772.0 um2 of 687474.3 um2, 3.60% (limit 8.0%)
   spares         pass  SPARES PASS 364 spare cells in 26 clusters, 1.59% of the standard-cell area, inputs tied, outputs open
   decap          pass  DECAP PASS mrc_chip: 6804 cells, 207.3 pF, 79035 um2, 2.63% of the core, every one locked, on its row's sites,
   MAKE SIGNOFF PASS

A step's summary line shows the last line of its log that names a verdict;
the whole logs of the clone's ``build/signoff_make`` were read for the
figures below. "not applicable: lock" is the sign-off command's note that
the clone has no locked limits beside it to compare; the limits in
``signoff/`` were read.

Sign-off
--------

.. code-block:: text

   mrc_fill figures: bench_pass_overhead_cycles=8 synth_cells=20515 die_area_um2=1.1925e+06 core_area_um2=1.1653e+06
     cell_area_um2=3.9125e+05 wire_length_um=1.6199e+06 power_mw=53.481 period_ns=8.474
     setup_slack_ns=0.15648 hold_slack_ns=0.06504 timed_endpoints=16355 exceptions=3 excepted_endpoints=0
   mrc_chip figures: bench_stall_cycles=0 bench_fill_cycles=2160 synth_cells=11481 die_area_um2=6.027e+06
     core_area_um2=3.0016e+06 cell_area_um2=2.9622e+05 wire_length_um=7.8789e+05 power_mw=107.72 period_ns=8.474
     setup_slack_ns=0 hold_slack_ns=0.066982 timed_endpoints=13112 exceptions=32 excepted_endpoints=476
     max_delays_ns=28.474

Worst slack by mode and corner (ns), from each run's report (register and
port checks together). The chip's shift-mode setup figure is the scan
lockup latch ``scan_lockup_2_0``, which borrows time; the worst setup into
edge-triggered registers there is +7.401 ns at slow and +8.973 ns at fast
(``make timing-report``). The chip's functional setup at slow is the
host_out window (``host_out_tag[0]``, +0.042 ns); its worst core_clk
register path is +0.487 ns.

=========  ======  =========  ========  =========  ========  =========  ========
level      mode    slow                 typical              fast
---------  ------  -------------------  -------------------  -------------------
..                 setup      hold      setup      hold      setup      hold
=========  ======  =========  ========  =========  ========  =========  ========
mrc_fill   func    +0.156     +0.261    +0.993     +0.147    +1.167     +0.065
mrc_fill   shift   +18.925    +0.261    +19.256    +0.147    +19.430    +0.065
mrc_chip   func    +0.042     +0.316    +1.929     +0.174    +2.703     +0.067
mrc_chip   shift   0.000      +0.302    0.000      +0.174    0.000      +0.090
=========  ======  =========  ========  =========  ========  =========  ========

The partition's worst setup at typical and fast is the segment entry
``scan_in[2]`` against its own budget of half a period plus 2.5 ns.

Other figures of the reports: static IR drop at the chip 1.914% on VDD and
1.004% on VSS against 2% (at the node where the solver draws the
partition's current), the partition 0.199% and 0.124% against 1%; power
107.7 mW on the chip's workload at typical, 29,747 logic cells over both
levels. The power report's groups add up to the total: the macro group,
55.3 mW, holds the partition counted at the 53.5 mW of its own run and the
chip's four SRAMs at 1.9 mW (0.47 mW each, from the report's instance
table); the pads take 29.1 mW and the chip's clock trees 15.7 mW. The
partition's own run puts 13.5 mW in its six SRAMs and 15.2 mW in its clock
tree. Earlier records (make_signoff_3, make_signoff_5) and the integration
note of release 1.2 gave the macro group as the SRAMs' power; it was the
partition's whole figure plus the chip's SRAMs.

Own checks
----------

=======================  ====================================================  ======
check                    figure                                                result
=======================  ====================================================  ======
utilization              0.527 flat (mrc_chip 0.695, mrc_fill 0.591); spare    pass
                         cells 0.003 and decap 0.053 beside it, 0.583 with
                         both
hold buffers             24,772 of 687,474 um2, 3.60%                          pass
spares                   partition: 406 cells in 29 clusters, 1.34%; chip:     pass
                         364 cells in 26 clusters, 1.59% of the
                         standard-cell area
decap                    partition: 7,241 cells, 205.2 pF, 6.79% of the        pass
                         core; chip: 6,804 cells, 207.3 pF, 2.63% of the core
scan flush               36,608 bits over 13,745 cycles                        pass
four-state reset         11 control outputs, none unknown                      pass
fill loop                6 stages, limit 6                                     pass
mrc_fill alone           nominal insertion 1.745 ns (limit 1.8), nominal       pass
                         skew 0.221 ns (limit 0.3), derated insertion
                         1.832 ns (limit 1.89), derated skew 0.385 ns
core_clk skew            0.549 ns (0.614 ns without pessimism removal),        pass
                         insertion 2.830 ns
io_clk                   rise skew 0.357 ns, insertion 3.291 ns; fall skew     pass
                         0.376 ns, insertion 3.048 ns
spi_sck                  skew 0.238 ns, insertion 1.641 ns                     pass
shift mode, slow         rising skew 0.549 ns, insertion 2.830 ns; falling     pass
                         skew 0.376 ns, insertion 3.404 ns
shift mode, fast         rising skew 0.352 ns, falling 0.159 ns (reported)     pass
flat timing, func slow   setup +0.042 ns (io_clk_out), core_clk +0.180 ns,     pass
                         hold +0.267 ns
flat timing, func fast   setup +2.703 ns, hold +0.067 ns                       pass
flat timing, shift       hold +0.267 ns slow, +0.073 ns fast                   pass
=======================  ====================================================  ======

The two misses of run make_signoff_5
------------------------------------

**Flat timing at slow, functional mode.** Across the partition's boundary
the worst setup paths now read, from the flat check's log:

.. code-block:: text

   dir   slack_ns  startpoint -> endpoint
   in       1.296  scan_lockup_2_segment/Q -> u_core.u_fill/u_bank2.read_data[0]$_DFF_PN0_/SCD
   out      0.408  u_core.u_fill/u_load.load_ready$_DFFE_PN0P_/Q -> u_core.u_segmenter.u_reader.entry_0[24]$_DFFE_PN0P_/D

They were -0.156 ns and -0.016 ns. The committed constraints keep the
segment entry's earliest change at 0.1 ns, and the record of run
partition_clock_eco warned that a hold cell might come back on that path.
It did not: on the partition's global-route and final databases
``scan_in[2]`` drives its port diode, the input buffer ``input965``
(buf_1) and a buf_4 into the SCD pin, and the partition's sign-off reads hold there at +0.261 ns (slow)
and +0.088 ns in the port budget at fast. The chip's final ECO sized up or
buffered 5 drivers on paths through the partition (FLW-0968).

**The partition's own clock shares.** On sign-off's netlist and parasitics
the partition's latest register, ``u_bank2.read_data[24]``, reads 1.745 ns
from its clock pin at nominal delays and the earliest sink, bank 0's
``u_hi`` SRAM clock pin, 1.523 ns: 0.221 ns apart. They were 1.850 ns and
0.302 ns. The partition's final ECO logged, on its own extraction:

.. code-block:: text

   [INFO FLW-0967] u_bank2.read_data[57]$_DFF_PN0_/CLK (1.863 ns) is behind tree-stage lift clkbuf_fill_lift_0 (0.112 ns), which comes out
   [INFO FLW-0967] u_bank2.read_data[25]$_DFF_PN0_/CLK (1.851 ns) is behind tree-stage lift clkbuf_fill_lift_8 (0.127 ns), which comes out
   [INFO FLW-0960] 2 tree-stage lift stages out, sinks 1.445 to 1.778 ns, before 1.588 to 1.863 ns
   [INFO FLW-0966] 53 lift stages on the routes, sinks 1.632 to 1.778 ns, before 1.445 to 1.778 ns

The nominal insertion keeps 0.055 ns of its 1.8 ns share, and the shift
mode's rising skew 0.051 ns of its 0.6 ns.

Reports and views
-----------------

``make views clock-report timing-report`` in the same clone, 6 threads,
5 minutes: 22 views (VIEWS PASS), both sign-off verdicts PASS. The clock
report, functional mode at slow (every clock propagated, latencies with
the constraints' derates):

.. code-block:: text

   domain      edge                              sinks srams   fill  early_ns   late_ns spread_ns  buffers  levels
   core_clk    rise at the pad                    4351    10   2470     2.216     2.830     0.614     1476   15-20
   io_clk      rise at the pad                     137     4      0     2.718     3.291     0.573      101   15-18
   io_clk      fall at the pad                      26     0      0     2.485     3.048     0.563      101   15-17
   io_clk_out  rise at host_out_clk, rise at pad      -     -      -     6.938     7.752         -       15      21
   io_clk_out  rise at host_out_clk, fall at pad      -     -      -     6.852     7.705         -       15      21
   io_clk_out  fall at host_out_clk, rise at pad      -     -      -     7.169     8.062         -       15      21
   io_clk_out  fall at host_out_clk, fall at pad      -     -      -     7.084     7.906         -       15      21
   spi_sck     rise at the pad                      65     0      0     1.273     1.641     0.368       33     6-8

and in the shift mode at slow, one scan clock over every tree:

.. code-block:: text

   domain      edge                              sinks srams   fill  early_ns   late_ns spread_ns  buffers  levels
   scan_clk    rise at the pad                    4553    14   2470     2.216     2.830     0.614     1619   15-20
   scan_clk    fall at the pad                      26     0      0     2.796     3.404     0.608     1619   15-17

The skew lines of the report (pessimism removed) equal the check's: 0.549,
0.357, 0.376 and 0.238 ns in the functional mode, 0.549 and 0.376 ns in the
shift mode at slow, 0.352 and 0.159 ns at fast.

The timing report, the chip at slow in the functional mode:

.. code-block:: text

   check   worst_ns    tns_ns  failing endpoints
   setup      0.042     0.000        0      6548
   hold       0.316     0.000        0      6471

   path group     check   slack_ns  startpoint -> endpoint
   core_clk       setup      0.487  u_core.u_fill -> u_core.u_segmenter.u_reader.entry_0[24]$_DFFE_PN0P_
   io_clk         setup      2.525  u_core.u_host_in.host_in_ready$_DFF_PN0_ -> host_in_ready
   io_clk_out     setup      0.042  u_core.u_host_out.tag_line[0].u_line.u_fall_flop -> host_out_tag[0]
   spi_sck        setup      7.519  u_core.u_host_out.data_line[0].u_line.u_fall_flop -> scan_lockup_2_0

   port budget    check   slack_ns  startpoint -> endpoint
   host_in        setup      2.525  u_core.u_host_in.host_in_ready$_DFF_PN0_/Q -> host_in_ready
   host_in        hold       0.534  host_in_data[0] -> u_core.u_host_in.write_data[12]$_DFF_PN0_/D
   host_out       setup      0.042  u_core.u_host_out.tag_line[0].u_line.u_fall_flop/Q_N -> host_out_tag[0]
   host_out       hold       1.686  u_core.u_host_out.data_line[5].u_line.u_fall_flop/Q_N -> host_out_data[5]

   flop endpoints setup      0.487  u_core.u_fill/load_ready -> u_core.u_segmenter.u_reader.entry_0[24]$_DFFE_PN0P_/D

the chip at fast in the functional mode:

.. code-block:: text

   check   worst_ns    tns_ns  failing endpoints
   setup      2.703     0.000        0      6548
   hold       0.067     0.000        0      6471

   core_clk       hold       0.090  u_core.u_segmenter.u_luma.stage_pixels[42]$_DFF_PN0_ -> u_core.u_segmenter.u_luma.out_pixels[42]$_DFF_PN0_
   io_clk_out     hold       0.067  u_core.u_host_out.data_line[5].u_line.u_rise_flop -> host_out_data[5]

the chip in the shift mode, where the latch borrows:

.. code-block:: text

   mrc_chip shift slow_1p08V_125C
   setup      0.000     0.000        0      6564
   hold       0.302     0.000        0      6504
   flop endpoints setup      7.401  scan_en -> u_core.u_host_out.data_line[2].u_line.u_fall_flop/SCE

   mrc_chip shift fast_1p32V_m40C
   setup      0.000     0.000        0      6564
   hold       0.090     0.000        0      6504
   flop endpoints setup      8.973  scan_en -> u_core.u_host_out.data_line[2].u_line.u_fall_flop/SCE

and the partition at slow in the functional mode, with its port budgets:

.. code-block:: text

   setup      0.156     0.000        0      8177
   hold       0.261     0.000        0      8177
   load           setup      0.976  load_valid -> tile_passes[2]$_DFFE_PN0P_/D
   unload         setup      0.850  unload_ready -> u_unload.unload_pixel[22]$_DFFE_PN0P_/D
   scan           setup      0.662  scan_in[2] -> u_bank2.read_data[0]$_DFF_PN0_/SCD
   scan           hold       0.261  scan_in[2] -> u_bank2.read_data[0]$_DFF_PN0_/SCD

Probe beyond sign-off
---------------------

The kit's antenna deck, changed so that a diode counts only on a gate's own
net (the stricter reading of the partition's edge, where OpenROAD's
abstract carries no antenna areas), was run on this run's chip GDS with
KLayout (31 minutes, one thread). It marks two nets inside the partition,
at two gate shapes each, on the cumulative rule from Metal4 upwards:
cumulative ratios 200.04 and 200.31 against the limit of 200, at
(193.3, 622.1) um and (842.0, 435.6) um in the partition. The same deck on
trial chip c11's GDS marked nothing. Sign-off's antenna check passes
both levels; the kit's unchanged deck was not run. No bad input was run for this probe, so
its empty result on c11 shows only that the deck marked nothing there.

Not run
-------

SSN analysis with a package model; dynamic drop; the partition's global
route hold repair (71 hold buffers in 1,225 s, with 14 legalization
passes in its log) was read but not traced further.
