mrc_chip clock trees and shift-mode hold
========================================

The chip flow now builds its clock trees from ``flow/mrc_chip/clock_tree.tcl``
(before the tree builder) and ``flow/mrc_chip/post_cts.tcl`` (after it), with
``SKIP_CTS_REPAIR_TIMING`` set so that timing is repaired in the post-tree
hook. The first runs placed the partition from the views of an earlier routed run
(``fill_snapshot_2047``, given by ``FILL_VIEWS``). The last one used the views
of its new run.

Tree structure
--------------

- Both test multiplexers are fixed beside their own pads before global
  placement. Left to the placer, the io_clk multiplexer had gone to the middle
  of the core (895, 1283 um), 900 um from the host_in_clk pad.
- I/O tree: six ``sg13g2_buf_16`` every 300 um along the south band from the
  multiplexer to the east band, on double width and spacing. Three taps hang
  on it, each with a tree of its own: the 12 host_out launch groups (36 sinks,
  so the forwarded clock and its data lines share one branch), the rest of
  the east band (27) and the west part with the input banks' A_CLK pins (84).
- Core tree: the tree builder's tree from the core_clk pad. The partition's
  clock pin is fed early, through four ``buf_16`` straight from the pad,
  because the partition adds over a nanosecond behind its pin.
- SRAM clock pins are taken off before the tree and hung on the register
  tree afterwards, each through a buffer of the nearest leaf's type on that
  leaf's input net. The tree builder had put the ten clock gates on a macro
  tree of two levels and the registers on one of five, so a macro tree would
  have clocked the SRAMs apart from their read registers.
- The tree builder gets its roots by name (``-clk_nets``), so the trunk is
  not buffered again, with ``CTS_CLUSTER_SIZE`` 8 (the kit's fanout limit)
  and ``CTS_BUF_DISTANCE`` 200.
- The multiplexers' scan inputs hang on one ``buf_16`` at the core_clk pad,
  so that in test mode the io_clk and spi_sck trees start with the core tree.

Balancing
---------

The first tree, measured with ``make check-insertion-chip`` (placement
parasitics, slow corner, 5% derates, partition views of the snapshot),
missed the skew limit in the core:

::

    core_clk rise edge: 1881 sinks, 4 of them SRAM clock pins
      latest   2.616 ns  u_core.u_input_banks.bank1_even_q[0]$_DFF_PN0_/CLK
      earliest 1.888 ns  u_core.u_segmenter.u_analyzer.block_edges[1]$_DFF_PN0_/CLK
      skew     0.729 ns

The register tree alone spread over 0.4 ns, the gated branches came 0.2 ns
early, and the derates add about 0.25 ns at this latency. The post-tree hook
now balances in three steps, on placement parasitics:

- the io_clk taps get buffers in front of their trees until the middles of
  their spreads meet;
- every leaf net that is early gets a buffer of its driver's type in front of
  its own registers, round by round, until it meets the latest register of
  its tree (the DDR launch groups are left as they are);
- the middle of the top's spread is moved onto the middle of the partition's
  by buffers in front of the core root or the partition pin.

A first version put a smaller buffer in front of a whole leaf net. Where a
tree net drives registers and branches at once, that delayed the branches
too, and the core spread grew to 2.311 to 2.878 ns. Only a leaf's own
registers move now. The log of the tree step then reads::

    [INFO FLW-0129] core tree: 810 leaves lifted, registers 2.320 to 2.437 ns, before 1.871 to 2.371 ns
    [INFO FLW-0129] io tree: 37 leaves lifted, registers 2.422 to 2.610 ns, before 2.301 to 2.560 ns
    [INFO FLW-0129] spi tree: 42 leaves lifted, registers 1.728 to 1.999 ns, before 1.678 to 1.957 ns
    [INFO FLW-0125] core tree round 1: top 2.317 to 2.434 ns, partition 2.185 to 2.523 ns

The 893 balancing buffers take about 20,000 um2, more than the tree itself.

Once routed, extraction reads the double-width trunk about a third faster
than the placement estimate (0.10 ns a stage against 0.155), so the west tap,
which had been given two delay stages, came out last. The post-route hook
therefore measures the taps again on the extracted parasitics and removes or
adds delay stages before the last repair.

Shift mode
----------

``constraints/mrc_chip/shift.sdc`` no longer holds ``scan_en`` at 1. It is an
input to the scan clock, changing 5 to 15 ns after the scan clock edge at the
pin, so shift and capture are timed, the capture paths between the trees
included. The functional constraints hold ``scan_en`` at 0, and placement had
left its net of over 4,000 loads unbuffered (38 ns to the farthest SCE pin in
shift mode). It is now buffered in shift mode before the tree.

The flow times one mode at a time. After the tree and again after routing it
clears the timer, reads the shift constraints, repairs hold alone and reads
the functional constraints back (``flow/mrc_chip/modes.tcl``). The functional
repairs leave the host_out lines out, because with both corners loaded the
forwarded clock takes its latency from the fast pads and its data from the
slow ones (-4.15 ns of setup and -4.68 ns of hold at placement).

The hold repairs of the last run:

=================================  ==================  ==============
step                               worst hold before   hold buffers
=================================  ==================  ==============
after the tree, functional         -1.04 ns            191
after the tree, shift              -0.30 ns            108
global route, functional                               200
after routing, shift                                   18
after routing, functional                              2
=================================  ==================  ==============

Sign-off then read shift-mode hold of +0.306 ns at slow and +0.096 ns at
fast, and setup with 8 ns or more to spare.

Results
-------

The last run used the partition's views from its own new routed run. The
tree step's log::

    [INFO FLW-0124] partition tree at slow from its Liberty: 1.16129 1.47741 ns
    [INFO FLW-0119] 16 leaves far from their registers buffered near them
    [INFO FLW-0118] pad_core_clk: 8 buffers split nets of over 8 loads
    [INFO FLW-0129] core tree: 886 leaves lifted, registers 2.386 to 2.482 ns, before 1.855 to 2.436 ns
    [INFO FLW-0129] io tree: 64 leaves lifted, registers 2.470 to 2.688 ns, before 2.252 to 2.639 ns
    [INFO FLW-0125] core tree round 2: top 2.483 to 2.580 ns, partition 2.363 to 2.679 ns

and after routing, on the extracted parasitics::

    [INFO FLW-0141] io_clk west tap: 2.595 to 2.795 ns with 3 delay stages
    [INFO FLW-0143] top 2.246 to 2.763 ns, partition pin 1.030 ns, middles -0.155 ns apart, stage 0.166 ns

``make check-insertion`` on the routed databases of both levels (slow
corner, 5% derates, each level's own extraction):

==================  ==========  ==========  ==========  ===================
domain              insertion   skew        verdict     place of the miss
==================  ==========  ==========  ==========  ===================
mrc_fill core_clk   1.725 ns    0.469 ns    pass        (limit 1.8 ns)
core_clk            2.855 ns    0.894 ns    fail        partition's latest
io_clk, rising      2.302 ns    0.434 ns    pass
io_clk, falling     2.938 ns    0.656 ns    fail        host_out launch
spi_sck             1.978 ns    0.392 ns    pass
==================  ==========  ==========  ==========  ===================

::

    core_clk rise edge: 1881 sinks, 4 of them SRAM clock pins
      latest   2.855 ns  u_core.u_fill/core_clk
      earliest 1.961 ns  u_core.u_segmenter.u_analyzer.threshold_table[52]$_DFFE_PN0P_/CLK
      skew     0.894 ns

The insertion limit of 3.5 ns holds everywhere. Skew misses for three
reasons, which the next run has to address:

- The leaves are balanced on placement parasitics. Once routed, the top's
  registers spread from 2.246 to 2.763 ns, against 2.386 to 2.482 ns at the
  tree.
- The partition's Liberty gives 1.16 to 1.48 ns behind its pin, while its own
  routed database reads 1.256 to 1.725 ns with derates. The post-route step
  took the Liberty's middle and put the partition pin one stage later, which
  the partition's own figures show was the wrong way.
- Only rising edges are balanced. The falling-edge sinks of io_clk are the
  host_in capture flops at the west tap and the DDR launch flops behind their
  inverters at the launch tap, 0.656 ns apart.

Hold buffers take 2.73% of the chip's cell area and 3.11% of both levels
together (``make check-hold-share``, 519 and 791 buffers).

Open
----

- The skew of core_clk and of the falling edge of io_clk misses 0.6 ns.
- The top's part of the insertion delay is above the plan's 1.4 ns: the
  partition pin is reached in about 1.0 ns, but the top's registers sit at
  2.2 to 2.8 ns so that they meet the partition's own spread.
