Partition clock tree in the final ECO, segment entry and chip ECO (development run)
===================================================================================

Run partition_clock_eco follows run make_signoff_5 and works on its two misses.
It builds trial variants in the working build folder, not a ``make signoff``
from a clean checkout, so no release is claimed. Each figure names the variant
that gave it. The session had 8 threads for each flow run and 6 for each
sign-off run, on the machine of 15 cores and 47 GB.

Run make_signoff_5 (a clean ``make signoff`` of 1b23ea0) signed off both
levels, but two of the project's own checks failed:

- flat timing at slow in the functional mode, -0.156 ns: the scan path from
  the chip's lockup latch ``scan_lockup_2_segment`` into the partition's
  ``scan_in[2]``, and -0.016 ns from the partition's ``load_ready`` into the
  segmenter;
- the partition's own clock shares on sign-off's netlist and parasitics:
  nominal insertion 1.850 ns against 1.8 ns, nominal skew 0.302 ns against
  0.3 ns.

What was traced
---------------

Partition clock tree. On the flow's extraction of variant v5, the tree
stage's root trim on, only 16 registers stood above 1.62 ns: bank 2's
``read_data[25]`` to ``[40]`` on the leaves ``clkbuf_leaf_28`` and ``_29``, at
1.73 ns. Every other register was at 1.445 to 1.618 ns. Those two leaves hang
on ``clknet_5_11_0``, 0.33 pF, whose route runs about 300 um from
(434, 454) um to (592, 612) um around bank 0's SRAMs. About 0.25 ns of the
path is that wire. The tree stage had put ``clkbuf_fill_lift_11`` in front of
their subtree on the placement estimate. The registers capture the SRAM's read
data with +2.26 ns of setup slack.

Segment entry. The flat path (run make_signoff_5's sign-off files) runs as
follows:

- it starts at the lockup latch, which sits beside the chip's last flop of
  chain 2 at (1393, 1300) um, south of the partition;
- the route goes around the partition's east end to ``scan_in[2]`` on the
  north edge at (1201, 2076) um;
- inside the partition it goes through a hold cell (0.678 ns) and a buf_1
  into 121 fF (0.653 ns, 0.77 ns of slew), and the SCD setup is 0.526 ns.

The latch opens on the falling edge, so the path has half a period, and the
latch's clock came 1.03 ns after the capturing register's. The hold cell was
there because the partition's constraints took the port's earliest change at
0.1 ns, as for the other inputs.

``load_ready``. The same path read +0.070 ns in the chip's sign-off through
the partition's view and -0.016 ns flat. On the chip's side, a fanout buf_1
(``fanout5352``) drove 200 fF with 1.26 ns of slew (0.97 ns), then came seven
buf_1 and buf_2 repeaters. The chip ECO read the path at +0.144 ns on its own
extraction, over its 0.1 ns margin, so it left the path alone.

Changes
-------

- The partition's tree stage takes the first root delay buffer off every
  path (``FILL_ROOT_TRIM``, now on).
- The partition's final ECO (``flow/mrc_fill/clock_eco.tcl``, from
  ``eco.tcl``) works on its own extraction of the routed database:

  - while the latest register sits behind one of the tree stage's lift
    stages, the lift stage nearest to that register is taken out;
  - every subtree whose latest register is more than 0.15 ns ahead of the
    latest one is then lifted again;
  - hold and setup are repaired after that on the same extraction;
  - every added or changed cell is placed and routed again.

- ``scan_in[2]`` gets a budget of its own in the partition's constraints.
  Outside the partition it has 2.5 ns more than half a period, from the
  measured 2.31 ns of latch, route and clock offset. Fill v9 was built with
  the port's earliest change at half a period after the edge too, so no
  hold cell went on the path. Sign-off's constraint check rejects that: it
  requires every input's earliest change at 0.1 ns or less. A check of
  the constraints (``make fill-early``) after the trials failed on it:

  .. code-block:: text

     fail input_delay/func: scan_in[2]: [4.237, 6.737] ns as written at slow_1p08V_125C (min at most 0.1, max at least 4.237)

  The earliest change is therefore 0.1 ns again in both modes, and the
  hold repair may put delay on the path again. That delay now has to fit
  inside the setup that the late budget leaves. No variant was built with
  the constraints as they now stand.
- The chip's final ECO reads paths through the partition's pins to 0.4 ns
  of slack (the margin plus 0.3 ns). On those paths, a buf_1 or buf_2 that
  drives 150 fF or more becomes a buf_4, and a logic gate that does gets a
  buffer beside it.
- The chip's final ECO gives a synchronizer pair whose clock pin is slow a
  buf_16 of its own on their shared leaf. Its pad section reads the scan_en
  pad in the shift mode too (trial chip c7, below).

Variants
--------

========  ==========================================  ==============================================
variant   what                                        result
========  ==========================================  ==============================================
fill v7   v5's tree; the clock edits in the route     the detailed router crashed (signal 11 in
          stage, after detailed routing, on its       its pin access) when it drew the 1,376
          extraction                                  changed nets again in the same session
fill v8   v5's tree; the clock edits in the           three other lift stages out, 85 in; the
          global-route stage, on the global routes'   latest register at 1.82 ns on the flow's
          estimate                                    extraction, later than v5's 1.73 ns; given up
fill v11  v5's routes; the clock edits in the final   one lift stage out (``clkbuf_fill_lift_11``),
          ECO                                         52 in; see below
fill v9   v5's floorplan, placed again with the new   two lift stages out, 55 in; see below
          constraints, the clock edits in the final
          ECO
chip c6   make_signoff_5's routes; the ECO's pass     ``fanout5352`` becomes a buf_4
          over paths through the partition
chip c7   built from floorplan on fill v11's views    see below
chip c8   c7's routes; the ECO's synchronizer         see below
          buffers
chip c9   c7's design on fill v9's views              stopped: make routed it again, as for c10
chip c10  c7's design routed again on fill v9's       see below
          views; the ECO with the pad section's 65%
          threshold
chip c11  c10's routes; synchronizer pairs get a      see below
          copy of their leaf buffer
========  ==========================================  ==============================================

Two clean ``make signoff`` runs were started in this session and stopped in
their partition stage, once the trials above showed that their commits would
fail: one of 6bf8e2b (the route-stage edits of v7) and one of ac82d27 (the
global-route edits of v8).

Partition
---------

Partition figures, from ``signoff run`` of the groups slack, electrical and
clocks, and ``make check-insertion-fill`` on the netlist and slow parasitics
that sign-off wrote:

=====================  ==================  ==================  ==================
figure                 make_signoff_5      fill v11            fill v9
=====================  ==================  ==================  ==================
setup, slow            +0.069 ns           scan_in[2] -0.380   +0.061 ns
                                           ns (see below)
hold, fast             +0.099 ns           +0.087 ns           +0.068 ns
electrical, clocks     pass                pass                pass
nominal insertion      1.850 ns (1.8)      1.734 ns            1.746 ns
nominal skew           0.302 ns (0.3)      0.272 ns            0.220 ns
derated insertion      1.943 ns (1.89)     1.820 ns            1.833 ns
derated skew           0.472 ns (0.6)      0.432 ns            0.384 ns
=====================  ==================  ==================  ==================

Fill v11 keeps v5's netlist up to routing, which the old constraints built,
with the hold cell on ``scan_in[2]``. Sign-off reads the trial's
constraints, so it finds that one endpoint over the new late budget. Fill
v9 was placed with the trial's constraints (earliest change at half a
period). Its ``scan_in[2]`` drives ``input965`` (buf_1) and then a buf_4
(``place8459``), with no hold cell.

The final ECO's own figures, derated, on its extraction (FLW-0960 and
FLW-0966):

.. code-block:: text

   fill v11: 1 tree-stage lift stages out, sinks 1.450 to 1.747 ns, before 1.551 to 1.874 ns
             52 lift stages on the routes, sinks 1.595 to 1.747 ns, before 1.450 to 1.747 ns
   fill v9:  2 tree-stage lift stages out, sinks 1.444 to 1.779 ns, before 1.580 to 1.858 ns
             55 lift stages on the routes, sinks 1.630 to 1.779 ns, before 1.444 to 1.779 ns

Chip
----

Chip c6 ran the ECO's new pass over paths through the partition on run
make_signoff_5's routes and views:

.. code-block:: text

   [INFO FLW-0969] fanout5352 (sg13g2_buf_1) drives 190 fF on a path through the partition, so it becomes a buf_4
   [INFO FLW-0968] 5 drivers on paths through the partition within 0.40 ns sized up or buffered

On the flow's parasitics of both levels, the flat paths from ``load_ready``
gained 0.37 to 0.46 ns against run make_signoff_5's chip read the same way:
``entry_0[5]`` went from +0.89 ns to +1.35 ns, and the worst of them from
+0.51 ns to +0.88 ns.

Chip c7 was built from floorplan on fill v11's views. The partition tree
from its Liberty was 1.307 to 1.559 ns, against 1.378 to 1.656 ns for
run make_signoff_5's partition. Its sign-off groups ended as follows:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   16 of 19 items passed
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_pad_scan_en/p2c 1.431 ns (at most 1.2)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_pad_scan_en/p2c 526.8 fF (at most 511.9)
   FAIL  clocks       11 of 13 items passed
           fail slew/func/typ_1p20V_25C: 180.06 ps (at most 150), u_core.u_reset.u_close_sync.stage1$_DFF_PN0_/CLK; 2 of 2101 pins over

The ECO's own extraction read the scan_en pad's core pin at 1.016 ns and
371.7 fF in the shift mode, 73% of its limit. Its route runs about 900 um
across the partition. The ECO had moved the synchronizer's first stage onto
its second stage's leaf, whose second stage already read 154 ps at slow.

Chip c8 ran the ECO again on c7's routes. It gave each slow synchronizer
pair a buf_16 in front of it on the pair's leaf (two pairs). It did not
buffer the scan_en pad, since the pad section still took pins at 90% of
their capacitance limit; the threshold is now 65%.

Chip c10 was built from global routing on fill v9's views. Make took the
newer views as a reason to route again. It kept c8's ECO with the 65%
threshold. On its sign-off files and fill v9's:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   figures: period_ns=8.474 setup_slack_ns=0 hold_slack_ns=0.064944

   FLAT TIMING PASS func slow: worst setup 0.051 ns, worst hold 0.258 ns
   FLAT TIMING PASS func fast: worst setup 2.694 ns, worst hold 0.065 ns
   FLAT TIMING PASS shift slow: worst setup 0.000 ns, worst hold 0.258 ns
   FLAT TIMING PASS shift fast: worst setup 0.000 ns, worst hold 0.068 ns
   INSERTION PASS core_clk rise skew 0.542 ns, insertion 2.765 ns, io_clk rise skew 0.587 ns, insertion 3.421 ns,
                  io_clk fall skew 0.396 ns, insertion 2.964 ns, spi_sck rise skew 0.233 ns, insertion 1.625 ns
   INSERTION FAIL scan_clk rise over the limits: scan_clk rise skew 0.677 ns, insertion 2.901 ns,
                  scan_clk fall skew 0.396 ns, insertion 3.302 ns

The flat path from the lockup latch into ``scan_in[2]`` reads +1.301 ns at
slow (-0.156 ns in run make_signoff_5). The shift mode's pair is
``u_host_in.u_core_running_sync.stage1``, behind the new synchronizer buffer,
and ``u_packer.byte_queue[39]``. The buffer added a stage in front of the
pair and made it the latest sink. The ECO now gives such a pair a copy of its
leaf buffer instead, driven from the leaf buffer's input, so that the number
of stages stays the same (chip c11).

Chip c11 ran the ECO again on c10's routes with that change. Both
synchronizer pairs got a copy of their leaf buffer:

.. code-block:: text

   [INFO FLW-0957] u_core.u_handshake.crossing[0].u_released_sync.stage1$_DFF_PN0_/CLK: 257.2 ps of clock slew at slow, its synchronizer's 2 stages get clkbuf_sync_0, a copy of clkbuf_near_3 on clknet_4_15_0_io_clk_tap_west
   [INFO FLW-0957] u_core.u_host_in.u_core_running_sync.stage2$_DFF_PN0_/CLK: 158.5 ps of clock slew at slow, its synchronizer's 2 stages get clkbuf_sync_1, a copy of clkbuf_near_5 on clkbuf_io_lift_0_net

Its sign-off groups and the skew checks on its sign-off files and fill v9's:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   figures: period_ns=8.474 setup_slack_ns=0 hold_slack_ns=0.064944

   INSERTION PASS core_clk rise skew 0.542 ns, insertion 2.764 ns, io_clk rise skew 0.371 ns, insertion 3.200 ns,
                  io_clk fall skew 0.399 ns, insertion 2.963 ns, spi_sck rise skew 0.233 ns, insertion 1.634 ns
   INSERTION PASS scan_clk rise skew 0.563 ns, insertion 2.785 ns, scan_clk fall skew 0.399 ns, insertion 3.411 ns
   INSERTION PASS reported only: scan_clk rise skew 0.314 ns, insertion 1.265 ns, scan_clk fall skew 0.189 ns, insertion 1.471 ns

Flat timing of chip c11 and fill v9 on both levels' sign-off netlists and
parasitics (``make check-flat-timing``):

.. code-block:: text

   FLAT TIMING PASS func slow: worst setup 0.051 ns, worst hold 0.258 ns
   FLAT TIMING PASS func fast: worst setup 2.695 ns, worst hold 0.065 ns
   FLAT TIMING PASS shift slow: worst setup 0.000 ns, worst hold 0.258 ns
   FLAT TIMING PASS shift fast: worst setup 0.000 ns, worst hold 0.068 ns

Chip c11 and fill v9 therefore pass every figure that run make_signoff_5
failed, in the sign-off groups slack, electrical and clocks, and in the
project's own flat timing and skew checks. Their DRC, LVS, IR drop and the
other checks of a full sign-off were not run. Fill v9's constraints differ
from the committed ones in the earliest change of ``scan_in[2]`` (see
Changes), so the flat margin of +1.224 ns on that path may shrink by the
hold delay that a new build puts on it; a hold cell like run
make_signoff_5's (0.68 ns at slow) would leave about +0.5 ns.

Not run
-------

- ``make signoff`` from a clean checkout with these changes (about 3.8 hours).
- DRC, LVS, IR drop and power on the trial variants. The trials ran only the
  sign-off groups named above.
- A chip built through all its stages on fill v9. Chip c10 keeps c7's
  placement and clock tree, which were built against fill v11's views, and
  was routed again on fill v9's. The two partitions' pins are the same in
  their LEF.
