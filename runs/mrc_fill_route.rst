mrc_fill through global route
=============================

This run built the partition from the RTL of commit 17c0a41 with ``make
fill-grt`` (synthesis, floorplan, placement, clock tree and global route, six
threads) and then ran the floorplan check, the early sign-off, the views and
the pictures on its databases. The flow through placement took 273 s of step
time, the clock tree 68 s and global route 262 s. A rerun through placement
beside other jobs took 350 s and gave the same database checksum at every
step. The pictures in this folder now show the later run ``mrc_fill_gds``.

Floorplan and placement
-----------------------

The macro script placed bank 1 (MX) on the south edge, bank 0 (R0) and
bank 2 (MX) back to back under channel B, with corridors of 57.2 um, channel
A of 396.6 um and channel B of 98.3 um. The pin script put 79 ports on the
south edge between x = 850.4 and 899.8 um and the 6 test ports on the north
edge. Scan stitching after the first global placement gave two chains of
1,223 flops.

.. code-block:: text

   [INFO FLW-0904] corridors 57.2 um, channel A 396.6 um, channel B 98.3 um
   [INFO FLW-0923] stitched 2446 scan flops into chains of 1223 and 1223
   PASS density 0.407 (338513 of 832251 um2 of rows), utilization 0.536
   PASS 2 scan chains of 1223, 1223 flops
   FLOORPLAN CHECK PASSED

The placed setup slack at the slow corner is +0.55 ns with no negative
endpoint, against the target of -0.42 ns. Hold at the fast corner reads
-0.29 ns before any hold repair, on the SRAMs' ``A_DIN`` pins, whose hold
requirement is about 0.41 ns.

Clock tree and global route
---------------------------

The clock tree step, followed by the project's own repair on the re-read constraints,
inserted 619 hold buffers and left +0.40 ns of setup and +0.03 ns of hold
slack with placement parasitics. Global route had no overflow:

.. code-block:: text

   Metal2          167721         60526           36.09%             0 /  0 /  0
   Metal3          195725        101208           51.71%             0 /  0 /  0
   Metal4          168569         12921            7.67%             0 /  0 /  0
   Metal5          193054         52666           27.28%             0 /  0 /  0
   Total           725069        227321           31.35%             0 /  0 /  0

Repair at global route started from -0.544 ns on 29 endpoints, the worst on
bank 2's write data register, and ended at +0.014 ns.

The congestion map of this run (a fresh global route of ``3_place.odb``) was darkest in
channel B, in the three corridors and in channel A just below bank 0's pin
edge. Metal4 carries only 8% of its capacity.

============================  =========  ==========  ============
figure                        placed     clock tree  global route
============================  =========  ==========  ============
setup WNS, slow (ns)          +0.55      +0.40       +0.01
setup TNS (ns)                0          0           0
hold WNS, fast (ns)           -0.29      +0.03       see below
overflow                      .          .           0
design area (um2)             641,447    666,357     677,755
============================  =========  ==========  ============

Longest paths
-------------

* Placed and after global route: ``u_lanes.tag_window[11]`` to the first
  adder level of lane 1 (``g_lane[1]...pair1[7]``). That bit of the window's
  position select drives the line multiplexers of all four lanes, and the
  resizer builds its fanout as 15 ``sg13g2_buf_1`` in series (5.3 ns). This is
  in the RTL: a copy of the select bits of ``tag_window`` for each lane, in
  the same stage, would cut the fanout by four.
* Before repair at global route: a lane's reciprocal multiply and result
  select to ``u_bank2.wdata_q`` in channel B, across banks 0 and 2. The
  multiply and the route across the bank stack share one cycle. A register on
  ``fill_write_data`` beside the lanes would fix it, but it adds a cycle to the
  six-cycle fill loop unless another stage of the lane is merged.
* Reset recovery has 2.29 ns of slack when placed
  (``mrc_fill_reset_budget``).

Views
-----

``make fill-abstract`` wrote ``mrc_fill.lef`` and the slow, typ and fast
Liberty from ``5_1_grt.odb``, one corner a session, with no driver on the
clock port. The clock-to-output of ``unload_valid`` at the smallest load is
2.48, 1.62 and 1.14 ns. These views rest on placement parasitics and a
global-route database, so they are estimates until the partition is routed.

What failed or was not checked
------------------------------

* The stock report after global route still lists one slew miss
  (``u_bank2.u_lo.u_macro/A_DIN[5]``, 0.65 ns against 0.60), two capacitance
  misses on SRAM outputs (0.07 pF against 0.064) and two hold endpoints.
* In a separate session that routed ``5_1_grt.odb`` again from scratch,
  ``u_bank2.wdata_q[38]`` read -1.54 ns, with an ``sg13g2_o21ai_1`` driving
  0.24 pF across the bank stack. The lane to bank 2 path depends on the
  route it gets and needs a margin that it does not have yet.
* The clock tree put five ``sg13g2_buf_16`` in series at its root, ahead of
  the register tree, and the registers' latency is about 2.0 ns at the slow
  corner, over the 1.8 ns that the plan gives the partition.
* Hold buffers are 627 cells, 2.7% of the standard cell area.
* Detailed routing, parasitic extraction, IR drop and the full sign-off were
  not run. The early run on ``3_place.odb`` passed lock, exceptions,
  constrained and sdc and ended ``SIGNOFF PARTIAL mrc_fill``.
