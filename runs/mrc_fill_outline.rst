mrc_fill on the 53% outline
===========================

The partition was rebuilt from synthesis on its new outline with ``make
fill-final NUM_CORES=8``: 1,703.52 by 700 um in place of 1,750 by 700 um, so
that the chip's core can shrink to 1,733.76 um. The run also carries three
changes of its own:

* the corridors share the 124.96 um that the SRAM columns leave 1:2:1 (31.2,
  62.7 and 31.0 um), after the lanes whose bank 2 buses cross in each;
* scan segment 2, the 190 northmost flops, with its own ports on the north
  edge (chains 0 and 1 hold 1,137 flops each);
* the kit's Liberty revision 0.1.4 as a third corner (slow4) in every repair,
  beside the platform's revision 0.1.3 that sign-off reads;
* the early leaves of the clock tree lifted to the latest, since the chip's
  skew budget leaves the partition 0.3 ns of its own.

Global route: corridor overflow
-------------------------------

The first global route ended with 53 overflows (GRT-0116), all at the
corridors: along the stack at the die edge in the west corridor (capacity 20,
usage 21 on Metal2 and Metal4), at the mouths under bank 0 (Metal3, capacity
21, usage 22) and in the cells that the SRAM edges cut (capacity 0, usage 1).

.. code-block:: text

   Metal2           81550         39534           48.48%             0 /  2 / 18
   Metal3          137283         75121           54.72%             1 /  0 / 14
   Metal4          196846         37373           18.99%             0 /  3 / 18
   Metal5          232593         71508           30.74%             1 /  0 /  3
   Total           648272        223536           34.48%             2 /  5 / 53

The corridors carry straight vertical runs, which need little of the
detailed router's reserve, so the router now keeps 0.15 of Metal2 (was 0.3),
0.05 of Metal4 (was 0.15) and 0.3 of Metal3 (was 0.5) outside the channels,
and the channels are cut back to about the old values by region (0.66 on
Metal2, 0.51 on Metal3). The second global route had no overflow:

.. code-block:: text

   Metal2           73648         37725           51.22%             0 /  0 /  0
   Metal3          117362         67665           57.65%             0 /  0 /  0
   Metal4          227234         39842           17.53%             0 /  0 /  0
   Metal5          232593         77328           33.25%             0 /  0 /  0
   Total           650837        222560           34.20%             0 /  0 /  0

The congestion picture (``runs/mrc_fill_congestion.png``, drawn from the
database after the tree; the file now holds run make_signoff_5's partition) shows the corridors near full and channel A at 80%
and more under the middle corridor, where the lanes meet the ports.

Stages
------

Stage times with eight threads: global placement 264 s, clock tree 161 s,
global route 559 s, detailed route with its repair 2,558 s, final report and
ECO 699 s.

===============================  ==========  ==========  ============  ==========
figure                           placed      clock tree  global route  final
===============================  ==========  ==========  ============  ==========
setup WNS, slow (ns)             +0.68       +0.20       +0.17         +0.15
setup WNS, slow4 (ns)            +0.51       .           .             -0.06
hold WNS (ns)                    .           +0.10       -0.02         +0.10
overflow                         .           .           0             .
router violations                .           .           .             0
===============================  ==========  ==========  ============  ==========

The placed figure has ideal clocks, the tree and global route figures have
estimated parasitics over all three corners, and the final figures are from
the flow's extracted parasitics, one corner at a time. The tree step lifted
358 leaves, which took the sinks from 1.469 to 1.731 ns to 1.681 to 1.786 ns
at slow with derate (placement estimate).

Liberty revision 0.1.4
----------------------

With slow4 in every repair, the two register paths that missed by 0.170 ns
on revision 0.1.4 in the first pass now miss by 0.06 and 0.03 ns, and read
+0.15 ns on revision 0.1.3:

.. code-block:: text

   CORNER slow4
   u_lanes.g_lane[1].u_lane.g_channel[0].pair3[7]$_DFF_PN0_/D    9.21    9.27   -0.06 (VIOLATED)
   u_lanes.g_lane[1].u_lane.g_channel[0].pair2[8]$_DFF_PN0_/D    9.35    9.38   -0.03 (VIOLATED)

The post-route repair sees slow4 too, but the two paths end in the lanes'
adder trees, which the repair did not shorten further. The row stays pending,
narrowed to these figures.

Not run
-------

The partition's bench, coverage and mutants ran in the sign-off run below.
No experiment on the corridor split (for example 1:1:1) was run.

Sign-off
--------

``signoff run signoff/mrc_fill.toml --record -j 6`` (about 60 minutes, drc
51 of them):

.. code-block:: text

   figures: bench_pass_overhead_cycles=8 synth_cells=20515 die_area_um2=1.1925e+06
     core_area_um2=1.1653e+06 cell_area_um2=3.929e+05 wire_length_um=1.6108e+06 power_mw=57.019
     period_ns=8.474 setup_slack_ns=0.14791 hold_slack_ns=0.1019 timed_endpoints=16355
   SIGNOFF PASS mrc_fill: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on this database: the flat skew check reads 0.356 ns with derate
and 0.192 ns at nominal delays (0.3 ns allowed), and the latest register
1.848 ns from the clock pin, over the partition's own budget of 1.8 ns (see
the pending list). The congestion picture and the layout picture were drawn
from this run.
