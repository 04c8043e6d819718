Run metal_rev1: metal revision 1 on release 1.3's base
======================================================

Metal revision 1 adds the ``fill_late`` interrupt and the REVISION register in
metal alone (plan, Metal revision 1). This run built it on the final base
databases of run make_signoff_6 (release 1.3), stage by stage and not by one
``make signoff``: ``make eco-synth`` for the reference netlist, the layout
stage ``flow/mrc_chip_rev1/eco.py`` at four threads, ``make eco-final`` and
``signoff run signoff/mrc_chip_rev1.toml``, then the project's own checks on
the revised chip with the rev1 variables of ``make signoff-checks-rev1``.
These targets run at commit 96d740c. The revision was not released. Later
commits share its layout stage with metal revision 2 (``flow/mrc_chip_eco``)
and keep its own logic in ``flow/mrc_chip_rev1/logic.tcl``, outside the
build.

Layout stage
------------

The stage counted the demand against the six clusters within 220 um of the
register file, connected 32 gates and two flops from 34 spares, and routed
the touched nets with every other net held as special wiring. The router
met the special wiring with fewer rules than the spliced database shows, so
the first trial left six Metal2 spacing errors between new and held wires,
and one of its long single-sink nets broke the antenna rule at Metal3
(ratio 361 against 200, the status flop's D input). Two fixes followed:

* Each round now splices the routes and checks the spliced database with
  the router's rule checker and the antenna check. Held signal nets beside a
  violation are released to the next round, and a blockage keeps the touched
  net away from a held clock net, which is never released.
* Three multiplexers became NAND, NOR and inverter pairs and two NOR
  functions became a21oi gates, so the status flop's input is driven from
  its own cluster and the long run is gone.

=====  ==========  ==============  =========  =====================
round  violations  nets released   blockages  antenna violations
=====  ==========  ==============  =========  =====================
1      14          14              0          0
2      7           6               0          0
3      4           4               0          0
4      9           6               1          0
5      2           2               0          0
6      0           0               0          0
=====  ==========  ==============  =========  =====================

The stage ended with 112 nets routed again (80 touched by the change, 32
released neighbours, none of them a clock net), 12,353 um of wire, in 37
minutes. A fresh run of the stage and the run that went on from an earlier
stop wrote byte-identical databases. One released net is ``u_core.stat_done``,
the partition's output, which was routed again with its diodes in place and
no new load.

========================  ===========================================================
cluster                   spares used
========================  ===========================================================
spare_regfile_00          nand2, nor2 (2), inv, a21oi, dfrbp (IRQ_STATUS[2])
spare_segmenter_08        nand2 (2), nor2 (2), inv (2), a21oi
spare_segmenter_09        nand2 (2), nor2, inv, a21oi, mux2, dfrbp (IRQ_ENABLE[2])
spare_segmenter_06        nand2, nor2 (2), inv, a21oi
spare_packer_00           nand2, nor2 (2), inv, a21oi
spare_segmenter_04        nand2 (2), inv, a21oi
========================  ===========================================================

The picture ``runs/mrc_chip_rev1_regfile.png`` (``make eco-picture``) shows the
used spares in green and the rerouted nets in yellow over the base's wiring.

Patch timing before routing
---------------------------

``make eco-patch-timing`` on the connected database with wire parasitics
estimated from placement:

=======  ================  ===============  ====================
corner   setup (worst)     hold (worst)     largest slew
=======  ================  ===============  ====================
slow     +2.577 ns         +0.663 ns        1.243 ns
fast     +5.835 ns         +0.243 ns        0.541 ns
=======  ================  ===============  ====================

Both worst paths end at the IRQ_STATUS[2] flop. The largest fanout among the
touched nets is that of ``stat_done`` (52, the partition pin's own load, as
in the base), and every tapped net of the change stays below 8 loads.

Sign-off and own checks
-----------------------

``signoff run signoff/mrc_chip_rev1.toml`` (6 threads, 47 minutes) passed 30
checks and failed only ``record``, since ``runs/signoff.csv`` had no row for
the configuration yet:

::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed, 2167 s
    PASS  goals        6 of 6 items passed
            note: nets_rerouted = 105, with no bound
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mrc_chip-rev1: run once with --record, and commit it

The frozen check reads 0 cells added, removed, resized and moved. Static IR
drop is 1.914% on VDD and power 107.75 mW, both as in release 1.3. The same
configuration run again with ``--record`` (8 threads) ended in::

    SIGNOFF PASS mrc_chip-rev1: 30 passed; not applicable: lock, rebuilt, faults, record

and its figures are the ``mrc_chip-rev1`` rows of ``runs/signoff.csv``. The
lock check had nothing to compare in that copy of the checkout, and ``signoff
run signoff/mrc_chip_rev1.toml --only lock`` in the checkout itself passes.

=================================  ====================  ====================
figure                             release 1.3 (base)    revision 1
=================================  ====================  ====================
func setup, slow                   +0.042 ns             +0.042 ns
func hold, slow                    +0.316 ns             +0.309 ns
func hold, fast                    +0.067 ns             +0.067 ns
shift hold, fast                   +0.090 ns             +0.088 ns
core_clk skew (flat, slow)         0.549 ns              0.549 ns
spi_sck skew                       0.238 ns              0.239 ns
shift insertion (fall)             3.404 ns              3.404 ns
=================================  ====================  ====================

The host_out window keeps its release 1.3 margins. The partition is not
touched, so its figures stay those of run make_signoff_6 (setup +0.156 ns,
hold +0.065 ns).

The own checks on the revised chip all pass: scan flush (36,608 bits over
the four chains, which the two new flops do not join), the four-state reset
on the patched RTL, flat timing in both modes and corners (func slow setup
+0.042 ns, fast hold +0.067 ns), insertion and skew with the new sinks, flat
utilization 0.527, hold buffers 3.60%, spares (34 used, listed by cluster,
the other 330 tied), and decap (207.3 pF, every cell locked).
``make check-eco-xor`` of make_signoff_6's chip GDS against the revised GDS
passes: Metal1 to Metal5, Via1 to Via4 and the metal fill of Metal2 to
Metal5 differ, and no base layer and no top metal layer does.

The spare check fails as it should on a bad input, the list with
``spare_regfile_00_dfrbp_0`` left out::

    SPARES FAIL spare_regfile_00_dfrbp_0/RESET_B is on net3837, not on a tie cell (5 in all, 26 clusters)

Reports of the revised chip
---------------------------

``make eco-timing-report`` and ``make eco-clock-report`` on the recorded
sign-off run, with the partition's sign-off run of make_signoff_6:

::

    mrc_chip func slow_1p08V_125C (sign-off run PASS)
    check   worst_ns    tns_ns  failing endpoints
    setup      0.042     0.000        0      6552
    hold       0.309     0.000        0      6475

    domain      edge                              sinks srams   fill  early_ns   late_ns spread_ns  buffers  levels
    core_clk    rise at the pad                    4353    10   2470     2.216     2.830     0.614     1476   15-20
    spi_sck     rise at the pad                      65     0      0     1.274     1.642     0.369       33     6-8

The core_clk domain has the two new flops as sinks (4,353 against 4,351 in
release 1.3), with the same earliest and latest arrivals. ``make eco-views``
wrote the revised chip's hand-off views (``VIEWS PASS 22 views``).

Base rebuild
------------

``make fill-final``, ``make fill-abstract`` and ``make chip-final`` on a fresh
clone of commit 7b03a19 (the design and flow of release 1.3) rebuilt both
levels at 8 threads. Its partition's detailed routing was stopped once by a
stray kill and went on from the saved global-route database. ``make
check-base-digest`` on the rebuilt chip GDS::

    20 base layers, 11940931 polygons, 2425749 texts, overall 8c06e83cf7a08d6f
    BASE DIGEST PASS: 20 base layers match eco/rev1/base_layers.digest

On that rebuilt base, ``make eco-synth``, ``make eco-layout`` (6 threads, 22
minutes) and ``make eco-final`` chose the same 34 spares, went through the
same six rounds and routed the same 112 nets with the same wire length
(12,353 um). ``make check-eco-xor`` of the rebuilt base and revised GDS::

    changed layers: 8/0 (Metal1.drawing), 10/0 (Metal2.drawing), 10/22 (Metal2.filler), 19/0 (Via1.drawing), ...
    ECO XOR PASS: no base or top metal layer differs

The XOR of that revised GDS against the revised GDS of the development build
reads ``changed layers: none`` on all 57 layers, so the revision rebuilds
exactly from a fresh base.

``make signoff-checks-rev1``, the revision's own checks as ``make signoff``
runs them, passed all eight steps in the development build.

Not done in this run
--------------------

* The clean ``make signoff`` that rebuilds both levels, applies the revision
  and signs off all three configurations has not been run, so revision 1 is
  not released.
