make signoff of 6255e1a (not a release run)
============================================

Run make_signoff_4 is one ``make signoff`` on a fresh clone of commit
6255e1a (the flow of run early_lift), started at 03:43 with the default
threads (8 for the flow, 6 for the partition's sign-off, 12 for the chip's)
on a machine of 15 cores and 47 GB. It does not count as the release run of
version 1.3, for the reason below.

What went wrong
---------------

Two earlier starts of the same target, on commits 23c46ed and b86873b, were
stopped to take in fixes found meanwhile (the host_out stage's supplies and
the decap beside the ECO's cells, run early_lift). The build folder of the
second was removed and made anew for this run, but a sign-off process of
the stopped run, still alive, wrote its tracebacks and a ``report.json``
into the new folder's ``signoff/mrc_fill`` at 03:43. When this run's
partition sign-off step came (05:25), the sign-off command refused the
folder:

.. code-block:: text

   SIGNOFF ERROR: /var/cache/nederland-mrc/clean_build/signoff/mrc_fill holds files that signoff did not
   write; give another --out

So the step failed, and the target cannot end in ``MAKE SIGNOFF PASS``.
The partition's ``signoff run`` was then started by hand in the same clone,
with the same command line as the step, once the stale files were removed.
Since then ``make signoff``'s clean step also removes both sign-off folders
(``mk/signoff.mk``).

Steps
-----

=================  =====  =======  ============================================================================================
step               from   minutes  result
=================  =====  =======  ============================================================================================
fill-final         03:43  100      partition GDS; its tree and route stages logged the same figures as fill v4 (run clock_lift)
fill-abstract      05:25  2        LEF and Liberty, one corner a session
chip-final         05:27  70       chip GDS with seal ring and fill
mrc_fill, step     05:27  0        SIGNOFF ERROR, stale files (above)
mrc_fill, by hand  06:20  46       SIGNOFF PASS (below)
mrc_chip           06:37  20       stopped in DRC; the items below failed before it
=================  =====  =======  ============================================================================================

The partition
-------------

The partition's ``signoff run`` by hand in the clone (06:20 to 07:06, 6
threads, the step's command line) ends in:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2472 s
   figures: bench_pass_overhead_cycles=8 synth_cells=20515 die_area_um2=1.1925e+06 core_area_um2=1.1653e+06
     cell_area_um2=3.874e+05 wire_length_um=1.6101e+06 power_mw=51.727 period_ns=8.474
     setup_slack_ns=0.068617 hold_slack_ns=0.099012 timed_endpoints=16355 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS mrc_fill: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its ``--record`` left ``runs/signoff.csv`` unchanged: the figures equal
those of fill v4 (run clock_lift), which this build reproduces from the
committed scripts.

The chip
--------

The chip's flow read the same worst setup as the chip of run base_layers
up to global route (-4.19 ns after detailed placement, -1.05 ns at global
route, on the flow's estimate), but its final report reads -0.15 ns where
that chip read 0.00. Its final ECO (log lines FLW):

.. code-block:: text

   [INFO FLW-0994] core tree: partition latest 2.834 ns late, pad share 0.065 ns, bound 2.249 ns early;
                   288 leaves lifted by 363 stages, earliest after them 2.25 ns, 0 still under the bound
   [INFO FLW-0991] host_out clock line stages {sg13g2_buf_4}, worse margin 0.041 ns
   [INFO FLW-0998] shift mode: io tree 2.247 to 2.822 ns, before 2.086 to 2.641 ns, 2 stages added, 0 taken out
   [INFO FLW-0998] shift mode: spi tree 2.329 to 2.807 ns, before 2.162 to 2.619 ns, 2 stages added, 0 taken out
   [INFO FLW-0980] 1679 decap cells (49.05 pF) removed beside 430 new or resized cells
   [INFO FLW-0970] largest move of a new or resized cell 236.9 um, 23 over 50 um
   [INFO FLW-0984] 786 nets routed again after the ECO

The largest moves were the ECO's design rule buffers ``wire5356`` (236.9 um,
on the scan path out of ``scan_lockup_2``), ``wire5358`` (189.3 um) and
``wire5360`` (108.4 um, both on scan_en fanout nets), then lift stages of up
to 100.7 um.

The chip's sign-off step (the partition's run not yet signed off) fails
these items:

.. code-block:: text

   FAIL  electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst
                     u_core.u_input_banks.u_bank0_odd.u_macro/B_DOUT[0] 73.61 fF (at most 64)
                     (and at typ, 66.23 fF, in both modes)
   FAIL  slack       setup/func/slow_1p08V_125C: -0.58871 ns (at least 0), u_core.u_fill/load_ready to
                     u_core.u_segmenter.u_reader.entry_0[10]$_DFFE_PN0P_/D; 5 of 4431 endpoints miss,
                     by 1.68 ns in all
   FAIL  clocks      slew/func/typ_1p20V_25C: 184.66 ps (at most 150),
                     u_core.u_host_in.pixel_count[3]$_DFFE_PN0P_/CLK; 1 of 2101 pins over (and in the shift mode)
   ERROR lvs         inside/mrc_fill: nothing shows that this macro is clean: give its SPICE as netlist,
                     or give its gds and sign that off first

The LVS item follows from the partition's failed step. On the setup path
the partition's ``load_ready`` reaches the segmenter through
``fanout5352`` (a buf_1 driving 200 fF, 0.97 ns) and ``_13993_`` (an
``sg13g2_a21oi_2``, the largest a21oi, driving 270 fF into one
``o21ai_1`` pin, 1.31 ns). The path already failed before the final ECO: an
OpenROAD session on the routed database ahead of the ECO (``6_1_fill.odb``)
with the ECO's own slow extraction (capacitance times 1.12, as sign-off's
slow corner) reads it at -0.612 ns, with the same two drivers (0.933 and
1.313 ns). The flow's final report, on the flow's nominal extraction, read
-0.15 ns. So the route stage's repair left the path, and the final ECO
repairs design rules and hold but not setup. The route stage's functional repair did not
see it on the extracted routes either: its log reads

.. code-block:: text

   repair_timing -setup_margin 0.1 -hold_margin 0.1 -match_cell_footprint -verbose
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   ...
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

so that repair worked on wire load models, with its worst endpoint at
``u_core.u_fill/scan_in[2]`` (-0.460 ns), not on the extracted routes. The
chip of run base_layers (chip v5's route, which chip v10 of run early_lift
reuses) logs the same warning there; its paths into the segmenter happened
to meet, and chip v10 passed slack, electrical and clocks with the same
ECO. Timing repair on the routed chip with its extracted parasitics is
therefore missing from both the route stage and the final ECO.

Trial: setup repair in the final ECO (chip c1)
----------------------------------------------

The final ECO now repairs setup in the functional mode on its own slow
extraction, after a placement estimate so that the resizer has parasitics
for the nets it changes (``flow/mrc_chip/eco.tcl``, SETUP ON EXTRACTED
PARASITICS). Chip c1 is this run's routed chip (``6_1_fill.odb``, copied
into the working build folder) with the ECO run again on this run's
partition. The repair read -0.568 ns at its start. After the ECO, the
same extraction (capacitance times 1.12) reads worst setup +0.05 ns
(``u_core.u_fill/scan_in[2]``) and the failing path +0.239 ns. The own
checks on the flow's parasitics read core_clk skew 0.530 ns, shift skew
0.530 ns and flat utilization 0.526 (all pass). ``signoff run --only
slack,electrical,clocks`` on chip c1 (its flow GDS, without seal ring
and fill, 8 threads):

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
              u_core.u_input_banks.u_bank0_odd.u_macro/B_DOUT[0] 73.61 fF (at most 64) (and at typ, both modes)
   PASS  slack        36 of 36 items passed
   FAIL  clocks       11 of 13 items passed
         fail slew/func/typ_1p20V_25C: 184.66 ps (at most 150), u_core.u_host_in.pixel_count[3]$_DFFE_PN0P_/CLK

So slack passes with the repair. The SRAM output load and the clock slew
read the same figures as before the ECO's repair. The ECO's upsizing skips
any driver that is not a standard cell, so an SRAM output over its limit
gets no buffer; the clock pin's cause was not traced.

Not run
-------

* The rest of the chip's sign-off (its DRC was stopped after 18 minutes to
  free the cores), the own checks of the target, the views and the reports.
* A clean ``make signoff`` of a commit with this fixed.
