Clock lifting by subtree, measured ECO stages (development run)
===============================================================

Run clock_lift follows run base_layers. It changes how both levels balance
their clock trees and what the final ECOs do, and builds both levels again
in the working build folder, variant by variant. It is a development run,
not a ``make signoff`` from a clean checkout, so no release is claimed.
Figures below name the variant that gave them. Where a figure rests on the
partition's abstract or on the flow's own parasitics, that is said.

Changes
-------

* ``chip_lift_tree`` (flow/mrc_chip/clock_balance.tcl) walks the tree from
  its root and puts each lift stage in front of the highest tree net whose
  whole subtree is early by more than the tolerance. Registers that hang on
  a tree net beside its branches are lifted on their own, as a leaf is. Both
  tree stages use it in place of leaf-by-leaf lifting.
* The chip ECO times the host_out window for six choices of stages in
  front of the forwarded clock line's pad driver. Each choice is timed on
  the extracted routes, one corner a session, and the best is kept.
* The chip ECO balances the scan legs again on the extracted routes, with
  the same procedure as the tree stage. It then repairs shift hold after its
  leaf lifts, and swaps its upsized drivers after that repair.
* The partition ECO has two additions:

  * It removes decap within 10 um of a resized cell in that cell's row, and
    stops if a resized cell still moves more than 50 um.
  * The driver of each pin over its slew limit is sized up, or gets a
    buf_4 beside it where its cell has no stronger drive.

Two further partition changes are in the scripts but were not built to the
end in this run; see Variants v5 and v6.

Tree stage, before and after
----------------------------

The chip's tree stage on the same placement (log lines FLW-0129):

==========  ===================  ======================  ======================
tree        registers before     leaf lifting            subtree lifting
                                 (run base_layers)       (this run)
==========  ===================  ======================  ======================
core_clk    1.902 to 2.568 ns    2.509 to 2.636 ns,      2.518 to 2.633 ns,
                                 1,210 stages            94 stages
io_clk      3.393 to 3.627 ns    38 stages               15 stages
spi_sck     1.696 to 1.896 ns    30 stages               10 stages
==========  ===================  ======================  ======================

The partition's tree stage took 36 stages for the same spread (1.698 to
1.804 ns at the estimate), against 347 in run base_layers. The balance
buffers of the chip's tree stage fell from 1,314 to 155. The resulting
partition (variant v4) has the following flat figures on the flow's
parasitics (``make check-insertion-fill``):

.. code-block:: text

   core_clk rise: skew 0.445 ns (limit 0.600) ... insertion 1.885 ns (limit 1.890)  PASS
   core_clk rise nominal: skew 0.279 ns (limit 0.300) ... (1.795 ns) to ... (1.516 ns)  PASS
   core_clk rise nominal: insertion 1.795 ns (limit 1.800) at u_bank2.read_data[32]$_DFF_PN0_/CLK  PASS

Run base_layers read 0.318 ns and 1.811 ns there.

Variants
--------

=======  ==============================================================  ==============================
variant  what changed                                                    result
=======  ==============================================================  ==============================
fill v3  subtree lifting; non-leaf clock nets on Metal4 and Metal5       sign-off setup -0.103 ns at
         (``set_routing_layers -clock``) with a matching clock wire      slow; given up
         estimate at the tree stage
fill v4  subtree lifting, platform clock layers                          see below
fill v5  v4 and the first root delay buffer taken off every path         built; own insertion check
                                                                         could not read it
fill v6  v5 and a second lift on the extracted routes at the route      stopped in detailed routing
         stage                                                           for lack of time
chip v3  all chip changes, on the partition of run base_layers           trial, see below
chip v5  all chip changes, on fill v4                                    see below
=======  ==============================================================  ==============================

Fill v3. The detailed router left most of the long non-leaf clock nets on
Metal2 and Metal3. For example, ``clknet_5_26_0_core_clk_regs`` has about
680 um of Metal3 and 190 um of Metal2 against 440 um of Metal5 and 20 um of
Metal4. The tree stage had estimated them at the two upper layers' RC, so
bank 2's channel-B leaves came out later than balanced. The result in
sign-off:

.. code-block:: text

   FAIL  slack  setup/func/slow_1p08V_125C: -0.10319 ns, u_bank2.read_data[74]$_DFF_PN0_/Q to
                u_lanes.g_lane[1].u_lane.g_channel[0].pair3[8]$_DFF_PN0_/D

On that path, the launch leaf buffer ``clkbuf_leaf_52_core_clk_regs`` comes
0.431 ns after its driver, which sits across the bank stack. The clock layer
setting and its estimate were taken out again. Fill v3 used its own
sign-off configuration and only one sign-off run was made on it.

Fill v6 was to build the route stage's second lift. It was stopped in
detailed routing to free the cores. The lift itself was run once, as a test,
on v5's routed database with the route stage's extracted parasitics (a
``make run`` session). It took 72 stages and moved the sinks from 1.552 to
1.871 ns at slow to 1.791 to 1.890 ns. Worst hold was then +0.06 ns before
the hold repair that follows it in the route stage. It has not been built to
a GDS.

Fill v5. ``make check-insertion-fill`` on the flow's netlist fails on it:
"the core_clk rise tree net driven by delaybuf_10_core_clk/X has no
parasitics". The flow's ``6_final.v`` leaves the antenna diodes out, and the
extracted net of that clock node names one of them. The check therefore
cannot read a flow netlist whose clock nets carry diodes; sign-off's own
netlist was not tried on v5. This is listed in signoff/pending.

Partition (fill v4)
-------------------

The first sign-off of v4 stopped in its DRC. Its other checks passed, except
electrical:

.. code-block:: text

   FAIL  electrical  slew/func/slow_1p08V_125C: 2 pins over; worst slew_buffer11231/A 2.745 ns (at most 2.507),
                     _34730_/Y 2.742 ns (at most 2.507)

The route stage's repair had placed ``slew_buffer11231`` 531 um from the
``sg13g2_a22oi_1`` that drives it, in a full row. The kit has no
``a22oi_2``, so the ECO now puts a buf_4 beside such a driver (FLW-0978). The
ECO also removed 12 decap cells (0.34 pF) beside the resized cells, and
resized 11 cells, among them the capture flops ``u_bank0.read_data[84]`` and
``u_bank2.read_data[83]``, which no longer move.

Chip
----

Chip v3 was a trial on the partition of run base_layers. Its first ECO
rerouted 14,998 nets instead of about 400. The leg balance wrote its own
figures into the variable that held the ECO's record of cell places, so
every cell counted as moved. The variable was renamed. The ECO then
rerouted 494 nets, and on that chip:

* the host_out window at sign-off's corners (own timing on the flow's
  parasitics) is 1.119 to 4.831 ns against 1.05 to 4.9 ns. Both corners
  pass;
* core_clk skew is 0.642 ns, io_clk 0.401 ns and spi_sck 0.236 ns, and the
  shift mode rising edges 0.666 ns (0.829 ns in run base_layers). In both,
  the latest sink is the partition's ``u_bank2.read_data[40]`` (2.836 ns
  late).

Chip v5, on fill v4: the ECO's host_out choices read as follows
(FLW-0990):

=====================  =================  ================
clock line stages      slow setup margin  fast hold margin
=====================  =================  ================
none                   -0.048 ns          +0.105 ns
buf_4 (chosen)         +0.090 ns          +0.039 ns
buf_2                  +0.088 ns          +0.038 ns
buf_1                  +0.128 ns          +0.017 ns
buf_2, buf_2           +0.176 ns          -0.004 ns
buf_1, buf_1           +0.209 ns          -0.023 ns
=====================  =================  ================

The ECO lifted 260 core leaves by 280 stages against the partition's latest
register (2.836 ns late, bound 2.525 ns). It added one stage to the io scan
leg and two to the SPI one, which gave io 2.405 to 2.734 ns and SPI 2.532 to
2.707 ns in the shift mode, and it rerouted 654 nets.

The own checks on chip v5 and fill v4 (flow parasitics, ``make
check-utilization``, ``check-insertion-chip``, ``check-insertion-shift`` and
the host_out window script):

.. code-block:: text

   change after the forwarded edge: 1.115 to 2.207 ns, window 1.05 to 4.90 ns   HOST_OUT PASS fast
   change after the forwarded edge: 2.726 to 4.851 ns, window 1.05 to 4.90 ns   HOST_OUT PASS slow
   UTILIZATION PASS flat utilization 0.525 (target 0.53 within 0.005), mrc_chip 0.694, mrc_fill 0.588,
                    spare cells 0.003, decap 0.061, 0.589 with both
   core_clk rise: skew 0.677 ns (limit 0.600) from u_core.u_fill/u_bank2.read_data[32]$_DFF_PN0_/CLK
                  to u_core.u_segmenter.u_reader.entry_3[34]$_DFFE_PN0P_/CLK ... insertion 2.820 ns  FAIL
   io_clk rise: skew 0.371 ns, io_clk fall: skew 0.317 ns, spi_sck rise: skew 0.241 ns           PASS
   scan_clk rise: skew 0.677 ns (limit 0.600), same pair as core_clk, insertion 2.820 ns          FAIL
   scan_clk fall: skew 0.317 ns                                                                   PASS

The flat utilization is 0.525, at the bottom edge of the check's window,
against 0.546 in run base_layers: the chip's and the partition's own cells
fell by about 54,000 and 14,000 um2, nearly all of it clock lift stages.
The shift mode's rising edges now have the same worst pair as core_clk. The
scan legs put the I/O and SPI trees inside the core window, so what is left
is the core tree's own spread against the partition's latest register. The
ECO's leaf lift leaves a segmenter register about 0.2 ns early against its
bound. Its stage count is computed from the delay of the driver, and that
register was not brought up to the bound; the cause was not traced in this
run.

Sign-off of fill v4
-------------------

After that ECO, ``signoff run`` of fill v4 (a copy of the configuration
pointed at variant v4, with ``--record``) ends in:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 3595 s
   SIGNOFF PASS mrc_fill: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.069 ns and hold slack +0.099 ns. Cell area is 387,400
um2, against 401,290 um2 in run base_layers, and power 51.7 mW. Its figures
are in runs/signoff.csv. This is the partition on Liberty 0.1.4 with spares
and decap in. It is a development run from the working build folder.

Not run
-------

* Chip sign-off on v5. Its DRC takes over an hour, and the partition's
  sign-off of the GDS that the chip merges ended only at the close of the
  session.
* ``make signoff`` from a clean checkout, the views and the reports.
