mrc_chip on the 53% outline
===========================

The chip was rebuilt from synthesis on its new outline: a core of 1,733.76
by 1,731.24 um in a die of 2,455 um (6,027,025 um2, under the goal of
6,030,000 um2), around the partition of run mrc_fill_outline. The run also
carries the third attempt at the host_out window (``runs/mrc_chip_host_out.rst``),
chain 2 through the partition's scan segment, the tester timing of the scan
ports and the top's core sinks lifted into the partition's window. Commands:
``make chip-place``, ``make chip-route`` and ``make chip-final`` with six
threads, the partition's views from its final database from the tree on.

Floorplan
---------

The platform's macro halo of 40 um did not fit beside the partition (15 um
gaps), so the chip sets its own of 10 um. The first placement failed in
legalization: the ``tag[0]`` launch group had been put in the row level with
its pad, which stands beside the partition, where the row piece in the gap is
4.8 um long. Launch groups now take the nearest free row below the
partition that can hold them. ``tag[0]`` ends 144.8 um from its pad and
``tag[1]`` 58.5 um, the others 47.7 to 49.4 um.

Clock tree: the segment's lockup latch
--------------------------------------

The first tree (partition views of its tree database) lifted 1,131 core
leaves and added 1,240 buffers, 82,673 um2 of clock cells, and flat
utilization read 54.1% at global route. The latest core sink was the lockup
latch in front of the partition's scan segment, which stood at the
partition's north edge:

.. code-block:: text

   0.175    7.035 v clkbuf_6_17__f_pad_core_clk_regs/X (sg13g2_buf_16)
   1.177    8.212 v clkbuf_near_2/X (sg13g2_buf_16)
   0.000    8.212 v scan_lockup_2_segment/GATE_N (sg13g2_dllrq_1)

The latch now stands beside the chain's last flop of the chip, and the wire
to the partition's ``scan_in[2]`` is data in the shift mode. The rebuilt tree
lifted 841 core leaves and added 934 buffers in all:

.. code-block:: text

   core tree: 841 leaves lifted, registers 2.339 to 2.444 ns, before 1.848 to 2.396 ns
   core tree round 4: top 2.633 to 2.738 ns, partition 2.559 to 2.734 ns
   io tree: 44 leaves lifted, registers 3.469 to 3.732 ns, before 3.389 to 3.684 ns

The io tree's estimate was over 3.5 ns, because the duty stage behind the
``host_in_clk`` pad delays every rising io_clk edge by about 0.74 ns at slow.
On the routed chip the io_clk insertion reads 3.139 ns (below).

Stages
------

Synthesis 12 s, global placement 66 s, clock tree 137 s, global route 176 s
(no overflow), detailed route with its repair 907 s (0 violations), final
stage with the ECO 432 s, seal ring and fill about 15 minutes.

The final stage's ECO timed the host_out window one corner a session on the
extracted routes and put one ``buf_1`` in front of the forwarded clock's pad:

.. code-block:: text

   host_out window: slow setup -0.039 ns, fast hold 0.138 ns, 1 clock line stages
   35 nets routed again after the ECO

A stage delays the clock by 0.127 ns at slow and 0.070 ns at fast (two
stages tried on this run's global route), so one stage leaves about
+0.09 ns at slow and +0.07 ns at fast.

Sign-off
--------

A run of every check but drc, bench, coverage, mutants, gatesim, equiv, rtl
and record (``--only``, into its own folder) passed them all, slack
included, once the pending rows of the host_out window were removed:

.. code-block:: text

   fail pending/output_setup/func/slow_1p08V_125C: nothing fails under the pending row
   fail pending/output_hold/func/fast_1p32V_m40C: nothing fails under the pending row
   figures: die_area_um2=6.027e+06 core_area_um2=3.0016e+06 cell_area_um2=3.0597e+05 hold_slack_ns=0.030351

Its lvs item on the partition and its goal on the bench figure failed only
because the partition's own run had not yet ended and the bench was left
out.

That run also showed equiv and rtl failing on the partition's
``scan_in[2]``, which the RTL ties low and the flow drives from the lockup
latch. The pin is now held at the RTL's 0 for the comparison, as scan_en is,
and both pass. The whole run, ``signoff run signoff/mrc_chip.toml --record
-j 12`` (about 42 minutes, drc 38 of them), then failed on one item:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2298 s
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1227.50, 1227.50) in mrc_chip
   figures: bench_stall_cycles=0 synth_cells=11481 die_area_um2=6.027e+06 core_area_um2=3.0016e+06
     cell_area_um2=3.0597e+05 power_mw=114.8 setup_slack_ns=0 hold_slack_ns=0.030351
   SIGNOFF FAIL mrc_chip (not signed off): 29 passed; failed: drc

The first pass's 2,570 um die read 15.9% of GatPoly with the same fill
scripts. The smaller die leaves less free area outside the cells for the
kit's ActGatP fill, so the device fill needs denser GatPoly, and drc a new
run. That was not run in this session. IR drop reads 0.51% on VDD and 0.45%
on VSS.

Own checks
----------

=======================  ==================================================  ======
check                    figure                                              result
=======================  ==================================================  ======
utilization              0.535 flat (mrc_chip 0.700, mrc_fill 0.597)         pass
hold buffers             19,888 of 698,869 um2, 2.85%                        pass
scan flush               1,137, 1,137, 1,143 and 1,144 flops, 0.6% apart     pass
core_clk skew            0.653 ns (0.711 ns without pessimism removal)       fail
core_clk insertion       2.778 ns                                            pass
io_clk rise              skew 0.321 ns, insertion 3.139 ns                   pass
io_clk fall              skew 0.449 ns, insertion 3.021 ns                   pass
spi_sck                  skew 0.209 ns, insertion 1.594 ns                   pass
mrc_fill alone           skew 0.356 ns, 0.192 ns nominal, insertion 1.848    fail
=======================  ==================================================  ======

The skew figures are from the flat check on the sign-off netlists and slow
SPEF of both levels. The core_clk pair that fails is the partition's
``u_bank2.read_data[33]`` (2.778 ns late) against the chip flop ``_18231_``
(2.067 ns early), whose leaf stayed early after routing. Lifting that leaf
by an ECO on the routed chip, with the partition's insertion trimmed to its
1.8 ns, was not run.
