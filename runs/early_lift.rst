Core leaves lifted by measured early latency (development run)
==============================================================

Run early_lift follows run clock_lift. It changes the chip's final ECO, the
scan leg balance that the chip's tree stage shares with it, and the host_out
clock line stage procedure, and rebuilds the chip's ECO and final stage on the routed database of chip v5
(run clock_lift), on the partition of fill v4, in the working build folder.
It is a development run, not a ``make signoff`` from a clean checkout. All
skew figures below are ``make check-insertion-chip`` and ``make
check-insertion-shift`` on the flow's netlists and parasitics of both
levels (not sign-off's), at the slow corner with 5% derate.

Cause of the 0.677 ns
---------------------

On chip v5 the skew pair was the partition's ``u_bank2.read_data[32]``
(2.820 ns late) against the segmenter's ``u_reader.entry_3[34]`` (2.078 ns
early). Its leaf, ``clknet_leaf_137_pad_core_clk_regs``, had its earliest
register at 2.315 ns late in the ECO, 0.21 ns under the bound of 2.525 ns.
The ECO counted stages at the leaf driver's own delay (0.213 ns for its
buf_16), so it put one stage in. The flat check's clock path shows why that
was short: the leaf driver keeps the long wire to the registers, and the new
stage among them adds only its own delay on short wires (0.102 ns):

.. code-block:: text

     1    0.017    0.039    0.275   10.448 ^ clkbuf_leaf_137_pad_core_clk_regs/X (sg13g2_buf_16)
     8    0.042    0.037    0.102   10.550 ^ clkbuf_core_eco_175/X (sg13g2_buf_16)
                   0.037    0.002   10.552 ^ u_core.u_segmenter.u_reader.entry_3[34]$_DFFE_PN0P_/CLK

Two further errors were found on the way, each in a variant below:

* The ECO converted a late latency L to an early one as L x 0.95 / 1.05.
  Early slews are smaller too, so the early latency is lower than that: on
  chip v7 ``u_luma.stage_pixels[20]`` was at 2.497 ns late and 2.166 ns
  early in the flat session, 0.07 ns under the scaled figure.
* The shift window took the partition's own tree from its Liberty view
  without the late derate, and so read the partition's latest register at
  2.754 ns in the shift mode against 2.836 ns in the functional mode.

Changes
-------

* The ECO's core leaf lift reads each top register's early latency and the
  pad's share (late less early at ``u_pad_core_clk/p2c``, 0.065 ns)
  directly. Each round it takes the placement estimate of every net, adds
  each leaf's estimated rise since the first round to its extracted
  figure, and gives one more stage to a leaf still under the bound, up to
  four (FLW-0993, FLW-0994).
* The section stands before the design rule repairs. After it, the first
  variant's shift hold repair stopped on EST-0104 (inconsistent parasitics
  state): the ``global_connect`` after the last placement estimate left the
  resizer's record of changed nets open. The design rule section starts
  from a fresh estimate.
* Each scan leg takes the number of buf_2 stages that makes the skew over
  its tree and the shift window least, a change being kept when it gains
  more than 5 ps. The window takes the partition's Liberty tree with the
  derates, and its earliest and latest figures are early and late
  latencies.
* The partition's two trials of run clock_lift (the root delay trim and
  the second lift on the routes) are off by default (``FILL_ROOT_TRIM``,
  ``FILL_ROUTE_LIFT``), because neither was built through sign-off and the
  variant without them (fill v4) passes sign-off and the partition's own
  clock shares.

Variants
--------

All start from chip v5's routed database (``6_1_fill.odb``) and rerun only
the ECO and final stage, on fill v4.

========  ==========================================================  =============  =============
variant   ECO                                                         core_clk skew  shift skew
========  ==========================================================  =============  =============
chip v5   run clock_lift: stages at the driver's delay, late figures  0.677 ns FAIL  0.677 ns FAIL
chip v6   stages by estimated rise, late figures scaled to early      0.587 ns       0.658 ns FAIL
chip v7   v6, scan legs by least union skew, derated window           0.588 ns       0.588 ns
chip v8   v7, early latencies read directly                           0.539 ns       0.555 ns
chip v9   v8, host_out stage joined to its supplies                   stopped        stopped
chip v10  v9, decap cleared beside the ECO's new cells                0.535 ns       0.566 ns
========  ==========================================================  =============  =============

Chip v9 was stopped once v8's sign-off (below) showed the hold miss, whose fix went into v10.

Chip v6's shift pair was the partition's latest register against the I/O
tree's earliest, ``u_host_in.u_core_running_sync.stage2`` (2.097 ns early),
with the window's latest read 0.08 ns low. Chip v7's pair in both modes was
the segmenter's ``u_luma.stage_pixels[20]`` at 2.166 ns early, whose leaf
the ECO had put at 2.53 ns late.

Chip v8's ECO (log lines FLW):

.. code-block:: text

   [INFO FLW-0994] core tree: partition latest 2.836 ns late, pad share 0.065 ns, bound 2.251 ns early;
                   293 leaves lifted by 405 stages, earliest after them 2.251 ns, 0 still under the bound
   [INFO FLW-0991] host_out clock line stages {sg13g2_buf_4}, worse margin 0.039 ns
   [INFO FLW-0997] shift mode: core tree and partition 2.247 to 2.836 ns
   [INFO FLW-0998] shift mode: io tree 2.187 to 2.833 ns, before 2.026 to 2.652 ns, 2 stages added, 0 taken out
   [INFO FLW-0998] shift mode: spi tree 2.304 to 2.800 ns, before 2.049 to 2.513 ns, 3 stages added, 0 taken out
   [INFO FLW-0984] 821 nets routed again after the ECO

Of the 293 leaves, 206 took one stage, 65 two, 19 three and 3 four. The
flow's final report reads worst setup +0.17 ns over both corners.

The own checks on chip v8 and fill v4:

.. code-block:: text

   core_clk rise: skew 0.539 ns (limit 0.600) from u_core.u_segmenter.u_reader.entry_3[4]$_DFFE_PN0P_/CLK
                  to u_core.u_fill/u_bank1.read_data[51]$_DFF_PN0_/CLK ... insertion 2.835 ns (limit 3.500)  PASS
   INSERTION PASS core_clk rise skew 0.539 ns, insertion 2.835 ns, io_clk rise skew 0.387 ns, insertion 3.324 ns,
                  io_clk fall skew 0.305 ns, insertion 3.053 ns, spi_sck rise skew 0.240 ns, insertion 1.709 ns
   scan_clk rise: skew 0.555 ns (limit 0.600) from u_core.u_segmenter.u_reader.entry_3[4]$_DFFE_PN0P_/CLK
                  to u_core.u_host_in.u_core_running_sync.stage2$_DFF_PN0_/CLK ... insertion 2.835 ns  PASS
   INSERTION PASS scan_clk rise skew 0.555 ns, insertion 2.835 ns, scan_clk fall skew 0.305 ns, insertion 3.401 ns
   UTILIZATION PASS flat utilization 0.527 (target 0.53 within 0.005), mrc_chip 0.696, mrc_fill 0.588,
                    spare cells 0.003, decap 0.061, 0.591 with both

The latest core_clk register is now a lifted top register (2.835 ns),
level with the partition's latest. The shift mode's worst pair is that
register against the I/O tree's earliest: the I/O tree spans 2.187 ns early
to 2.833 ns late on its own, so it cannot sit wholly inside the window, and
the leg balance leaves it at the least union. Shift skew has 0.045 ns of
margin on the flow's parasitics.

Sign-off of chip v8, and v10
----------------------------

``signoff run`` of chip v8 (a copy of the configuration pointed at chip v8
and fill v4, all checks but DRC and the RTL and bench groups, four threads)
failed three items:

.. code-block:: text

   FAIL  grid   fail pins: 2 supply pins are on no net of their kind (global_connect ties cells that were
                added late): host_out_clk_stage_0/VDD, host_out_clk_stage_0/VSS
   ERROR ir     error run: the current of host_out_clk_stage_0 cannot be counted, since their supply pins
                are on no supply net
   FAIL  slack  fail hold/func/fast_1p32V_m40C: -0.001007 ns (at least 0),
                u_core.u_segmenter.u_reader.entry_2[6]$_DFFE_PN0P_/Q to
                u_core.u_segmenter.u_reader.entry_3[7]$_DFFE_PN0P_/SCD; 1 of 4393 endpoints miss
                (and the same path in the shift mode)

* The host_out clock line stage is kept untouched once it is placed, and
  ``global_connect`` leaves kept cells alone, so its supply pins stayed
  open. The stage procedure now joins them before it keeps the cells, and
  stops (FLW-0148) if one is still open.
* The hold path's capture leaf had four ECO stages. The legalizer found no
  room near their registers, since decap fills the left half of each row
  gap, and put the fourth stage 260 um away: its net came to 144 fF and its
  register's clock 0.05 ns later on that wire alone. The ECO's shift hold
  repair, which has no parasitics for the new nets, had read the path at
  +0.1 ns or more. The ECO now removes decap in the row of each new or
  resized cell and the rows beside it, within 15 um, before it legalizes
  them (FLW-0980), and logs the largest move (FLW-0970), naming each one
  over 50 um (FLW-0149).

Chip v10 is chip v8 with both fixes, again from chip v5's routed database.
Its ECO removed 1,668 decap cells (48.66 pF) beside 466 new or resized
cells. The largest move of a clock stage was 92.8 um, and 44 cells moved
over 50 um, two of them design rule buffers (``wire5389``, 253.9 um, and
``wire5394``, 233.4 um). The same sign-off subset then passed every item it
ran (19 checks; DRC, the RTL and bench groups, goals and the lock not run):

.. code-block:: text

   PASS  grid         11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   SIGNOFF PARTIAL mrc_chip_v10 (not signed off): 19 passed; not applicable: frozen; not run: lock,
                   design, bench, coverage, mutants, gatesim, size, equiv, rtl, drc, rebuilt, goals,
                   faults, record

Its figures: functional setup +0.040 ns at slow, hold +0.063 ns at fast
(functional) and +0.087 ns (shift), IR drop 1.86%, power 106.4 mW. The skew
check on sign-off's netlists and slow parasitics of chip v10 and fill v4:

.. code-block:: text

   INSERTION PASS core_clk rise skew 0.564 ns, insertion 2.879 ns, io_clk rise skew 0.424 ns,
                  insertion 3.396 ns, io_clk fall skew 0.303 ns, insertion 3.092 ns,
                  spi_sck rise skew 0.239 ns, insertion 1.755 ns
   INSERTION PASS scan_clk rise skew 0.582 ns, insertion 2.879 ns, scan_clk fall skew 0.303 ns,
                  insertion 3.430 ns

On the flow's parasitics the same chip read 0.535 ns and 0.566 ns, and flat
utilization 0.527 with decap at 0.054 of the core. The other own checks on
chip v10 with fill v4 (sign-off's netlists and parasitics where they read
them):

.. code-block:: text

   FLAT TIMING PASS func slow: worst setup 0.040 ns, worst hold 0.279 ns
   FLAT TIMING PASS func fast: worst setup 2.444 ns, worst hold 0.063 ns
   FLAT TIMING PASS shift slow: worst setup 0.000 ns, worst hold 0.210 ns
   FLAT TIMING PASS shift fast: worst setup 0.000 ns, worst hold 0.087 ns
   HOLD SHARE PASS hold buffers 25359.9 um2 of 686164.3 um2, 3.70% (limit 8.0%)
   SPARES PASS 364 spare cells in 26 clusters, 1.57% of the standard-cell area, inputs tied, outputs open
   DECAP PASS mrc_chip: 7069 cells, 216.0 pF, 82303 um2, 2.74% of the core, every one locked, ...

The scan flush and the RTL checks were not run on it.

Weaknesses
----------

* Shift skew has 0.018 ns of margin on sign-off's parasitics (chip v10).
* The ECO removed 48.66 pF of the chip's decap to make room for its cells;
  216.0 pF remain (``make check-decap`` on chip v10), against the 2.7 nF
  that the plan derives from the workload's current.

* The stage count rests on the placement estimate's rise for a stage,
  added to the extracted figure; the new nets are routed only after it.
  The bound keeps 0.08 ns of the limit for this and for the partition's
  view.
* The scan legs are still measured with no parasitics on the new short
  nets (no refresh on the extracted routes).
* The I/O tree's own early-to-late span (0.65 ns in the shift mode, less
  its common path in the functional mode) is what bounds the shift skew.
  Balancing the I/O tree itself was not tried, since it moves the host_in
  capture and host_out launch clocks.
