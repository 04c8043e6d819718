Clean make signoff of 1b23ea0 (not a release)
=============================================

Run make_signoff_5 is one ``make signoff`` on a fresh clone of commit
1b23ea0, with an empty ``build/`` (a new folder, with no process of an
earlier run alive), started at 08:39 with the default threads (8 for the
flow, 6 for the partition's sign-off, 12 for the chip's) on a machine of
15 cores and 47 GB. Against run make_signoff_4 (a clone of 6255e1a) the
commit carries the chip's final ECO with setup repair on its own
extraction (fd06531), with the buffers at SRAM outputs and on long wires
and the far clock pin's move (1b23ea0), and the clean step that removes
both sign-off folders. The trial chips behind the last two are in
``runs/chip_eco_trials.rst``.

Both levels end in **SIGNOFF PASS** (mrc_fill 28 checks, mrc_chip 29, DRC
and LVS clean at each), on the kit's Liberty 0.1.4 at every corner, with
spares and decap in and the east supply pads interleaved. Two of the
project's own checks fail, so the target ends in ``MAKE SIGNOFF FAIL`` and
the run is not release 1.3:

- flat timing of both levels at slow in the functional mode: worst setup
  -0.156 ns;
- the partition's own clock shares on sign-off's netlist and parasitics:
  nominal insertion 1.850 ns against 1.8 ns, nominal skew 0.302 ns against
  0.3 ns, derated insertion 1.943 ns against 1.89 ns.

Steps
-----

=================  =====  =======  ============================================================
step               from   minutes  result
=================  =====  =======  ============================================================
fill-final         08:39  102      partition GDS; ``6_final.def`` byte for byte the one of run
                                   make_signoff_4
fill-abstract      10:21  1        LEF and Liberty, one corner a session
chip-final         10:22  72       chip GDS with seal ring and fill; the final ECO logged the
                                   same lines as trial chip c4
mrc_fill           10:22  58       SIGNOFF PASS, beside chip-final (DRC 3,466 s)
mrc_chip           11:34  50       SIGNOFF PASS (DRC 3,019 s, LVS 1,252 s)
own checks         12:24  5        seven pass, flat timing and insertion fail
=================  =====  =======  ============================================================

The whole target took 230 minutes. The partition's
layout pictures were drawn from this run's partition (``make
fill-images``) while the chip's sign-off ran, and the chip's picture after
it (``make chip-picture``). These three files (``mrc_chip_layout.png``,
``mrc_fill_layout.png``, ``mrc_fill_congestion.png``) now stand in
``runs/`` in place of the earlier runs' pictures that older records name.

The summary that the target prints:

.. code-block:: text

   mrc_fill       pass  SIGNOFF PASS mrc_fill: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   mrc_chip       pass  SIGNOFF PASS mrc_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   scan-flush     pass  SCAN FLUSH PASS: 36608 bits compared over 13745 cycles
   xprop          pass  XPROP PASS: 336 samples of 11 control output bits from 1203 to 2203 ns, none unknown
   fill-loop      pass  FILL LOOP PASS: 6 stages, limit 6
   flat-timing    FAIL  FLAT TIMING PASS shift fast: worst setup 0.000 ns, worst hold 0.096 ns
   utilization    pass  UTILIZATION PASS flat utilization 0.526 (target 0.53 within 0.005), mrc_chip 0.695, mrc_fill 0.588, spare cell
   insertion      FAIL  INSERTION PASS reported only: scan_clk rise skew 0.330 ns, insertion 1.320 ns, scan_clk fall skew 0.123 ns, in
   hold-share     pass  HOLD SHARE PASS hold buffers 25098.6 um2 of 683863.7 um2, 3.67% (limit 8.0%)
   spares         pass  SPARES PASS 364 spare cells in 26 clusters, 1.58% of the standard-cell area, inputs tied, outputs open
   decap          pass  DECAP PASS mrc_chip: 7228 cells, 219.6 pF, 83735 um2, 2.79% of the core, every one locked, on its row's sites,
   MAKE SIGNOFF FAIL: 2 steps failed, logs in build/signoff_make

A failed step's summary line shows the last line of its log that names a
verdict; the failing lines are below.

Sign-off
--------

.. code-block:: text

   mrc_fill figures: bench_pass_overhead_cycles=8 synth_cells=20515 die_area_um2=1.1925e+06 core_area_um2=1.1653e+06
     cell_area_um2=3.874e+05 wire_length_um=1.6101e+06 power_mw=51.727 period_ns=8.474
     setup_slack_ns=0.068617 hold_slack_ns=0.099012 timed_endpoints=16355 exceptions=3 excepted_endpoints=0
   mrc_chip figures: bench_stall_cycles=0 bench_fill_cycles=2160 synth_cells=11481 die_area_um2=6.027e+06
     core_area_um2=3.0016e+06 cell_area_um2=2.9646e+05 wire_length_um=7.9729e+05 power_mw=105.84 period_ns=8.474
     setup_slack_ns=0 hold_slack_ns=0.065258 timed_endpoints=13111 exceptions=32 excepted_endpoints=474
     max_delays_ns=28.474

Worst slack by mode and corner (ns), from each run's report. The chip's
shift-mode setup figure is the scan lockup latch, which borrows time; its
functional figure is now a register path.

=========  ======  =========  ========  =========  ========  =========  ========
level      mode    slow                 typical              fast
---------  ------  -------------------  -------------------  -------------------
..                 setup      hold      setup      hold      setup      hold
=========  ======  =========  ========  =========  ========  =========  ========
mrc_fill   func    +0.069     +0.257    +2.089     +0.164    +2.791     +0.099
mrc_fill   shift   +17.742    +0.257    +18.548    +0.164    +18.998    +0.099
mrc_chip   func    +0.049     +0.297    +1.491     +0.183    +2.369     +0.065
mrc_chip   shift   0.000      +0.269    0.000      +0.183    0.000      +0.096
=========  ======  =========  ========  =========  ========  =========  ========

Other figures of the chip's report: IR drop 1.85%, power 105.8 mW on the
workload at typical (SRAMs 53.6 mW of it), 29,747 logic cells over both
levels.

Own checks
----------

=======================  ====================================================  ======
check                    figure                                                result
=======================  ====================================================  ======
utilization              0.526 flat (mrc_chip 0.695, mrc_fill 0.588); spare    pass
                         cells 0.003 and decap 0.055 beside it, 0.584 with
                         both
hold buffers             25,099 of 683,864 um2, 3.67%                          pass
spares                   chip: 364 cells in 26 clusters, 1.58% of the          pass
                         standard-cell area
decap                    chip: 7,228 cells, 219.6 pF, 2.79% of the core        pass
scan flush               36,608 bits over 13,745 cycles                        pass
four-state reset         11 control outputs, none unknown                      pass
fill loop                6 stages, limit 6                                     pass
core_clk skew            0.554 ns (0.619 ns without pessimism removal),        pass
                         insertion 2.873 ns
io_clk                   rise skew 0.402 ns, insertion 3.358 ns; fall skew     pass
                         0.278 ns, insertion 3.064 ns
spi_sck                  skew 0.228 ns, insertion 1.735 ns                     pass
shift mode, slow         rising skew 0.554 ns, insertion 2.873 ns; falling     pass
                         skew 0.278 ns, insertion 3.402 ns
shift mode, fast         rising skew 0.330 ns, falling 0.123 ns (reported)     pass
mrc_fill alone           nominal insertion 1.850 ns (limit 1.8), nominal       FAIL
                         skew 0.302 ns (limit 0.3), derated insertion
                         1.943 ns (limit 1.89), derated skew 0.472 ns
flat timing, func slow   setup -0.156 ns, hold +0.279 ns                       FAIL
flat timing, func fast   setup +2.317 ns, hold +0.065 ns                       pass
flat timing, shift       hold +0.269 ns slow, +0.096 ns fast                   pass
=======================  ====================================================  ======

The failures
------------

**Flat timing at slow, functional mode.** Two endpoints across the
partition's boundary miss when both levels are timed flat, while the chip's
sign-off, which times the partition through its Liberty views, passes them:

.. code-block:: text

   group           setup_ns   hold_ns  worst endpoint
   core_clk          -0.156     0.279  u_core.u_fill/u_bank2.read_data[0]$_DFF_PN0_/SCD
   in      -0.156  scan_lockup_2_segment/Q -> u_core.u_fill/u_bank2.read_data[0]$_DFF_PN0_/SCD
   out     -0.016  u_core.u_fill/u_load.load_ready$_DFFE_PN0P_/Q -> u_core.u_segmenter.u_reader.entry_0[5]$_DFFE_PN0P_/D

- The first is the scan path from the chip's lockup latch into the
  partition's ``scan_in[2]``, timed in the functional mode with the scan
  enable held low. The chip's final ECO read this endpoint as its worst,
  at -0.42 ns on its own extraction, and could not repair it (trial chips
  c2 to c4); sign-off reads the partition's input through its Liberty view
  and passes it. The flat path, read after the run with the flat check's
  own script and sign-off's files (slow, ``report_checks -to`` the SCD
  pin): the latch ``scan_lockup_2_segment`` (sg13g2_dllrq_1) opens on the
  falling edge, so the path has half a period; its Q takes 0.680 ns, then
  ``wire5356`` and ``wire5240`` (buf_16, 0.307 and 0.292 ns), the
  partition's hold cell ``hold11146`` (dlygate4sd3_1, 0.678 ns) and its
  input buffer ``input965`` (buf_1 into 121 fF, 0.653 ns and 0.77 ns of
  slew, which raises the SCD setup time to 0.526 ns). ``wire5356`` is the
  buffer that the ECO's setup repair added and that legalization moved
  264 um (FLW-0149). The shift mode, whose scan clock is slower, meets the
  same path.
- The second is the partition's ``load_ready`` into the segmenter, the
  path of run make_signoff_4: sign-off's view-based timing reads it met
  (worst functional setup +0.049 ns at slow), the flat session 0.016 ns
  short, so the view's clock-to-output at ``load_ready`` is more hopeful
  than the flat netlist by at least 0.065 ns.

**The partition's own clock shares.** On sign-off's netlist and
parasitics the partition's latest register, ``u_bank2.read_data[32]``,
reads 1.850 ns from the partition's clock pin at nominal delays, against
the plan's 1.8 ns share, and its earliest 1.548 ns, 0.302 ns apart
against 0.3 ns. Run clock_lift read 1.795 ns and 0.279 ns for the same
partition (fill v4, equal to this run's) on the flow's parasitics; the
check on sign-off's files had not been run on this partition before. The
chip-level figures, which take the partition's tree inside the core_clk
domain, pass (0.554 ns against 0.6 ns, 2.873 ns against 3.5 ns).

Not run
-------

``make views``, ``make clock-report`` and ``make timing-report`` on this
run, since it is not a release; SSN analysis with a package model; dynamic
drop.
