Clean make signoff of 192d797 (release 1.4, metal revision 2 of release 1.3)
============================================================================

Run make_signoff_9 is one ``make signoff`` on a fresh clone of commit
192d797, with an empty ``build/``, started at 15:01 with the default
threads (8 for the flow, 6 for the partition's sign-off, 8 for the base
chip's, 7 for the revised chip's) on a machine of 15 cores and 47 GB, with
nothing else running but short checks. Against run make_signoff_8 the
commit changes one thing: the partition's clock tree hook takes its root
delay buffers out in the order of the tree walk (``runs/make_signoff_8.rst``).

   MAKE SIGNOFF PASS

The whole target took 84 minutes.

=================  =====  =============================================================
step               end    result
=================  =====  =============================================================
fill-final         15:40  partition GDS
chip-final         16:01  base chip GDS, beside the partition's sign-off
mrc_fill           15:57  SIGNOFF PASS, 28 checks, every figure as in run make_signoff_6
mrc_chip           16:15  SIGNOFF PASS, 29 checks, every figure as in run make_signoff_6
base-digest        16:16  PASS, 20 base layers match release 1.3's digest
eco-layout         16:04  6 spares, 20 nets routed in 3 rounds
mrc_chip_rev2      16:24  SIGNOFF PASS, 30 checks
eco-xor            16:25  PASS
own checks         16:26  all pass on both chips
=================  =====  =============================================================

The partition's clock tree database had release 1.3's order (the order of
run make_signoff_7's partition), and its views equal that run's.

Metal revision 2
----------------

The stage tapped ``io_close`` on ``net3642``, whose nearest load is 137 um
from the ready flop, and drew six spares from the two host_in clusters
within 220 um of the host_in registers' centre (607.0, 787.2) um, with 675
um of estimated new wire. It gave the same spares, rounds and nets as the
trial on the base built at 12:43:

==========================  ==========  =====  ============
spare                       cluster     type   function
==========================  ==========  =====  ============
spare_host_in_00_nand2_0    host_in_00  nand2  restart_n
spare_host_in_01_nand2_0    host_in_01  nand2  running_n
spare_host_in_01_nor2_0     host_in_01  nor2   restart
spare_host_in_01_inv_1      host_in_01  inv    close_n
spare_host_in_01_a21oi_0    host_in_01  a21oi  ready_next_n
spare_host_in_00_inv_1      host_in_00  inv    ready_next
==========================  ==========  =====  ============

Demand against supply within reach: nand2 2 of 4, nor2 1 of 4, inv 2 of 4,
a21oi 1 of 2. Rounds 1 and 2 left three and one router violations, and the
held nets beside them were released and routed again; round 3 was clean.
20 nets were routed, none of them a clock net. The XOR of the base and
revised GDS changes Metal1 to Metal5, Via1 to Via4 and the metal fill of
Metal2 to Metal5 alone.

The summary lines of the revised chip:

.. code-block:: text

   mrc_chip_rev2  pass  SIGNOFF PASS mrc_chip-rev2: 30 passed; not applicable: lock, rebuilt, faults, record
   eco-xor        pass  ECO XOR PASS: no base or top metal layer differs
   floorplan-rev2 pass  FLOORPLAN CHECK PASSED
   scan-flush-rev2 pass  SCAN FLUSH PASS: 36608 bits compared over 13745 cycles
   xprop-rev2     pass  XPROP PASS: 336 samples of 11 control output bits from 1203 to 2203 ns, none unknown
   flat-timing-rev2 pass  FLAT TIMING PASS shift fast: worst setup 0.000 ns, worst hold 0.073 ns
   utilization-rev2 pass  UTILIZATION PASS flat utilization 0.527 (target 0.53 within 0.005), mrc_chip 0.695, mrc_fill 0.591, spare cell
   insertion-rev2 pass  INSERTION PASS reported only: scan_clk rise skew 0.353 ns, insertion 1.304 ns, scan_clk fall skew 0.159 ns, in
   hold-share-rev2 pass  HOLD SHARE PASS hold buffers 24772.0 um2 of 687474.3 um2, 3.60% (limit 8.0%)
   spares-rev2    pass  SPARES PASS 364 spare cells in 26 clusters, 1.59% of the standard-cell area, 6 used, the rest with inputs tied
   decap-rev2     pass  DECAP PASS mrc_chip: 6804 cells, 207.3 pF, 79035 um2, 2.63% of the core, every one locked, on its row's sites,

The revised chip's frozen check reads cells added, removed, resized and
moved 0 and nets_rerouted 20; DRC passed in 822 s.

Worst slack of the revised chip by mode and corner (ns), from its sign-off
run's timing reports, against the base chip of the same run:

=======  ======  ======================  ======================  ======================
mode     chip    slow setup / hold       typical setup / hold    fast setup / hold
=======  ======  ======================  ======================  ======================
func     rev2    +0.042 / +0.316         +1.929 / +0.174         +2.703 / +0.067
func     base    +0.042 / +0.316         +1.929 / +0.174         +2.703 / +0.067
shift    rev2    0.000 / +0.313          0.000 / +0.174          0.000 / +0.090
shift    base    0.000 / +0.302          0.000 / +0.174          0.000 / +0.090
=======  ======  ======================  ======================  ======================

Flat timing of the revised chip reads +0.042 ns setup and +0.267 ns hold at
slow and +0.067 ns hold at fast in the functional mode, and +0.073 ns hold
at fast in the shift mode, as the base. Its skew check reads core_clk
0.541 ns (insertion 2.832 ns), io_clk rise 0.362 ns (3.296 ns), fall
0.376 ns (3.048 ns) and spi_sck 0.238 ns.

The layout picture ``mrc_chip_rev2_patch.png`` was drawn from this run's
revised database (``make eco-picture``): the used spares in green and the
routed nets in yellow over the base's wiring.

Not run
-------

``make eco-views``, ``make eco-clock-report`` and ``make eco-timing-report``
were not run on this run's databases.
