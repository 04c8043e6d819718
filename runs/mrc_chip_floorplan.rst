mrc_chip floorplan and first placement
======================================

This run took ``mrc_chip`` from synthesis to detailed placement with the
pad ring, macro placement, power grid and host_out launch groups of
``flow/mrc_chip``. The partition is a black box in synthesis and a macro in
the layout. Its official abstract did not exist yet, so the first runs used
a 1,750 x 700 um outline with pins only, and the last one views written in
a scratch session from the partition's clock tree database
(``4_cts.odb``). Every figure below that includes the partition is an
estimate on those views.

Sizes
-----

The partition's outline sets the core. It is 1,750 um wide, and the core keeps
about 50 um on each side for its corner wiring, so the core is 1,848.5 um
square (3,851 sites by 489 rows). From south to north it holds a 150 um
band for the SPI, reset and clock logic and the I/O trunk, the 2x2 input
banks (2 x 219.77 um and an 80 um channel), a 440 um band for the segmenter
and packer, the partition and 20 um to the core edge.

The die adds 40 um for the supply ring, the 180 um pads, 70 um bond pads
and the 70 um seal ring offset on every side, 2,570 um in all. Each side
holds 18 pads of 80 um at a 90 um pitch (1,610 of 1,930 um), so every pair
of pads has a 10 um I/O filler between them.

Utilization
-----------

``flow/mrc_chip/utilization.tcl`` counts standard cells and SRAMs of both
levels over the chip core, here with the partition's clock tree database:

=====================  ===========  ===========
                       mrc_chip     mrc_fill
=====================  ===========  ===========
standard cells         0.196 mm2    0.374 mm2
SRAMs                  0.603 mm2    0.303 mm2
density of own rows    0.135        0.449
=====================  ===========  ===========

::

    outline view  0.592 (partition counted at its outline)
    flat          0.432 (ceiling 0.53)
    UTILIZATION PASS

The flat figure is 43.2%, not 53%. The cells came out at 0.57 mm2 against
the 0.75 mm2 of the plan, and a smaller core would not hold the partition,
whose width follows from its SRAMs. The script therefore holds 53% as a
ceiling and the core to square.

Placement
---------

Worst slack after detailed placement, one corner per session with ideal
core clocks, the I/O clocks propagated and placement parasitics:

=======  ==========  ======  ========
corner   setup WNS   TNS     hold WNS
=======  ==========  ======  ========
slow     +1.11 ns    0       -0.82 ns
fast     +3.29 ns    0       -0.71 ns
=======  ==========  ======  ========

The worst setup path runs from the partition's ``load_ready`` (1.27 ns clock
to output in its view) through 19 levels of the segmenter's reader to
``u_core.u_segmenter.u_reader.reading``. It meets the period with 1.1 ns to
spare, so no register stage is needed yet. Hold is not repaired before the
tree. The misses are the SRAM address and write data pins, the host_in
capture flops and the host_out lines, which have a record of their own.

The flow's own report reads a WNS of -2.38 ns at this stage. It loads both
corners in one session, and the forwarded clock then takes its latency from
the fast pad while the data take the slow one::

    4.43   20.29 ^ u_pad_host_out_data_0/pad (sg13g2_IOPadOut30mA)
    1.73   23.01 ^ u_pad_host_out_clk/pad (sg13g2_IOPadOut30mA)
                 -2.38   slack (VIOLATED)

``make chip-early`` on the synthesized netlist ends in ``SIGNOFF PARTIAL``
with sdc, constrained and exceptions passed. So does an early run on the
placed database with a scratch copy of ``signoff/mrc_chip.toml`` that names
the scratch views, in which the partition's paths are judged too.

Fixes in this run
-----------------

- Untouched cells are skipped by global connections, so the launch cells
  lost their supplies. ``keep_cells.tcl`` now connects every cell first.
- Untouched launch flops stopped the placer's buffering of the io_clk reset
  net (``RSZ-3006``). Only the multiplexers and delay cells are untouched.
- Placement buffers came out with 2,028 supply pins on no net. The
  detailed placement hook now runs the global connections and fails on any
  supply pin that stays open.

Open
----

- The pads of ``scan_in[3:2]`` have no load until chains 2 and 3 are
  stitched, and synthesis removes them. From the repository as it stands the
  pad ring stops at ``[ERROR FLW-0002] port scan_in[3] reaches no pad``.
  These runs used a copy of ``mrc_chip.v`` with ``(* keep *)`` on every
  signal pad, kept in the build folder.
- Chains 2 and 3 are not stitched, so the chip's scan flops are plain flops.
- ``flow/check_floorplan.tcl`` reads the pads as standard cells (density
  1.42) and judges port sides by the die edge, where a padded chip has
  none. It fails on this database for those reasons and for the missing
  chains.
- The clock tree, routing, crossings, IR drop and the rest of sign-off were
  not run.
