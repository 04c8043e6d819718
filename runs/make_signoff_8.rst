Clean make signoff of 66543db: metal revision 2 on a rebuilt release 1.3
========================================================================

Run make_signoff_8 is one ``make signoff`` on a fresh clone of commit
66543db, with an empty ``build/``, started at 13:00 with the default
threads (8 for the flow, 6 for the partition's sign-off, 8 for the base
chip's, 7 for the revised chip's) on a machine of 15 cores and 47 GB. The
commit holds release 1.3's sources and scripts, and metal revision 2, which
mends ``host_in_ready`` after a tile start that cuts a tile one or two
pixels short (plan, Metal revision 2). While the partition's flow ran, a
trial sign-off of the revision (7 threads) and its XOR ran on the same
machine.

   MAKE SIGNOFF FAIL: 1 steps failed

The whole target took 73 minutes. Every step passed except the base-layer
digest: the rebuilt base is not release 1.3's.

Steps
-----

=================  =====  ============================================================
step               end    result
=================  =====  ============================================================
fill-final         13:31  partition GDS
chip-final         13:50  base chip GDS, beside the partition's sign-off
mrc_fill           13:47  SIGNOFF PASS, 28 checks
mrc_chip           14:04  SIGNOFF PASS, 29 checks
base-digest        14:05  **FAIL**, 9 base layers differ from release 1.3's digest
eco-layout         13:52  6 spares, 15 nets routed in 2 rounds
mrc_chip_rev2      14:09  SIGNOFF PASS, 30 checks (frozen, DRC and LVS among them)
eco-xor            14:11  PASS, Metal1 to Metal5, Via1 to Via4 and metal fill changed
own checks         14:13  all pass on both chips, the floorplan check among them
=================  =====  ============================================================

The digest's report:

.. code-block:: text

   differs  1/0      Activ.drawing      polygons 375523 -> 377067, texts 0 -> 0
   differs  1/22     Activ.filler       polygons 36585 -> 36647, texts 0 -> 0
   differs  5/0      GatPoly.drawing    polygons 824618 -> 826836, texts 0 -> 0
   differs  5/22     GatPoly.filler     polygons 36158 -> 36219, texts 0 -> 0
   differs  6/0      Cont.drawing       polygons 10634008 -> 10630476, texts 0 -> 0
   differs  99/31    Recog.diode        polygons 978 -> 972, texts 0 -> 0
   BASE DIGEST FAIL: 9 layers differ from eco/base_layers.digest: 1/0 1/22 5/0 5/22 6/0 14/0 31/0 63/0 99/31

Why the base differs
--------------------

The partition's sign-off reads setup +0.061 ns and cell area 391,350 um2,
where release 1.3 (run make_signoff_6) and run make_signoff_7 of the same
partition sources read +0.156 ns and 391,254 um2. Against run
make_signoff_7's partition, the placement, clock tree and global route
stages give the same instance positions and the same logs, and the
detailed route differs from its first step (track assignment: 14,678
vertical and 14,110 horizontal wires against 14,662 and 14,146); 144
instances differ after it and 498 in the final database. The partition's
views then differ (its slow Liberty in area, pin capacitance and arcs), and
the chip's timing-driven global placement follows them. Run again by hand
on the same 3_2_place_iop.odb, that stage gave this run's placement
exactly with this run's partition views, and the trial base's placement
with the trial base's views.

A base built this session on the partition of an earlier build (the same
sources, built at 10:16) passed ``make check-base-digest``. A second clean
``make signoff`` of 66543db, started at 14:14 with nothing else running,
repeated this run's partition route exactly (the same track assignment,
14,678 and 14,110 wires), so machine load was not the cause; it was
stopped at 15:01.

Cause. The partition's databases after the clock tree stage hold the same
instances, nets, positions and connections in the two builds, but the lift
buffers' instances and nets in another order, and the detailed router's
result follows that order: routed again by hand from either build's global
route database, it repeated that build's track assignment exactly. The
clock tree hook's root trim (``flow/mrc_fill/post_cts.tcl``) collected the
first delay buffers of the tree and removed them in ``lsort -unique``
order of their object handles, strings that hold memory addresses. The
order of removal, and with it the reuse of the freed database entries by
the lift buffers created next, therefore followed the process's memory
layout, which the checkout's path and the environment change. Two other
clones of the same commit gave release 1.3's order in one and a third order
in the other. Removed in the order of the tree walk, first occurrence kept,
which does not depend on addresses, the buffers gave release 1.3's order in
a trial of the stage; sorted by name they gave another. Commit 192d797
takes the walk order.

Metal revision 2 on this base
-----------------------------

The layout stage drew six spares from the two host_in clusters within
220 um of the host_in registers' centre (605.9, 785.7) um, with 494 um of
estimated new wire, and tapped ``io_close`` on its buffered copy
``net3644``, whose nearest load is 141 um from the ready flop:

==========================  ==========  =====  ============
spare                       cluster     type   function
==========================  ==========  =====  ============
spare_host_in_00_nand2_0    host_in_00  nand2  restart_n
spare_host_in_01_nand2_0    host_in_01  nand2  running_n
spare_host_in_01_nor2_1     host_in_01  nor2   restart
spare_host_in_01_inv_0      host_in_01  inv    close_n
spare_host_in_01_a21oi_0    host_in_01  a21oi  ready_next_n
spare_host_in_01_inv_1      host_in_01  inv    ready_next
==========================  ==========  =====  ============

Round 1 left one router violation, which the next round cleared with a
blockage beside a clock net; 15 nets were routed, none of them a clock net.
The revised chip's sign-off passes 30 checks: frozen (cells added,
removed, resized and moved 0; nets_rerouted 15), equivalence with the
patched RTL's synthesis, the patched bench, DRC in 808 s and LVS. The
revised chip's own checks:

.. code-block:: text

   FLAT TIMING PASS func slow: worst setup 0.051 ns, worst hold 0.258 ns
   FLAT TIMING PASS func fast: worst setup 2.695 ns, worst hold 0.065 ns
   FLAT TIMING PASS shift slow: worst setup 0.000 ns, worst hold 0.258 ns
   FLAT TIMING PASS shift fast: worst setup 0.000 ns, worst hold 0.068 ns
   UTILIZATION PASS flat utilization 0.525 (target 0.53 within 0.005), mrc_chip 0.693, mrc_fill 0.591, spare cells 0.003, decap 0.056, 0.585 with both
   HOLD SHARE PASS hold buffers 25163.9 um2 of 680966.1 um2, 3.70% (limit 8.0%)
   SPARES PASS 364 spare cells in 26 clusters, 1.62% of the standard-cell area, 6 used, the rest with inputs tied, outputs open
   DECAP PASS mrc_chip: 7657 cells, 232.9 pF, 88819 um2, 2.96% of the core, every one locked, on its row's sites, clear of other cells and on both supplies

The base chip's figures are this run's and not release 1.3's, since its
partition differs. The flat utilization, 0.525, sits on the check's lower
bound.

Patch timing was read on the trial base (the one that passed the digest),
at placement estimate: setup +6.582 ns and hold +1.171 ns at slow, setup
+8.281 ns and hold +0.452 ns at fast, on the ready flop's input; largest
fanout of a touched net 7, largest slew 0.670 ns at slow.

Trial runs before this one
--------------------------

- The first trial of the layout stage tapped ``u_core.io_close`` at its
  flop, about 900 um from host_in. The new inverter's gate then broke the
  antenna rule on the long Metal3 run (cumulative ratio 216.6 against 200)
  in every round, so the logic file now taps the buffered copy nearest to
  the ready flop.
- The first eco-final drew the device fill again on the revised chip. The
  base's fill keeps every top-level instance's outline out, vias among
  them, so four Activ and four GatPoly fill squares moved beside new vias
  and the XOR failed on 1/22 and 5/22. eco-final now copies both fill
  layers from the base GDS (commit 66543db); run make_signoff_8 is the
  first run with that change, and its XOR passes.
- The commit before, e8aeaa2, was cloned and started at 12:51 and stopped
  at 13:00 for that change, during its partition flow.
