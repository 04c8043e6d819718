Clean make signoff of 4fc4efd
=============================

Run make_signoff_3 is one ``make signoff`` on a fresh clone of commit
4fc4efd, with an empty ``build/`` and the default threads (8 for the flow,
6 for the partition's sign-off, 12 for the chip's), on a machine of 15 cores
and 47 GB. Against run make_signoff_2 (a clean run of 8997db8) the commit
carries the chip's final ECO with a buffer beside a driver that has no
stronger cell (6f81b57) and the skew check's sign-off files named by
``make signoff`` (3e3e564); the rest are documents and records.

Both levels end in **SIGNOFF PASS**, every own check passes, and the
target ends in ``MAKE SIGNOFF PASS``. Every figure equals the one of the
chip's final stage run again in run make_signoff_2: the chip's
``6_final.def`` is byte for byte that chip's, and the partition's netlist,
DEF, LEF and Liberty views are those of run make_signoff_2.

Steps
-----

=================  ======  =======  ===================================================
step               from    minutes  result
=================  ======  =======  ===================================================
fill-final         05:20   76       partition GDS (beside the placement trials of run
                                    chip_unit_regions, four threads each)
fill-abstract      06:36   2        LEF and Liberty, one corner a session
chip-final         06:38   44       chip GDS with seal ring and fill
mrc_fill           06:38   73       SIGNOFF PASS, beside chip-final
mrc_chip           07:51   34       SIGNOFF PASS
own checks         08:25   3        all seven pass
=================  ======  =======  ===================================================

The whole target took 188 minutes. The chip's timing group was also run by
hand once the chip's flow had ended (``--only timing`` into its own folder,
4 threads, 2 minutes): it passed, with the same hold figure as below.

The summary that the target prints:

.. code-block:: text

   clean          pass  rm -rf build/flow/mrc_chip
   fill-final     pass  Total                           4537           3013
   fill-abstract  pass  fill-abstract: LEF and slow, typ and fast Liberty of 6_final in /tmp/clean_signoff/build/flow/mrc_fill/results
   chip-final     pass  test -s build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base/mrc_chip.gds
   mrc_fill       pass  SIGNOFF PASS mrc_fill: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   mrc_chip       pass  SIGNOFF PASS mrc_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   scan-flush     pass  SCAN FLUSH PASS: 36608 bits compared over 13745 cycles
   xprop          pass  XPROP PASS: 336 samples of 11 control output bits from 1203 to 2203 ns, none unknown
   fill-loop      pass  FILL LOOP PASS: 6 stages, limit 6
   flat-timing    pass  FLAT TIMING PASS shift fast: worst setup 0.000 ns, worst hold 0.028 ns
   utilization    pass  UTILIZATION PASS flat utilization 0.535 (target 0.53 within 0.005), mrc_chip 0.700, mrc_fill 0.597
   insertion      pass  INSERTION PASS core_clk rise skew 0.553 ns, insertion 2.760 ns, io_clk rise skew 0.375 ns, insertion 3.355 ns,
   hold-share     pass  HOLD SHARE PASS hold buffers 19709.8 um2 of 700160.6 um2, 2.82% (limit 8.0%)
   MAKE SIGNOFF PASS

The lock item reads not applicable in the clone, which stands where no
copy of the locked limits lies beside it; the limits in ``signoff/`` are
the locked ones, unchanged.

Sign-off
--------

The partition:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4393 s
   figures: bench_pass_overhead_cycles=8 synth_cells=20515 die_area_um2=1.1925e+06 core_area_um2=1.1653e+06
     cell_area_um2=3.9289e+05 wire_length_um=1.6108e+06 power_mw=57.022 period_ns=8.474
     setup_slack_ns=0.21366 hold_slack_ns=0.1016 timed_endpoints=16355 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS mrc_fill: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The chip, after its final ECO (the same log lines as the final stage of run
make_signoff_2):

.. code-block:: text

   [INFO FLW-0986] _13878_: no stronger cell than sg13g2_a21oi_2, so a buffer is to drive its net
   [INFO FLW-0978] _13878_: buf_4 beside it drives _07526_
   [INFO FLW-0990] host_out window: slow setup -0.054 ns, fast hold 0.137 ns, 1 clock line stages
   [INFO FLW-0994] core tree, late latencies: partition latest 2.726 ns, pad 0.328 ns, bound 2.403 ns; 27 leaves lifted by 27 stages, earliest before 2.338 ns
   [INFO FLW-0984] 80 nets routed again after the ECO

   PASS  electrical   19 of 19 items passed, 46 s
   PASS  slack        36 of 36 items passed, 47 s
   PASS  ir           2 of 2 items passed, 496 s
   PASS  lvs          26 of 26 items passed, 820 s
   PASS  drc          3 of 3 items passed, 2020 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_stall_cycles=0 bench_fill_cycles=2160 synth_cells=11481 die_area_um2=6.027e+06
     core_area_um2=3.0016e+06 cell_area_um2=3.0727e+05 wire_length_um=8.0205e+05 power_mw=114.98
     period_ns=8.474 setup_slack_ns=0 hold_slack_ns=0.027817 timed_endpoints=13112 exceptions=28
   SIGNOFF PASS mrc_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``--record`` wrote both levels' figures to ``runs/signoff.csv``; they equal
the committed ones of run make_signoff_2, so the file is unchanged.

Worst slack by mode and corner (ns), from each run's report. The chip's
setup figure is 0.000 at every corner, at the D pin of the scan lockup
latch ``scan_lockup_2_0``, which borrows time.

=========  ======  =========  ========  =========  ========  =========  ========
level      mode    slow                 typical              fast
---------  ------  -------------------  -------------------  -------------------
..                 setup      hold      setup      hold      setup      hold
=========  ======  =========  ========  =========  ========  =========  ========
mrc_fill   func    +0.214     +0.202    +2.082     +0.141    +2.811     +0.102
mrc_fill   shift   +18.519    +0.202    +19.046    +0.141    +19.346    +0.102
mrc_chip   func    0.000      +0.332    0.000      +0.176    0.000      +0.029
mrc_chip   shift   0.000      +0.332    0.000      +0.176    0.000      +0.028
=========  ======  =========  ========  =========  ========  =========  ========

Own checks
----------

=======================  ====================================================  ======
check                    figure                                                result
=======================  ====================================================  ======
utilization              0.535 flat (mrc_chip 0.700, mrc_fill 0.597)           pass
hold buffers             19,710 of 700,161 um2, 2.82%                          pass
scan flush               1,137, 1,137, 1,143 and 1,144 flops, 36,608 bits      pass
four-state reset         11 control outputs, none unknown                      pass
fill loop                6 stages, limit 6                                     pass
core_clk skew            0.553 ns (0.610 ns without pessimism removal)         pass
core_clk insertion       2.760 ns                                              pass
io_clk rise              skew 0.375 ns, insertion 3.355 ns                     pass
io_clk fall              skew 0.442 ns, insertion 3.126 ns                     pass
spi_sck                  skew 0.217 ns, insertion 1.750 ns                     pass
mrc_fill alone           1.760 ns nominal (1.8 ns), 1.848 ns derated           pass
                         (1.89 ns); skew 0.192 ns nominal, 0.356 derated
flat timing, func slow   setup 0.000 (latch), core_clk +0.229, host_out        pass
                         window +0.091; hold +0.214
flat timing, func fast   hold +0.029                                           pass
flat timing, shift       hold +0.214 slow, +0.028 fast                         pass
=======================  ====================================================  ======

In the same clone brought to commit 83ef8f5 (records, documents, the
trial scripts and the flat timing check's Liberty choice after 4fc4efd),
``make signoff-checks signoff-summary`` (6 threads, 5 minutes) ran the
seven own checks again on this run's databases and sign-off folders: each
passes with the figures above, and the summary ends in ``MAKE SIGNOFF
PASS``.

Liberty revision 0.1.4
----------------------

``make signoff-flat-timing-kit`` (commit e569fdb) on this run's sign-off
netlists and parasitics times both levels flat with the kit's standard
cell Liberty, revision 0.1.4, in place of the platform's 0.1.3. It is not a
step of ``make signoff``. It fails on one mode and corner:

.. code-block:: text

   FLAT TIMING PASS func slow: worst setup 0.000 ns, worst hold 0.183 ns
   FLAT TIMING PASS func fast: worst setup 0.000 ns, worst hold 0.016 ns
   FLAT TIMING PASS shift slow: worst setup 0.000 ns, worst hold 0.183 ns
   FLAT TIMING FAIL shift fast: worst setup 0.000 ns, worst hold -0.005 ns, negative hold slack

   func slow
   group           setup_ns   hold_ns  worst endpoint
   core_clk           0.030     0.183  u_core.u_fill/u_lanes.g_lane[1].u_lane.g_channel[0].pair3[7]$_DFF_PN0_/D
   io_clk_out         0.059     1.709  host_out_tag[0]
   shift fast
   scan_clk           0.000    -0.005  u_core.u_control.u_regfile.write_addr_held[2]$_DFFE_PN0P_/D
   shift slow, across the partition's boundary
   out     35.033  u_core.u_fill/u_bank2.wdata_q[11]$_DFF_PN0_/Q -> scan_out[0]

The failing path launches at ``u_spi.write_addr[2]``, clocked through the
SPI clock multiplexer (0.730 ns at the launch flop at fast), and is caught
at ``u_regfile.write_addr_held[2]`` on the core tree (1.121 ns): in the
functional mode it crosses between asynchronous clocks, in the shift mode
the one scan clock drives both trees. Its data path is 0.313 ns, its hold
requirement 0.097 ns and the uncertainty 0.050 ns. On revision 0.1.3 the
chip's worst shift hold at fast is +0.028 ns. The chip's repairs read only
revision 0.1.3, so nothing guards this path on 0.1.4; the partition's
repairs read 0.1.4 as a third corner, and its register paths meet there.
Both misses stay in the pending list (``liberty_revision``).

Reports and views
-----------------

``make views clock-report timing-report`` in the same clone, 6 threads:
22 views (VIEWS PASS). The clock report's plan skew at slow in the
functional mode reads core_clk 0.553, io_clk rise 0.375, fall 0.442 and
spi_sck 0.217 ns, as the check above; in the shift mode the scan clock's
skew over every domain reads 1.045 ns at slow and 0.559 ns at fast. The
timing report, the chip at slow in the functional mode:

.. code-block:: text

   check   worst_ns    tns_ns  failing endpoints
   setup      0.000     0.000        0      6547
   hold       0.332     0.000        0      6473
   core_clk       setup      0.696  u_core.u_fill -> u_core.u_segmenter.u_reader.entry_0[44]$_DFFE_PN0P_
   io_clk_out     setup      0.091  u_core.u_host_out.tag_line[0].u_line.u_rise_flop -> host_out_tag[0]

The layout picture
``mrc_chip_layout.png`` was drawn from this run's chip (``make
chip-picture``).
