mrc_chip ECO, fill and first whole sign-off
===========================================

Run ``chip_eco``: the routed chip of run ``chip_route_views``, with an ECO
stage on the routed database (``flow/mrc_chip/eco.tcl``, the final stage's
``PRE_FINAL_REPORT_TCL``), new GDS fill steps in ``make chip-final``, and the
first two ``signoff run signoff/mrc_chip.toml --record`` runs with every
check, ``drc`` included.

What the last routed run left
-----------------------------

Sign-off without ``drc`` on ``chip_route_views`` failed crossings, clocks,
electrical and record besides the host_out window, as its record shows.
A ``--only drc`` run on its GDS had not ended after 2.4 hours; of its decks
that had ended, these reported:

==============  ==============================================================================
deck            markers
==============  ==============================================================================
density         ``AFil.g`` 30.0% (35% minimum), ``AFil.g2`` 23.7% in the window (1770, 400)
                to (2570, 1200), ``GFil.g`` 10.6% (15%), ``M2Fil.h`` three windows down to
                17.1% (25%), ``M3Fil.h`` and ``M4Fil.h`` two each, ``M5Fil.h`` one, all in
                the windows from y = 1200 to 2000 um across the partition's lower edge
extra rules     ``M2.d`` 451, ``M3.d`` 33, ``M4.d`` 60, ``M5.d`` 8, all inside the partition's
                outline
main            ``Pad.fR`` only, which sign-off notes and does not count
==============  ==============================================================================

The minimum-area markers
------------------------

The markers are pieces of 0.2 by 0.29 to 0.675 um of Metal2 (and the like on
Metal3 to Metal5), for example at (2023.10, 1906.70) um. In the chip's own
GDS the same place holds the partition's route end together with its
``VIA_Via1_YY`` and ``VIA_Via2_YX`` cells, whose metal joins it into a shape
well over 0.144 um2. The flat layout that sign-off checks
(``drc/checked.gds``) holds, inside the partition's outline, only pieces of
the partition top cell's metal around the chip's shapes, and none of the via
cells' metal: sign-off checks the partition as a black box, on the strength
of its own DRC on the same GDS. Sign-off does not count markers inside that
black box: the first whole run below read 142, 45, 3 and 2 of them on Metal2
to Metal5 there, and 33 of ``M2.b`` at the kit SRAMs' bit cells inside it,
and listed none among its failures. A ``tool:`` row and a stand-in area check had
been written for them before that run; both were removed once the run showed
that sign-off leaves them out.

ECO on the routed database
--------------------------

``flow/mrc_chip/eco.tcl`` extracts the routed database at both RC corners in
sessions of their own, then:

- moves each synchronizer's first stage onto its second stage's clock leaf
  where the two differ and the leaf has room under the fanout limit of 8: six
  moved, four left where the leaf was full. One of the six,
  ``u_handshake.crossing[0].u_released_sync.stage1``, stood 830 um from its
  leaf buffer with 286 ps of clock slew at typical;
- in shift mode, on the extracted parasitics, gives each driver at 90% or
  more of its capacitance limit, and each driver of a pin over its slew
  limit, the smallest drive of its family whose limit is twice its load:
  ``fanout4839`` and ``fanout4840`` (``buf_1`` to ``buf_4``, 435 and 317 fF of
  300, the scan_en tree across the partition from the north pad) and two scan
  flops (``sdfrbpq_1`` to ``sdfrbpq_2``, 296 and 281 fF of 300);
- repairs slew and capacitance in both modes on the placement estimate (one
  buffer, in shift mode), and puts a ``buf_8`` on the core's edge in front of
  the ``test_mode`` pad, whose core pin drove 1.3 mm of wire with 1.27 ns of
  slew against its 1.2 ns;
- legalizes the new and changed cells with every other cell locked, routes
  the 25 touched nets again (0 violations, 0 antenna violations) and fills
  the rows with ``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1`` (75,513, 3,398,
  4,498 and 4,644 cells, in place of 313,368 ``fill_2`` and 4,642 ``fill_1``).

Three attempts failed before this one and are kept in the script's comments:
the resizer took wire load models on extracted parasitics alone (EST-0027)
and left the scan_en buffer at 318 fF; it crashed on cells swapped ahead of
it (ORD-2018 after ``swapMaster``, signal 11 after ``replace_cell``), so the
drivers are now swapped after its last repair; and the placement estimate
put the test_mode pad's pin at 1.18 ns, so the pads are read on the
extracted parasitics.

Sign-off's timing checks on the new database (``--only timing,crossings``):
crossings, clocks and electrical pass; slack misses only the host_out lines
(-0.795 ns setup at slow, -0.137 ns hold at fast), as before.

GDS fill
--------

``make chip-final`` now runs, after the seal ring and the kit's metal fill
(``no_activ``):

- ``flow/mrc_chip/metal_fill.py``: in each 800 um window (step 400 um, the
  last flush with the die) where Metal2 to Metal5 with fill stay under 27%,
  1 um squares at the kit's minimum fill spacing of 0.42 um, the grid fitted
  to each free polygon and the leftovers filled again, 2 um clear of the
  kit's SRAMs; squares that end up closer than 0.42 um to another are dropped
  in pairs. On this run: 162,782, 199,779, 219,741 and 186,321 squares on
  Metal2 to Metal5, with 92, 230, 732 and 262 dropped.
- ``flow/mrc_chip/device_fill.py``: the kit's own Activ and GatPoly fill
  macro, run on a scratch layout that holds the seal ring's EdgeSeal and
  device shapes and every cell's outline grown by 1.5 um as no-fill, so that
  no device layer lies over a cell; 30,125 squares each, 348,245 um2 of Activ
  and 210,875 um2 of GatPoly.

Densities measured on this run's GDS by merging each layer with its fill
(the way the kit's density rules count it): Activ 36.5% of the die, GatPoly
15.9%, Metal2 27.7% in the thinnest window, (1200, 1200) to (2000, 2000). The
kit's density deck, run by hand on intermediate GDS files, had read: with the
device fill but fill_2 rows, ``AFil.g`` and ``AFil.g2`` met and ``GFil.g``
13.8%; with the first version of the metal fill (fixed grid, one pass),
Metal3 to Metal5 met and Metal2 24.2% in that window.

Whole sign-off
--------------

First whole run, ``signoff run signoff/mrc_chip.toml --record`` on the ECO's
database and the first version of both fill scripts (47 minutes, DRC 46)::

    SIGNOFF FAIL mrc_chip (not signed off): 28 passed; failed: drc; open: slack;
        not applicable: frozen, rebuilt, faults, record

=============  ================================================================================
item           sign-off's line, and the fix that followed
=============  ================================================================================
drc            ``rule/AFil.c1: 247 of 'Min. Activ:filler space to Activ is 0.42 um' at
               (1292.50, 2533.50)``, ``rule/GFil.d: 7``: fill squares along the seal ring,
               whose own Activ reaches inside its EdgeSeal; the scratch layout now holds the
               seal ring's device shapes
drc            ``rule/M2Fil.b: 64``, ``M3Fil.b: 142``, ``M4Fil.b: 441``, ``M5Fil.b: 177 of
               'Min. MetalN:filler space = 0.42'``: squares of the denser fill from free
               polygons that meet at a corner, and from a later pass beside an earlier one;
               squares closer than 0.42 um are now dropped in pairs
slack          the host_out window, -0.795 ns at slow and -0.137 ns at fast (listed)
=============  ================================================================================

Density (every window and the global figures), latch-up, the main deck and
the other extra rules passed. The run took 47 minutes; the ``--only drc`` run
on the GDS of ``chip_route_views`` had not ended in 2.4 hours, on 313,368
``fill_2`` cells.

Second whole run, with the fill fixes, on the same database (51 minutes,
DRC 41)::

    signoff run signoff/mrc_chip.toml --record -j 12
    SIGNOFF OPEN mrc_chip (not signed off): 29 passed; open: slack;
        not applicable: frozen, rebuilt, faults, record

- drc passes its three items, the kit's density rules with them: every
  window and the global Activ, GatPoly and metal figures. The 997 ``Pad.fR``
  markers where the kit's bond pads meet their I/O cells are noted and not
  counted, as are the markers inside the partition's black box.
- slack is open on the host_out lines only: ``output_setup/func/slow_1p08V_125C:
  -0.79466 ns``, ``u_core.u_host_out.data_line[0].u_line.u_rise_flop/Q to
  host_out_data[0]; 11 of 18 endpoints miss``, and
  ``output_hold/func/fast_1p32V_m40C: -0.13733 ns``, ``host_in_clk to
  host_out_data[5]; 11 of 13 endpoints miss`` (pending, DR-8).
- Crossings 15 of 15, clocks 13 of 13, electrical 19 of 19, LVS 23 of 23,
  routing, antenna, grid, IR (1.82% on VDD, 0.84% on VSS), equivalence,
  gate-level simulation, coverage and mutants pass.
- The figures are in runs/signoff.csv (``--record``): cell area 310,166 um2,
  power 108.6 mW, setup slack -0.795 ns, hold slack -0.137 ns.

Worst register paths per mode and corner, from sign-off's ``setup.rpt`` and
``hold.rpt`` of the first whole run, on the database that both runs read (the
host_out output misses come on top):

=====  =======  ==========================================================================  ==========
mode   corner   path                                                                        slack
=====  =======  ==========================================================================  ==========
func   slow     setup, u_reset.u_core_sync.u_sync.stage2 to u_former.background_blue[4]     +1.435 ns
func   slow     hold, u_reset.datapath_clear to u_reset.u_core_sync.u_sync.stage1            +0.825 ns
func   fast     setup, u_reset.u_core_sync.u_sync.stage2 to u_former.background_green[7]    +5.650 ns
func   fast     hold, u_reset.datapath_clear to u_reset.u_core_sync.u_sync.stage1            +0.292 ns
shift  slow     setup, core_clk to host_out_tag[1] (20 ns bound)                             +8.018 ns
shift  slow     hold, u_host_in.write_data[8] to write_data[11]                              +0.308 ns
shift  fast     setup, core_clk to host_out_tag[0] (20 ns bound)                             +14.849 ns
shift  fast     hold, u_handshake.written[0] to crossing[0].u_written_sync.stage1            +0.087 ns
=====  =======  ==========================================================================  ==========

Own checks on this run's databases
----------------------------------

================================  ==========================================================================
check                             result
================================  ==========================================================================
make check-insertion              FAIL: core_clk 2.864 ns, skew 0.895 ns (segmenter registers at 1.969 ns,
                                  the partition's latest register behind its pin at 2.864 ns); io_clk 2.932
                                  ns, rising-edge skew 0.446 ns, falling-edge skew 0.658 ns; spi_sck 1.975
                                  ns, skew 0.393 ns; the partition alone 1.725 ns, skew 0.469 ns (PASS)
make check-hold-share             PASS: 3.11% (mrc_fill 3.43%, mrc_chip 2.73%)
make check-utilization            FAIL: 0.466 flat (mrc_chip 0.626, mrc_fill 0.568) against 0.53
make check-scan-flush             PASS: 39,424 bits over 14,801 cycles, chains of 1,232, 1,232, 1,043, 1,043
make check-flat-timing            FAIL only on the host_out window: func slow -0.795 ns (host_out_data[0]),
                                  func fast hold -0.137 ns (host_out_data[5]), as sign-off reads them;
                                  core_clk +0.081 ns inside the partition; shift PASS at both corners
================================  ==========================================================================

Flat timing first read -0.143 ns on ``u_lanes.g_lane[1].u_lane.g_channel[1].pair3[7]``
inside the partition (from ``u_bank2.read_data[74]``), where the partition's
own sign-off reads +0.064 ns. The same path in the partition alone, timed by
hand with the partition's netlist, parasitics and sign-off constraints, read
-0.170 ns, so the hierarchy was not the cause: the script read the standard
cell Liberty of the kit's ``libs.ref`` (revision 0.1.4), while the flow and
sign-off read the flow platform's copy (revision 0.1.3), which is faster on
this path. ``scripts/flat_timing.tcl`` now reads the views that sign-off
lists in its timing runs (standard cells and the 64x64 SRAM from the
platform, pads and the 512x32 SRAM from the kit), and then reads +0.081 ns
there and the host_out figures exactly as sign-off does. Every figure of
this project's timing rests on revision 0.1.3; on 0.1.4 this path would miss
by about 0.2 ns.
The same path on the flow platform's views, timed by hand in the partition
alone, reads +0.064 ns, as sign-off does. On revision 0.1.4 the partition's
register-to-register paths miss setup at slow on 2 endpoints (worst -0.170
ns) and meet hold at both corners (+0.171 ns at slow, +0.063 ns at fast,
against +0.213 and +0.093 ns on 0.1.3); at fast setup meets (+5.082 ns).

The chip's core_clk skew is not a matter of the partition branch alone. Per
sink, at slow with derate (``make check-insertion`` arrivals), the chip's
own core tree runs from 1.969 ns early (``u_analyzer.threshold_table``) to
2.683 ns late (``u_reader.entry_1[29]`` and its neighbours), 0.714 ns by
itself, so no delay stage in front of the partition or of the chip's tree
can bring the domain under 0.6 ns; the chip's tree itself needs balancing.
Nor can the chip alone: the partition's registers span 2.259 ns (its pin at
1.003 ns early, plus its earliest register at 1.256 ns) to 2.864 ns (1.139
plus 1.725 ns late), 0.605 ns with derate, so its own tree (0.469 ns within
its 0.6 ns) would need to be tighter too.
