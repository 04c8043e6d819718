Clean make signoff of 8997db8, and the chip's final stage again
===============================================================

Run make_signoff_2 is one ``make signoff`` on a fresh clone of commit
8997db8, with an empty ``build/`` and 8 flow threads, on a machine of 15
cores and 47 GB. That commit carries, against run make_signoff:

* the partition's timing views written at the clock slew that the chip
  drives into its clock pin (0.050 ns at slow, 0.033 at typical, 0.023 at
  fast; run views_slew);
* the chip's final ECO reading capacitance and slew in both modes (run
  eco_modes);
* the partition's route stage repairing setup on the extracted routes at
  every corner, Liberty revision 0.1.4 included (run fill_setup4);
* the partition's insertion share checked as the plan states it, 1.8 ns
  before derate, and the plan's skew in the clock report.

The partition ended in SIGNOFF PASS. The chip's flow ended, but its timing
group failed on one pin 0.9 ps over its slew limit, so the target was
stopped during the chip's sign-off. The chip's final ECO got a fix for that
pin's cause (commit 6f81b57), and the chip's final stage alone ran again on
this run's routed chip. That chip ends in SIGNOFF PASS, and every own check
passes on it. ``make signoff`` from a clean checkout of 6f81b57 (or of the
later 3e3e564) has not been run.

Steps
-----

=================  ======  =======  ===================================================
step               from    minutes  result
=================  ======  =======  ===================================================
fill-final         01:37   66       partition GDS
fill-abstract      02:43   1        LEF and Liberty, one corner a session
chip-final         02:44   48       chip GDS with seal ring and fill
mrc_fill           02:44   81       SIGNOFF PASS, beside chip-final and the trials below
chip timing group  03:33   2        ``--only timing`` on the chip's final database, by
                                    hand beside the target: electrical fails
mrc_chip           04:05   0        started by the target, stopped at once
=================  ======  =======  ===================================================

The partition's sign-off:

.. code-block:: text

   figures: bench_pass_overhead_cycles=8 synth_cells=20515 die_area_um2=1.1925e+06 core_area_um2=1.1653e+06
     cell_area_um2=3.9289e+05 wire_length_um=1.6108e+06 power_mw=57.022 period_ns=8.474
     setup_slack_ns=0.21366 hold_slack_ns=0.1016 timed_endpoints=16355 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS mrc_fill: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its route stage repaired setup as in run fill_setup4, with the same log
lines (worst slack over the three corners -0.23 ns before, +0.07 ns after),
and its sign-off figures equal that run's. On revision 0.1.4, at slow, on
this run's sign-off netlist and parasitics (``sta``): every register path
meets, worst ``u_lanes.g_lane[1].u_lane.g_channel[0].pair3[7]`` at
+0.004 ns; the port path to ``scan_out[0]`` misses by 0.158 ns.

The chip's timing group on its final database of this run:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst _13879_/B1 2.508 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst _13879_/B1 2.508 ns (at most 2.507)
   SIGNOFF FAIL mrc_chip (not signed off): 7 passed; failed: electrical

``_13879_/B1`` is the one load of ``_13878_``, an ``sg13g2_a21oi_2`` at
(1146, 786) whose route to the load at (1069, 1047) carries 0.38 pF. The
final ECO found it and could not size it, since the kit's a21oi has no
stronger drive than _2:

.. code-block:: text

   [WARNING FLW-0986] _13878_: no stronger cell than sg13g2_a21oi_2

The final ECO of run views_slew's chip (run eco_modes) had passed the
same group, on another placement.

The chip's final stage again (commit 6f81b57)
---------------------------------------------

The ECO now gives a driver at its limit with no stronger cell a buf_4
beside it, which takes every load of its net. In a checkout of commit
40a6792 with the ECO script of 6f81b57 (the flow files of the two are
otherwise the same), whose build folder held this run's partition results
and the chip's results up to ``6_1_fill.odb``, ``make chip-final`` (8
threads, 20 minutes) ran the final stage alone:

.. code-block:: text

   [INFO FLW-0987] fanout4730: sg13g2_buf_1 to become sg13g2_buf_4 (465 fF of 300)
   [INFO FLW-0987] fanout4751: sg13g2_buf_1 to become sg13g2_buf_4 (394 fF of 300)
   [INFO FLW-0986] _13878_: no stronger cell than sg13g2_a21oi_2, so a buffer is to drive its net
   [INFO FLW-0978] _13878_: buf_4 beside it drives _07526_
   [INFO FLW-0990] host_out window: slow setup -0.054 ns, fast hold 0.137 ns, 1 clock line stages
   [INFO FLW-0994] core tree, late latencies: partition latest 2.726 ns, pad 0.328 ns, bound 2.403 ns; 27 leaves lifted by 27 stages, earliest before 2.338 ns
   [INFO FLW-0984] 80 nets routed again after the ECO

With the partition's sign-off of this run in its folder, the chip's
sign-off in full (``signoff run signoff/mrc_chip.toml --record -j 14``, 38
minutes, drc 38 of them):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 77 s
   PASS  slack        36 of 36 items passed, 79 s
   PASS  lvs          26 of 26 items passed, 797 s
   PASS  drc          3 of 3 items passed, 2303 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_stall_cycles=0 bench_fill_cycles=2160 synth_cells=11481 die_area_um2=6.027e+06
     core_area_um2=3.0016e+06 cell_area_um2=3.0727e+05 wire_length_um=8.0205e+05 power_mw=114.98
     period_ns=8.474 setup_slack_ns=0 hold_slack_ns=0.027817 timed_endpoints=13112 exceptions=28
   SIGNOFF PASS mrc_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Sign-off figures
----------------

Worst slack by mode and corner from each run's report (ns). The chip's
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

Other figures of the chip: cell area 307,274 um2, 15,419 placed cells,
wire length 802,051 um, 0 router and 0 DRC violations, 114.98 mW on the
workload at typ_1p20V_25C (SRAMs 58.88 mW, pads 29.09 mW, clock 19.50 mW),
static IR drop 1.59% on VDD and 1.09% on VSS. The partition: 392,887 um2 of
cells, 57.02 mW, 0.11% IR drop.

IR drop
-------

The chip's worst IR drop is one node: the solver takes the partition as
one instance with its own run's power (57 mW) and draws its whole current
at one point of its supply pins, at (1224.6, 1714.3) on VDD and (1225.4,
1727.6) on VSS, 19.0 mV and 13.1 mV. Over every other instance of the
chip's voltage files the worst is 8.1 mV on VDD (0.67%, a core_clk leaf
buffer at (1457.5, 1258.2)) and 7.0 mV on VSS (0.59%). Run make_signoff
read the same 1.59% at the same node. The partition's own run reads 0.11%
with its current spread over its cells. Run chip_outline's 0.51% was not
traced, since its database was not kept.

Own checks
----------

``make signoff-checks`` on the chip above and this run's partition (4
threads, 4 minutes). The insertion step's first run read the partition's
flow netlist and parasitics instead of its sign-off files, because the
copied flow results were newer than the copied sign-off folder; it was run
again with the sign-off netlist and slow parasitics named, and its figures
below are from that second run. Commit 3e3e564 then made ``make signoff``
name those files itself; ``make signoff-checks`` with it ran all seven
steps again on the same folder, each passing with the same figures.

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

Flat timing at slow in the functional mode:

.. code-block:: text

   group           setup_ns   hold_ns  worst endpoint
   core_clk           0.229     0.214  u_core.u_fill/u_bank1.u_lo.u_macro/A_DIN[55]
   io_clk             1.992     0.341  u_core.u_input_banks.u_bank0_even.u_macro/A_DIN[18]
   io_clk_out         0.091     1.730  host_out_tag[0]
   spi_sck            0.000     0.365  scan_lockup_2_0/D
   out      0.614  u_core.u_fill/u_load.load_ready$_DFFE_PN0P_/Q -> u_core.u_segmenter.u_reader.entry_0[44]$_DFFE_PN0P_/D

The path from the partition's ``load_ready`` that missed by 0.019 ns in run
make_signoff now reads +0.614 ns at its worst endpoint. The final ECO
lifted 27 chip leaves (18 in run make_signoff, 112 in run views_slew).

Timing report
-------------

``make timing-report`` on the two sign-off runs; the chip at slow in the
functional mode:

.. code-block:: text

   mrc_chip func slow_1p08V_125C (sign-off run PASS)
   check   worst_ns    tns_ns  failing endpoints
   setup      0.000     0.000        0      6547
   hold       0.332     0.000        0      6473
   core_clk       setup      0.696  u_core.u_fill -> u_core.u_segmenter.u_reader.entry_0[44]$_DFFE_PN0P_
   io_clk_out     setup      0.091  u_core.u_host_out.tag_line[0].u_line.u_rise_flop -> host_out_tag[0]
   spi_sck        setup      0.000  u_core.u_host_out.tag_line[0].u_line.u_fall_flop -> scan_lockup_2_0
   core_clk       hold       0.332  u_core.u_segmenter.u_luma.out_pixels[14]$_DFF_PN0_ -> u_core.u_segmenter.u_former.mask_pixels[11]$_DFF_PN0_
   host_out       setup      0.091  u_core.u_host_out.tag_line[0].u_line.u_rise_flop/Q_N -> host_out_tag[0]
   host_in        hold       0.902  host_in_data[11] -> u_core.u_host_in.write_data[23]$_DFF_PN0_/D

At fast, the chip's worst hold is +0.029 ns at ``host_out_data[4]`` and
core_clk setup +2.806 ns. ``make views`` wrote 22 views of both levels
(VIEWS PASS).

Clock report
------------

``make clock-report`` now gives the plan's skew beside the spread. At slow,
functional mode:

.. code-block:: text

   core_clk    rise at the pad                    4351    10   2470     2.150     2.760     0.610     2071   15-20
   io_clk      rise at the pad                     137     4      0     2.744     3.355     0.611      112   14-16
   io_clk      fall at the pad                      26     0      0     2.499     3.126     0.627      112   14-17
   spi_sck     rise at the pad                      65     0      0     1.410     1.750     0.340       68     7-9
     skew     0.553 ns  u_core.u_fill/u_bank2.read_data[33]$_DFF_PN0_/CLK to u_core.u_segmenter.u_former.mask_pixels[9]$_DFF_PN0_/CLK
     skew     0.375 ns  u_core.u_host_in.write_data[23]$_DFF_PN0_/CLK to u_core.u_reset.io_ports_closed$_DFF_PN0_/CLK
     skew     0.442 ns  u_core.u_host_out.tag_line[0].u_line.u_fall_flop/CLK to u_core.u_host_in.low_half[2]$_DFF_NN0_/CLK
     skew     0.217 ns  u_core.u_control.u_spi.shift_out[11]$_DFF_PN0_/CLK to u_core.u_control.u_spi.shift_in[2]$_DFF_PN0_/CLK

In the shift mode the one scan clock reaches every domain's sinks through
the clock multiplexers, and its skew over all of them reads 1.045 ns at
slow and 0.559 ns at fast. The plan's 0.6 ns limit is stated for each
functional domain; the shift mode's hold is met at both corners in
sign-off and in flat timing.

The layout picture ``mrc_chip_layout.png`` is of this chip.
