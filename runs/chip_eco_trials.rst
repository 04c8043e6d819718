Chip ECO trials on run make_signoff_4's routes
==============================================

Run chip_eco_trials runs the chip's final stage again, on the routed
database (``6_1_fill.odb``) that run make_signoff_4 built from a clone of
6255e1a, with the partition views of that run (the same figures as fill v4
of run clock_lift). Each trial chip is a flow variant whose earlier stages
are copies of that run's, so only the ECO in the final stage differs
(``flow/mrc_chip/eco.tcl``), 8 threads. Sign-off ran the groups named
below on each, 6 to 8 threads, into its own folder.

Run make_signoff_4's chip failed three sign-off items: setup at slow
(-0.589 ns, the partition's ``load_ready`` into the segmenter), the SRAM
output ``u_input_banks.u_bank0_odd`` B_DOUT[0] at 73.6 fF against its
64 fF, and the clock pin of ``u_host_in.pixel_count[3]`` at 184.7 ps of
slew at typical against 150 ps.

Trials
------

======  =======  ==========================================================  ==============================================
chip    commit   ECO change                                                  sign-off groups run
======  =======  ==========================================================  ==============================================
c1      fd06531  setup repaired on the ECO's own extraction                  slack pass (36 items); electrical fails on the
                                                                             SRAM output (73.6 fF); clocks fail on the clock
                                                                             pin (184.7 ps at typ)
c2      (work)   c1, and a buf_4 at each SRAM output at 90% of its limit     electrical pass, clocks pass; slack fails by
                 or more, and far clock pins moved to a nearer leaf          0.003 ns at slow on the same load_ready path
c3      (work)   c2, and logic gates on long wires in setup paths buffered   stopped: the section switched the mode, which
                                                                             cleared the parasitics, and found no gate
c4      1b23ea0  c3 without the mode switch                                  slack, electrical and clocks pass
======  =======  ==========================================================  ==============================================

What the ECO logged in chip c4:

.. code-block:: text

   [INFO FLW-0974] u_core.u_host_in.pixel_count[3]$_DFFE_PN0P_/CLK: 192.5 ps of clock slew at slow, from clkbuf_near_18_net to clkbuf_near_19_net, whose driver is 33 um away
   [INFO FLW-0972] _13993_ (sg13g2_a21oi_2) drives 270 fF on a setup path under the margin, so a buffer is to drive its net
   [INFO FLW-0972] _13985_ (sg13g2_a21oi_2) drives 247 fF on a setup path under the margin, so a buffer is to drive its net
   [INFO FLW-0972] _14044_ (sg13g2_a21oi_2) drives 239 fF on a setup path under the margin, so a buffer is to drive its net
   [INFO FLW-0972] _14073_ (sg13g2_a21oi_2) drives 224 fF on a setup path under the margin, so a buffer is to drive its net
   [INFO FLW-0972] _14052_ (sg13g2_a21oi_2) drives 221 fF on a setup path under the margin, so a buffer is to drive its net
   [INFO FLW-0976] u_core.u_input_banks.u_bank0_odd.u_macro/B_DOUT[0]: buf_4 at (1107.8, 741.7) drives u_core.u_input_banks.bank0_odd_data\[0\]
   [INFO FLW-0976] u_core.u_input_banks.u_bank0_odd.u_macro/B_DOUT[1]: buf_4 at (1125.5, 741.7) drives u_core.u_input_banks.bank0_odd_data\[1\]

Causes
------

- **SRAM output load.** The ECO's upsizing takes drivers whose cell has a
  stronger drive in its family, and an SRAM pin has none; the resizer
  neither sizes nor buffers it. The ECO now puts a buf_4 8 um off the
  macro's pin edge for each macro output at 90% of its limit or more.
- **Clock slew.** The tree stage's long-leaf rule put ``clkbuf_near_18``
  (buf_16) in the middle of spread registers: ``pixel_count[3]`` about
  620 um away on one side, synchronizer stages about 500 um away on the
  other. On sign-off's parasitics of chip c1 the pin read 184.7 ps at
  typical and 233.3 ps at slow; the next worst clock pin read 83.6 ps at
  typical (134.0 ps at slow). The ECO now moves each register clock pin
  whose slew at slow is over 150 ps to the nearest leaf of the same tree
  whose driver stands within 150 um and drives fewer than 8 loads;
  synchronizer stages stay on their leaf.
- **Setup.** With the setup repair of c1, sign-off read +0.012 ns; c2's
  other edits took the same path to -0.003 ns. The path runs through
  ``_13993_`` (sg13g2_a21oi_2, the largest a21oi), 1.31 ns into 270 fF to
  one o21ai_1 pin. The ECO's repair of that run left it; its worst
  endpoint on the ECO's own timing was the partition's ``scan_in[2]``
  (-0.42 ns), which sign-off reads as met. The ECO now gives each logic
  gate that drives 150 fF or more on a functional setup path within the
  route stage's setup margin a buf_4 beside it.

Figures
-------

Sign-off of chip c4, groups slack, electrical and clocks only (6 threads,
70 s):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 39 s
   PASS  slack        36 of 36 items passed, 39 s
   PASS  clocks       13 of 13 items passed, 69 s
   figures: period_ns=8.474 setup_slack_ns=0 hold_slack_ns=0.065258

Worst slack of chip c4 from that run's report, in ns (the shift mode's
setup figure is the scan lockup latch, which borrows time):

=======  ==========  =========  ==========  =========  ==========  =========
mode     slow setup  slow hold  typ setup   typ hold   fast setup  fast hold
=======  ==========  =========  ==========  =========  ==========  =========
func     +0.049      +0.297     +1.491      +0.183     +2.369      +0.065
shift    0.000       +0.269     0.000       +0.183     0.000       +0.096
=======  ==========  =========  ==========  =========  ==========  =========

The project's skew checks on chip c4, on the flow's parasitics of both
levels (``make check-insertion-chip`` and ``make check-insertion-shift``
with the variant's results, 2 threads):

.. code-block:: text

   INSERTION PASS core_clk rise skew 0.530 ns, insertion 2.806 ns, io_clk rise skew 0.375 ns, insertion 3.286 ns, io_clk fall skew 0.283 ns, insertion 3.019 ns, spi_sck rise skew 0.230 ns, insertion 1.691 ns
   INSERTION PASS scan_clk rise skew 0.530 ns, insertion 2.806 ns, scan_clk fall skew 0.283 ns, insertion 3.353 ns
   INSERTION PASS reported only: scan_clk rise skew 0.344 ns, insertion 1.355 ns, scan_clk fall skew 0.119 ns, insertion 1.500 ns

Chip c2 went through ``make chip-final`` (seal ring and fill) and sign-off's
layout groups (structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
exceptions, levels, goals, size, design), 6 threads, to see that the ECO's
edits leave the layout clean. Chip c4 differs from it by the five buffers
of FLW-0972 and their routes.

- structure, crossings, placement, macros, grid, routing, antenna, power,
  ir, corners, parasitics, sdc, constrained, exceptions, levels, goals,
  size and design passed.
- DRC and LVS did not finish, and the run was stopped after 2 h 45 min to
  free the cores for the release run. The partition's sign-off folder in
  the working build held another partition build than the views this chip
  merged, so the partition was not taken as signed off and DRC ran through
  it flat: the back-end deck marked 6,144 ``metal1_pin_Offgrid`` and 2,577
  ``M2.b`` items, all inside the partition's outline at the pins and rows
  of its SRAMs' bit cells, which the partition's own sign-off leaves as the
  kit's black boxes. No marker of the deck sets that finished (front, back,
  wells, density and five of the six extra sets) lay outside the
  partition's outline. One extra set had not ended.

Not run
-------

- DRC, LVS and the RTL and bench groups on chip c4; DRC and LVS of chip c2
  did not finish (above).
- Any trial on another routing of the chip: the clean ``make signoff`` of
  1b23ea0 builds the same routed database, since no earlier stage changed.
