make signoff from a clean checkout
==================================

Run make_signoff is one ``make signoff`` on a fresh clone of commit e17e122,
with an empty ``build/`` and 8 flow threads, on a machine of 15 cores and
47 GB. It rebuilt both levels from the RTL, ran the sign-off command on each
(``signoff run --record``, the partition at 6 threads beside the chip's
flow, the chip at 12) and then the project's own checks. Both levels end in
**SIGNOFF PASS**. Two own checks fail, flat timing and the partition's own
insertion budget; both are listed in the pending list with their causes.

Steps
-----

===============  ===========  =========  ================================================
step             from         minutes    result
===============  ===========  =========  ================================================
fill-final       19:34        72         partition GDS
fill-abstract    20:46        1          LEF and Liberty at slow, typical and fast, one
                                         corner a session
chip-final       20:47        44         chip GDS with seal ring and fill
mrc_fill         20:47        64         SIGNOFF PASS, beside chip-final (its drc
                                         took 65 minutes, the other checks beside it)
mrc_chip         21:31        65         SIGNOFF PASS (drc 43 minutes)
own checks       22:36        5          two of eight fail
===============  ===========  =========  ================================================

The whole target took 187 minutes. The summary of ``build/signoff_make``:

.. code-block:: text

   mrc_fill       pass  SIGNOFF PASS mrc_fill: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   mrc_chip       pass  SIGNOFF PASS mrc_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   scan-flush     pass  SCAN FLUSH PASS: 36608 bits compared over 13745 cycles
   xprop          pass  XPROP PASS: 336 samples of 11 control output bits from 1203 to 2203 ns, none unknown
   fill-loop      pass  FILL LOOP PASS: 6 stages, limit 6
   flat-timing    FAIL  FLAT TIMING PASS shift fast: worst setup 0.000 ns, worst hold 0.041 ns
   utilization    pass  UTILIZATION PASS flat utilization 0.535 (target 0.53 within 0.005), mrc_chip 0.700, mrc_fill 0.597
   insertion      FAIL  INSERTION PASS core_clk rise skew 0.587 ns, insertion 2.777 ns, io_clk rise skew 0.321 ns, insertion 3.139 ns,
   hold-share     pass  HOLD SHARE PASS hold buffers 19887.6 um2 of 699685.3 um2, 2.84% (limit 8.0%)
   MAKE SIGNOFF FAIL: 2 steps failed, logs in build/signoff_make

The summary prints each step's last verdict line, which for the two failing
steps is a passing part of them: flat timing fails on func slow and the
insertion step on the partition's own budget (below).

Sign-off figures
----------------

Worst slack by mode and corner, from the figures of each run's report
(``setup_slack_*`` and ``hold_slack_*``, in ns). The chip's setup figures are
0.000 at every corner because its worst setup endpoint is the D pin of the
scan lockup latch ``scan_lockup_2_0``, which borrows time; the register
paths' slack by clock is in the timing report excerpt.

=========  ======  =========  ========  =========  ========
level      mode    slow                 fast
---------  ------  -------------------  -------------------
..                 setup      hold      setup      hold
=========  ======  =========  ========  =========  ========
mrc_fill   func    +0.148     +0.202    +2.811     +0.102
mrc_fill   shift   +18.515    +0.202    +19.344    +0.102
mrc_chip   func    0.000      +0.064    0.000      +0.030
mrc_chip   shift   0.000      +0.063    0.000      +0.041
=========  ======  =========  ========  =========  ========

Other figures of the chip's run: die 6,027,025 um2 (2,455 um square), core
1,733.76 by 1,731.24 um, cell area 306,786 um2, 15,383 placed cells, wire
length 801,025 um, 0 router violations, 0 DRC violations, static IR drop
1.59% on VDD and 1.09% on VSS against 2% (worst points inside the
partition's outline), 115.08 mW on the workload at typ_1p20V_25C with the
partition counted at its own run's 57.02 mW. The partition reads 0.11% IR
drop on VDD and VSS against 1%, 392,899 um2 of cells and 20,515 synthesized
cells.

The chip's IR drop read 0.51% on VDD and 0.45% on VSS in run chip_outline,
on the same grid and placement; the cause of the difference in this run was
not analysed. Both figures are within the chip's 2%.

The partition's sign-off figures in ``runs/signoff.csv`` are the same as
those of run mrc_fill_outline. The chip's differ in cell area (306,786
against 305,970 um2), wire length and power (115.08 against 114.80 mW),
from the final ECO's tree stages below.

Own checks
----------

=======================  ==================================================  ======
check                    figure                                              result
=======================  ==================================================  ======
utilization              0.535 flat (mrc_chip 0.700, mrc_fill 0.597)         pass
hold buffers             19,888 of 699,685 um2, 2.84%                        pass
scan flush               1,137, 1,137, 1,143 and 1,144 flops, 0.6% apart     pass
four-state reset         11 control outputs, none unknown                    pass
fill loop                6 stages, limit 6                                   pass
core_clk skew            0.587 ns (0.645 ns without pessimism removal)       pass
core_clk insertion       2.777 ns                                            pass
io_clk rise              skew 0.321 ns, insertion 3.139 ns                   pass
io_clk fall              skew 0.449 ns, insertion 3.021 ns                   pass
spi_sck                  skew 0.209 ns, insertion 1.594 ns                   pass
mrc_fill alone           skew 0.356 ns, 0.192 ns nominal, insertion 1.848    fail
flat timing, func slow   core_clk setup -0.019 ns                            fail
flat timing, others      func fast, shift slow, shift fast                   pass
=======================  ==================================================  ======

Before and after the final ECO's leaf lift
------------------------------------------

The final stage now lifts the chip's earliest core_clk leaves against the
partition's latest register on the extracted routes (plan, Clock trees).
In this run it lifted the same 18 leaves by one ``sg13g2_buf_16`` each as
in the build before it, the two input SRAMs' ``B_CLK`` leaves among them:

.. code-block:: text

   [INFO FLW-0993] clknet_leaf_26_u_core.u_segmenter.u_former.sum_clk: earliest register 2.313 ns, 1 stage(s) of sg13g2_buf_16 at 0.135 ns
   [INFO FLW-0993] clkbuf_sram_u_core_u_input_banks_u_bank1_odd_u_macro_B_CLK_net: earliest register 2.342 ns, 1 stage(s) of sg13g2_buf_16 at 0.181 ns
   [INFO FLW-0993] clkbuf_sram_u_core_u_input_banks_u_bank0_odd_u_macro_B_CLK_net: earliest register 2.346 ns, 1 stage(s) of sg13g2_buf_16 at 0.182 ns

================================  ================  ===============
figure                            chip_outline      make_signoff
================================  ================  ===============
core_clk skew, flat               0.653 ns, fail    0.587 ns, pass
earliest core_clk sink (early)    2.067 ns          2.132 ns
global GatPoly density            14.82%, fail      pass (GFil.g)
flat timing, func slow setup      -0.020 ns         -0.019 ns
chip hold, fast                   +0.030 ns         +0.030 ns
chip sign-off                     SIGNOFF FAIL      SIGNOFF PASS
================================  ================  ===============

The GatPoly density passes because the device fill now fills between the
pad ring's cells by their own device shapes (plan, Seal ring and fill).

Flat timing
-----------

.. code-block:: text

   group           setup_ns   hold_ns  worst endpoint
   core_clk          -0.019     0.215  u_core.u_segmenter.u_reader.entry_0[9]$_DFFE_PN0P_/D
   io_clk             2.019     0.064  u_core.u_input_banks.u_bank0_even.u_macro/A_DIN[18]
   io_clk_out         0.105     1.732  host_out_tag[0]
   spi_sck            0.000     0.372  scan_lockup_2_0/D
   FLAT TIMING FAIL func slow: worst setup -0.019 ns, worst hold 0.064 ns, negative setup slack

   out     -0.019  u_core.u_fill/u_load.load_ready$_DFFE_PN0P_/Q -> u_core.u_segmenter.u_reader.entry_0[9]$_DFFE_PN0P_/D

The failing path leaves the partition. Sign-off times it with the
partition's Liberty view and meets it; flat timing, with the partition's
netlist and parasitics, reads the partition's latest registers about
0.06 ns later than the view does (2.777 ns from the pad against the 2.710 ns
that the ECO's bound took from the view). One part of the difference was
found by writing the slow view again from the final partition database with
an input transition on ``core_clk``: the view's ``min_clock_tree_path`` rose
from 1.378 to 1.435 ns with 0.10 ns and to 1.515 ns with 0.30 ns, because
the views are written with an ideal edge at the clock port, while the chip
drives that pin with a 0.050 ns slew (slow corner, sign-off's parasitics).
Written at 0.05 ns, the view's ``min_clock_tree_path`` reads 1.407 ns,
0.029 ns over the ideal edge's, about half of the difference; the rest was
not traced. Run views_slew (``runs/views_slew.rst``) rebuilt the chip with
the views written at that slew.

Report excerpts
---------------

``make timing-report`` on this run's sign-off outputs (``build/views/reports``),
the chip in mode func at the slow corner, by path group:

.. code-block:: text

   check   worst_ns    tns_ns  failing endpoints
   setup      0.000     0.000        0      6547
   hold       0.064     0.000        0      6473
   
   path group     check   slack_ns  startpoint -> endpoint
   asynchronous   setup      1.094  u_core.u_reset.u_core_sync.u_sync.stage2$_DFF_PN0_ -> u_core.u_segmenter.u_reader.entry_2[45]$_DFFE_PN0P_
   path delay     setup      2.370  u_core.u_control.u_regfile.irq$_DFF_PN0_ -> irq
   core_clk       setup      0.086  u_core.u_fill -> u_core.u_segmenter.u_reader.entry_0[9]$_DFFE_PN0P_
   io_clk         setup      2.019  u_core.u_host_in.host_in_ready$_DFF_PN0_ -> host_in_ready
   io_clk_out     setup      0.105  u_core.u_host_out.tag_line[0].u_line.u_rise_flop -> host_out_tag[0]
   spi_sck        setup      0.000  u_core.u_host_out.tag_line[0].u_line.u_fall_flop -> scan_lockup_2_0
   asynchronous   hold       0.682  u_core.u_reset.u_core_sync.u_sync.stage2$_DFF_PN0_ -> u_core.u_segmenter.u_luma.green_blue_term_1[11]$_DFF_PN0_
   core_clk       hold       0.300  u_core.u_segmenter.u_former.background_green[9]$_DFF_PN0_ -> u_core.u_segmenter.u_former.rounded_green[6]$_DFF_PN0_
   io_clk         hold       0.064  u_core.u_host_in.write_data[18]$_DFF_PN0_ -> u_core.u_input_banks.u_bank0_even.u_macro
   io_clk_out     hold       1.732  u_core.u_host_out.data_line[6].u_line.u_fall_flop -> host_out_data[6]
   spi_sck        hold       0.372  u_core.u_control.u_spi.shift_out[8]$_DFF_PN0_ -> u_core.u_control.u_spi.shift_out[4]$_DFF_PN0_

The setup figure of 0.000 ns is the lockup latch ``scan_lockup_2_0``, whose
D pin takes data from a host_out flop in mode func; sign-off's report shows
the path met by time borrowing, 18.637 ns borrowed of the latch's 24.094 ns.
The same latch gives 0.000 ns at the fast corner and in mode shift (path
group scan_clk there); the borrowing was read at slow in mode func only. The core_clk path that flat timing reads at -0.019 ns meets by
+0.086 ns here, timed with the partition's views.

``make clock-report``, mode func, slow corner, then fast (latest late less
earliest early, common path not removed; the report computes no skew, which
is the insertion check's figure above):

.. code-block:: text

   domain      edge                              sinks srams   fill  early_ns   late_ns spread_ns  buffers  levels
   core_clk    rise at the pad                    4351    10   2470     2.132     2.777     0.645     2072   15-20
   io_clk      rise at the pad                     137     4      0     2.612     3.139     0.528      121   13-16
   io_clk      fall at the pad                      26     0      0     2.392     3.021     0.628      121   13-17
   io_clk_out  rise at host_out_clk, rise at pad      -     -      -     6.991     7.812         -       13      19
   io_clk_out  rise at host_out_clk, fall at pad      -     -      -     6.890     7.758         -       13      19
   io_clk_out  fall at host_out_clk, rise at pad      -     -      -     7.129     7.994         -       13      19
   io_clk_out  fall at host_out_clk, fall at pad      -     -      -     7.028     7.831         -       13      19
   spi_sck     rise at the pad                      65     0      0     1.261     1.594     0.333       48     6-8

.. code-block:: text

   domain      edge                              sinks srams   fill  early_ns   late_ns spread_ns  buffers  levels
   core_clk    rise at the pad                    4351    10   2470     0.954     1.261     0.307     2072   15-20
   io_clk      rise at the pad                     137     4      0     1.145     1.409     0.265      121   13-16
   io_clk      fall at the pad                      26     0      0     1.029     1.269     0.240      121   13-17
   io_clk_out  rise at host_out_clk, rise at pad      -     -      -     3.030     3.385         -       13      19
   io_clk_out  rise at host_out_clk, fall at pad      -     -      -     2.971     3.347         -       13      19
   io_clk_out  fall at host_out_clk, rise at pad      -     -      -     2.833     3.183         -       13      19
   io_clk_out  fall at host_out_clk, fall at pad      -     -      -     2.774     3.098         -       13      19
   spi_sck     rise at the pad                      65     0      0     0.513     0.661     0.147       48     6-8

Mode shift, the scan clock on the ``core_clk`` pin, slow then fast:

.. code-block:: text

   domain      edge                              sinks srams   fill  early_ns   late_ns spread_ns  buffers  levels
   scan_clk    rise at the pad                    4553    14   2470     1.506     2.777     1.271     2240    7-20
   scan_clk    fall at the pad                      26     0      0     2.554     3.199     0.645     2240   11-15

.. code-block:: text

   domain      edge                              sinks srams   fill  early_ns   late_ns spread_ns  buffers  levels
   scan_clk    rise at the pad                    4553    14   2470     0.612     1.261     0.650     2240    7-20
   scan_clk    fall at the pad                      26     0      0     1.110     1.358     0.248     2240   11-15

In mode shift the scan clock reaches the sinks of every functional domain,
so its spread (1.271 ns at slow) is that of the joined trees; the 0.6 ns
skew limit was applied per functional domain only, and shift-mode hold is
met in sign-off (+0.063 ns at slow, +0.041 ns at fast).

The full reports are written by ``make timing-report`` and ``make
clock-report`` into ``build/views/reports``; they were not committed.
