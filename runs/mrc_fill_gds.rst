mrc_fill to GDS: SRAM pin slews and a capacitance ECO
=====================================================

This run took the partition from the RTL that samples ``cfg_pass_count``
with the first pixel of each tile and keeps it per bank to a routed GDS, with
``make fill-final NUM_CORES=6`` from synthesis. The database signed off
before it (final database of 20:47, older RTL and scripts) failed on these
items:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.032519 ns (at least 0), u_bank1.write_q$_DFF_PN0_/Q
        to u_bank1.u_lo.u_macro/A_WEN; 2 of 5630 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst place8045/X 342.5 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 191.08 ps (at most 150), u_bank2.read_data[24]$_DFF_PN0_/CLK
   fail registers: 192 of 2579 registers' next states differ from the RTL

The last one only said that the netlist came from older RTL. The other three
come from routes across the bank stack that global routing estimated lighter
than extraction reads them. The flow now repairs hold, slew and capacitance
once more after detailed routing, on parasitics extracted at sign-off's slow
and fast scaling (``flow/mrc_fill/post_route.tcl``), and this run is the
first from synthesis with that repair.

Stages
------

Synthesis gave 20,520 cells. Stage times with six threads: placement 303 s,
clock tree 94 s, global route 294 s, detailed route with its repair 2,584 s.

===============================  ==========  ==========  ============  ==========
figure                           placed      clock tree  global route  final
===============================  ==========  ==========  ============  ==========
setup WNS, slow (ns)             +0.82       +0.64       +0.38         +0.064
hold WNS, fast (ns)              .           +0.10       -0.00         +0.093
overflow                         .           .           0             .
router violations                .           .           .             0
design area (um2)                642,046     664,013     677,719       679,846
===============================  ==========  ==========  ============  ==========

The placed figure has ideal clocks, the tree and global route figures have
estimated parasitics, and the final figures are sign-off's. The tree step
added 685 hold buffers, and the partition's latest register clock arrival is
1.70 ns after it against the budget of 1.8 ns (``mrc_fill_clock_tree``).

First route: SRAM pins over their slew limit
--------------------------------------------

Detailed routing ended clean after five iterations (862 s). The repair on
extracted parasitics started from this:

.. code-block:: text

   worst slack max 0.06
   worst slack min -0.03
   u_bank2.u_lo.u_macro/A_WEN              0.60    0.90   -0.30 (VIOLATED)
   u_bank2.u_lo.u_macro/A_DIN[35]          0.60    0.69   -0.09 (VIOLATED)
   u_bank2.read_data[22]$_DFF_PN0_/Q       0.30    0.41   -0.11 (VIOLATED)

It added 53 hold buffers and a clock buffer beside two bank 2 read registers,
and routed 411 nets again. Sign-off's timing group then passed hold (+0.091
ns), capacitance and clock slew, but five pins of bank 2's low SRAM were still
over their 0.595 ns slew limit, the worst ``A_WEN`` at 0.883 ns. Bank 2's
write registers sit in channel A at the corridor mouths, so its write enable
crosses the bank stack and then runs along the pin edge: from a
``sg13g2_buf_4`` at (855, 452) um to the pin at (452, 597) um, with 0.318 pF
of wire. ``repair_design`` counted these pins among its violations, but it
judged its own fixes on new nets without parasitics (EST-0027) and left them.

The post-route repair now puts a ``sg13g2_buf_2`` beside every input pin
above 85% of its slew limit on the extracted routes, ahead of the design
repair. On the second route it placed 25 of them. Seven sit at SRAM pins. The
other 18 went to inputs behind bank 2 read registers that were over their
capacitance limit at that moment, which the design repair that follows would
have mended anyway. They cost no timing that sign-off sees, but a design
repair ahead of the pick would save them.

Second route: drivers over their capacitance limit
--------------------------------------------------

Sign-off's timing group on the second route passed slew, with the worst SRAM
pin at 0.492 ns, but two drivers were just over their capacitance limit:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_bank2.read_data[26]$_DFF_PN0_/Q
        316.7 fF (at most 300), wire10787/X 306.5 fF (at most 300)

Both drive long routes from channel B across the stack. The three antenna
rounds at the end of the repair had added diodes after the last design
repair, and sign-off counts a diode as capacitance.

The last violations are fixed by an ECO on the routed database, which the
flow runs ahead of its final report (``flow/mrc_fill/eco.tcl`` as
``PRE_FINAL_REPORT_TCL``). It extracts the routed database, gives each driver
above 90% of its capacitance limit the next drive strength of its cell, locks
every other cell, and routes only the resized cells' nets again:

.. code-block:: text

   [INFO FLW-0973] u_bank2.read_data[26]$_DFF_PN0_/Q at 317 fF of 300: sg13g2_sdfrbpq_1 becomes sg13g2_sdfrbpq_2
   [INFO FLW-0973] wire10787/X at 306 fF of 300: sg13g2_buf_1 becomes sg13g2_buf_2
   [INFO FLW-0973] place7938/X at 288 fF of 300: sg13g2_buf_1 becomes sg13g2_buf_2
   [INFO FLW-0973] u_bank0.read_data[30]$_DFF_PN0_/Q at 276 fF of 300: sg13g2_sdfrbpq_1 becomes sg13g2_sdfrbpq_2
   [INFO FLW-0974] 4 cells resized, 16 nets routed again

The router needed four iterations and found no antenna violation afterwards.
The final step took 539 s with the ECO.

=====================================  =========  ==========  ==========  =========
sign-off timing group                  20:47      first       second      final,
                                       database   route       route       after ECO
=====================================  =========  ==========  ==========  =========
setup WNS, slow (ns)                   +0.118     +0.049      +0.064      +0.064
hold WNS, fast (ns)                    -0.033     +0.091      +0.093      +0.093
slew, pins over (slow)                 0          5           0           0
capacitance, pins over (slow)          7          0           2           0
clock pin slew, typical (ps)           191        109         104         104
=====================================  =========  ==========  ==========  =========

The 20:47 column has the older RTL, so only the last three columns compare
one design.

Sign-off
--------

The whole sign-off (``signoff run signoff/mrc_fill.toml --out
build/signoff/mrc_fill_run2``, with six cores) took 78 minutes, 78% of it in
DRC with the extra rules. Every check of the design passed, DRC and LVS
included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4669 s
   PASS  lvs          10 of 10 items passed, 610 s
   PASS  slack        36 of 36 items passed, 241 s
   PASS  electrical   19 of 19 items passed, 236 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for mrc_fill: run once with --record, and commit it
   figures: ... cell_area_um2=3.7691e+05 wire_length_um=1.552e+06 power_mw=49.855
            setup_slack_ns=0.064337 hold_slack_ns=0.093082 timed_endpoints=16353
   SIGNOFF FAIL mrc_fill (not signed off): 29 passed; failed: record

The one failure is the record check, which holds the run's figures to a row
of ``runs/signoff.csv`` that had not been written yet. No design check
failed. A second whole run on the same database with ``--record`` (``--out
build/signoff/mrc_fill``, 79 minutes) wrote the 13 figures to
``runs/signoff.csv`` and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4720 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrc_fill: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The database was built by three ``make fill-final`` calls (from synthesis,
then the route and final stages again after each change of their scripts),
not yet by one run from a clean checkout. Density was not checked, since the configuration does not ask for
fill. Three mutants survive, as before, within the bars of the mutants
check.

Worst paths
-----------

Worst setup and hold paths of every mode and corner, from sign-off's
reports of this run:

=====  ======  =====  ========  ======================================================
mode   corner  check  slack     path
=====  ======  =====  ========  ======================================================
func   slow    setup  +0.0643   ``u_bank2.read_data[74]`` to lane 1 ``pair3[7]``/D
func   slow    hold   +0.2022   ``load_pixel[3]`` to ``u_load.pixel[3]``/D
func   typ     setup  +2.1286   ``unload_ready`` to ``u_unload.unload_pixel[21]``/D
func   typ     hold   +0.1456   ``u_bank0.wdata_q[64]`` to ``u_bank0.u_hi`` A_DIN[14]
func   fast    setup  +2.8238   ``unload_ready`` to ``u_unload.read_pointer[3]``/D
func   fast    hold   +0.0931   ``u_lanes.u_window.right_column[182]`` to
                                ``u_bank2.wdata_q[27]``/SCD
shift  slow    setup  +20.1615  ``scan_en`` to the lanes' clock gate SCE
shift  slow    hold   +0.2022   ``load_pixel[3]`` to ``u_load.pixel[3]``/D
shift  typ     setup  +21.9438  ``scan_en`` to the lanes' clock gate SCE
shift  typ     hold   +0.1455   ``u_bank0.wdata_q[64]`` to ``u_bank0.u_hi`` A_DIN[14]
shift  fast    setup  +22.9894  ``scan_en`` to the lanes' clock gate SCE
shift  fast    hold   +0.0931   ``u_lanes.u_window.right_column[182]`` to
                                ``u_bank2.wdata_q[27]``/SCD
=====  ======  =====  ========  ======================================================

The only tight path is the slow setup path from bank 2's read registers in
channel B to the lanes' adder trees in channel A. Its first two stages take
2.4 ns, because a ``sg13g2_sdfrbpq_1`` drives 190 fF across the stack:

.. code-block:: text

   1.6739 ^ u_bank2.read_data[74]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   2.8181 ^ u_bank2.read_data[74]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)        fanout 3, 190.5 fF
   4.0336 v _17842_/Y (sg13g2_a221oi_1)
   9.0357 ^ u_lanes.g_lane[1].u_lane.g_channel[1].pair3[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   -0.2500    9.6490   clock uncertainty
   -0.5490    9.1000   library setup time
              0.0643   slack (MET)

The worst functional hold at fast is a shift path into a scan input, which
the timer checks in both modes. The worst hold at the typical corner ends on
an SRAM data pin, whose hold requirement is 0.61 ns there:

.. code-block:: text

   1.8314 ^ u_bank0.u_hi.u_macro/A_DIN[14] (RM_IHPSG13_1P_64x64_c2_bm_bist)
    0.0500    1.0736   clock uncertainty
    0.6122    1.6858   library hold time
              0.1456   slack (MET)

Other checks of the project
---------------------------

On the final database, ``make check-insertion-fill`` passed at 1.725 ns
against 1.8 ns with 0.469 ns of skew (1.775 ns with sign-off's slow
parasitics), and ``make check-hold-share`` on the partition alone gave 791
hold buffers, 12,917 um2 of 376,911 um2 of cells (3.43% against 8%). The
views were written with ``make fill-abstract``, one corner a session, and
the fast view's clock-to-output at ``stat_done`` is 0.84 ns against 1.87 ns
in the slow one. The pictures come from ``make fill-images``; the files now hold the
partition of run make_signoff_5, drawn by the same target.

.. image:: mrc_fill_layout.png

The congestion map is a fresh global route of the tree database, before the
port diodes. It is darkest in channel A under bank 0's pin edge, around the
middle corridor, while channel B stays light because its soft blockage keeps
logic out of it.

.. image:: mrc_fill_congestion.png

What was not run
----------------

* The database comes from three invocations of ``make fill-final``: one from
  synthesis, then the route and final steps again from their saved inputs
  after each script change. The three were not repeated as one clean run from
  synthesis. The stages before routing ran once with the scripts as they are
  now.
* ``make fill-place`` was not rerun, because its scripts did not change.
* The chip was not placed or timed with these views.
