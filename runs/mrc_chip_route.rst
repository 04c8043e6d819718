mrc_chip routing, GDS and sign-off
==================================

``make chip-final`` now takes the chip from the clock tree through global
and detailed routing to ``mrc_chip.gds``, the routed GDS with the kit's seal
ring and metal fill. Routing uses Metal2 to Metal5 with the tracks of
``flow/mrc_chip/make_tracks.tcl`` and the global-route adjustments of
``flow/mrc_chip/fastroute.tcl`` (0.65, 0.5, 0.15, 0.15), set again before
global routing because the database does not keep them.

Route stage
-----------

- Before global routing, ``flow/mrc_chip/route_setup.tcl`` puts an
  ``sg13g2_antennanp`` beside every partition input and beside every gate
  that a partition output drives (155 diodes), because the partition's
  abstract carries no antenna areas.
- After detailed routing, ``flow/mrc_chip/post_route.tcl`` extracts both RC
  corners in sessions of their own, sets the io_clk taps and the partition
  pin against the core tree again on the extracted parasitics, repairs hold
  in shift mode, then slew, capacitance, setup and hold in functional mode,
  and routes the touched nets again, with up to three rounds of antenna
  repair.
- Fill cells are ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only.
- ``flow/mrc_chip/pad_ring.tcl`` puts the port pins on Metal5 of the bond
  pads' metal stack.

First sign-off
--------------

The first routed database of the new RTL (partition views from
``fill_snapshot_2047``) went through sign-off without ``drc``::

    signoff run signoff/mrc_chip.toml -D fill_views=/var/cache/nederland-mrc/fill_snapshot_2047 -j 5 \
        --out build/flow/mrc_chip/signoff_full --only <every check but drc>
    SIGNOFF FAIL mrc_chip (not signed off): 21 passed; failed: crossings, routing, lvs, slack, clocks,
        electrical, sdc, levels, record; not applicable: frozen, rebuilt, faults; not run: drc

Its failures and what followed:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - check
     - sign-off's line
     - cause and fix
   * - routing
     - ``top_layer: 46 nets above Metal5: core_clk on TopMetal2 at 970.000 105.000 um``
     - The pad ring leaves each port pin on TopMetal2 of its bond pad. The pins now stand on Metal5 of the same stack.
   * - clocks
     - ``slew/func/typ_1p20V_25C: 353.06 ps (at most 150), u_core.u_host_in.tile_open$_DFFE_PN0P_/CLK; 22 of 2089 pins over``
     - A leaf buffer of the west io_clk tap stood at (1513, 1043) um, 600 um from its registers in the bank channel. Leaves over 150 um from their registers now get a buffer among them, and balancing buffers go in the middle of their registers.
   * - electrical
     - ``fanout/func/slow_1p08V_125C: clkbuf_0_u_core.u_segmenter.u_luma.first_clk/X 32 (at most 8)``
     - The tree builder left 32 loads on the root of a gated tree. Clock nets of over 8 loads are now split behind buffers.
   * - electrical
     - ``slew/func/slow_1p08V_125C: 13 pins over; worst _14585_/A 2.701 ns (at most 2.507)``
     - Gates in the bank channel drive across the upper SRAM row. The post-route repair keeps a fifth of the slew and capacitance limits.
   * - sdc
     - ``input_delay/shift: scan_en: no [[timing.port]] gives input_ns``
     - ``signoff/mrc_chip.toml`` now states the tester's 5 to 15 ns for ``scan_en`` in shift mode.
   * - slack
     - ``output_setup/func/slow_1p08V_125C: -0.76128 ns``, ``output_hold/func/fast_1p32V_m40C: -0.13312 ns``
     - The host_out window (pending row ``host_out_window``). The tree's latency on the launch groups adds to the miss.
   * - crossings
     - ``unlisted/func: 425 crossings with no [[crossing]] entry``, ``unlisted/shift: 31``
     - The configuration lists no crossing yet.
   * - lvs, levels
     - ``inside/mrc_fill: nothing shows that this macro is clean``
     - The partition views were the snapshot's, with no sign-off run of their own.
   * - record
     - ``runs/signoff.csv has no row for mrc_chip``
     - No run has been recorded.

Second sign-off
---------------

The fixes above went into a run from synthesis with the partition's views
from its own new routed run, which has passed its own sign-off. Sign-off
without ``drc`` then read::

    SIGNOFF FAIL mrc_chip (not signed off): 25 passed; failed: crossings, slack, clocks,
        electrical, record; not applicable: frozen, rebuilt, faults; not run: drc

=============  ================================================================================
check          sign-off's line
=============  ================================================================================
slack          ``output_setup/func/slow_1p08V_125C: -0.79368 ns``, ``output_hold/func/fast_1p32V_m40C: -0.13749 ns``
clocks         ``slew/func/typ_1p20V_25C: 286.46 ps (at most 150), u_core.u_handshake.crossing[0].u_released_sync.stage1$_DFF_PN0_/CLK; 1 of 2089 pins over``
electrical     ``slew/func/slow_1p08V_125C: 6 pins over; worst fanout4819/A 2.783 ns (at most 2.507)``
electrical     ``capacitance/shift/slow_1p08V_125C: 2 pins over; worst fanout4839/X 434.7 fF (at most 300)``
crossings      ``unlisted/func: 425 crossings``, ``unlisted/shift: 31 crossings with no [[crossing]] entry``
record         ``runs/signoff.csv has no row for mrc_chip``
=============  ================================================================================

Routing, antenna, lvs, levels, sdc, grid, ir (1.82% on VDD), power and the
function checks passed.

- The only slack misses are the host_out lines. The window now reads 0.913
  to 5.694 ns after the forwarded edge, against 1.05 to 4.9 ns.
- The remaining electrical misses sit on the buffer tree of ``scan_en``
  (``fanout*`` cells), which only shift mode sees switching. The post-route
  repair keeps its margins in functional mode alone, so that tree was not
  repaired after routing. It should be repaired in shift mode too.
- One clock pin has 286 ps of slew at typical.

Worst paths per mode and corner, from sign-off's reports (register paths;
the output misses above come on top):

=====  =======  =========================================================================  ==========
mode   corner   path                                                                       slack
=====  =======  =========================================================================  ==========
func   slow     setup, u_reset.u_core_sync.u_sync.stage2 to u_former.background_blue[4]    +1.437 ns
func   slow     hold, u_reset.datapath_clear to u_reset.u_core_sync.u_sync.stage1           +0.833 ns
func   fast     setup, u_reset.u_core_sync.u_sync.stage2 to u_former.background_green[7]   +5.653 ns
func   fast     hold, u_reset.datapath_clear to u_reset.u_core_sync.u_sync.stage1           +0.294 ns
shift  slow     setup, core_clk to host_out_tag[1] (20 ns bound)                            +8.010 ns
shift  slow     hold, u_analyzer.threshold_table[98] to threshold_table[99]                 +0.306 ns
shift  fast     setup, core_clk to host_out_tag[0] (20 ns bound)                            +14.846 ns
shift  fast     hold, u_host_in.write_data[8] to write_data[11]                             +0.096 ns
=====  =======  =========================================================================  ==========

Shift hold at fast is the 0.1 ns margin of the flow's repair.

DRC
---

``signoff run signoff/mrc_chip.toml -j 5 --only drc`` on ``mrc_chip.gds``
(seal ring, metal fill by ``filler.py -rd no_activ``). The main deck's front
end and wells found nothing. Its back end reported only ``Pad.fR`` markers,
which sign-off notes and does not count on IHP. The density and extra decks
reported:

===========  =======  ======================================================
rule         markers  where and why
===========  =======  ======================================================
AFil.g       1        global Activ density under 35%; Activ is not filled
AFil.g2      1        800 um window at the east band under 25%
GFil.g       1        global GatPoly density under 15%; GatPoly is not filled
M2Fil.h      3        800 um windows over the partition under 25%
M3Fil.h      2        as M2Fil.h
M4Fil.h      2        as M2Fil.h
M5Fil.h      1        as M2Fil.h
M2.d         451      minimum Metal2 area, inside the partition's outline
M3.d         33       as M2.d
M4.d         60       as M2.d
M5.d         8        as M2.d
===========  =======  ======================================================

The metal windows that miss all overlap the partition, whose GDS carries no
fill of its own. Two of the six extra decks had not ended after two hours,
so this table is not the whole of ``drc``.

Open
----

- The host_out window misses by 0.794 ns at slow and 0.137 ns at fast.
- ``scan_en``'s buffer tree is not repaired in shift mode after routing.
- Activ and GatPoly are not filled, and the partition has no metal fill.
- No [[crossing]] is listed, and no sign-off run of the chip is recorded.
