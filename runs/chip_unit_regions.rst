Segmenter and packer placed by query (trial)
============================================

Run chip_unit_regions tries the placement that the outline change asked for:
the segmenter and the packer placed by query under the partition's load and
unload ports, so that the chip's logic uses more of the band between the
input block and the partition instead of the placer's clump. It was judged
at global route against the chip of run make_signoff_2 (the placer alone),
and it lost, so the flow keeps the placer's own placement.

Method
------

``flow/mrc_chip/trial_unit_regions.tcl`` runs before global placement and
``flow/mrc_chip/trial_release_regions.tcl`` before repair. Neither is part of
the flow; each run was:

.. code-block:: text

   make chip-grt NUM_CORES=4 UNIT_REGION_DENSITY=<0.45 or 0.35> \
       PRE_GLOBAL_PLACE_TCL=$PWD/flow/mrc_chip/trial_unit_regions.tcl \
       PRE_RESIZE_TCL=$PWD/flow/mrc_chip/trial_release_regions.tcl

on commit 4fc4efd with the two scripts added, with the partition's views of
run make_signoff_2. The query takes each unit's named registers and clock
gates (segmenter: analyzer, former, luma and its tile and layer registers,
without the tile reader, which sits with the input banks; packer: all of it)
and every unnamed cell in the fan-in cone of that unit alone. Each group gets
an inclusive region sized from its cell area at ``UNIT_REGION_DENSITY`` over
the band's full height (1,042.5 to 1,365.9 um), the segmenter's centred under
the load ports (x about 1,221 um), the packer's from the unload ports toward
the output FIFO:

.. code-block:: text

   density 0.45: segmenter: 6542 cells, 112838 um2, region 834.5 1042.5 1609.7 1365.9
                 packer: 330 cells, 6875 um2, region 1609.7 1042.5 1759.7 1365.9
   density 0.35: segmenter: 6542 cells, 112838 um2, region 723.7 1042.5 1720.4 1365.9
                 packer: 330 cells, 6875 um2, region 1720.4 1042.5 1870.4 1365.9

Three tool limits shaped the trial. With the packer's region 60 um wide the
global placer set its target density to -0.76 and diverged (GPL-0305); 150
um served. With the regions kept to legalization, the detailed placer left
85 cells unplaced (DPL-0036), since it keeps cells outside a group out of a
region, and repair and tree buffers join no group. The regions therefore
guide global placement only and are released before repair. Releasing them
before the scan stitch gave the same wire length as releasing them before
repair.

Figures
-------

Timing is the timer's worst core_clk setup slack at slow, on placement
parasitics, clocks propagated (the trial's own ``sta`` script on each
stage's database); wire length and usage are the global router's.

===========================  ==============  ==============  ==============
figure                       placer alone    regions, 0.45   regions, 0.35
===========================  ==============  ==============  ==============
legalized HPWL (um)          557,674         772,848         798,107
core leaves lifted by tree   827             2,171           1,567
core_clk setup, tree (ns)    +0.600          -0.317          -0.059
core_clk setup, GRT (ns)     +0.080          -0.322          -0.067
setup TNS at GRT (ns)        -0.128          -1.720          -0.556
routed wire at GRT (um)      1,087,192       1,541,059       1,436,623
routing usage, all layers    6.27%           9.38%           8.75%
design area at GRT (um2)     2,100,521       2,169,228       2,145,372
overflow at GRT              0               0               0
===========================  ==============  ==============  ==============

The placer-alone TNS is on the host_out output paths (io_clk_out, worst
host_out_tag[0] -0.052 ns), which the final stage's ECO closes with a clock
line stage; the regions keep those (-0.056 ns at 0.35) and add failing
core_clk register paths in the analyzer and the former (eight endpoints at
0.35, worst ``class_table[22]`` -0.067 ns).

Cell area in % of each 125 um bin, the band and the input channel, x from
the core's west edge at 360 um (left) to 2,110 um (right), rows by their
lower edge in um:

.. code-block:: text

   placer alone
     1238   0  0  0  1 38 42 42 49 48 46 48 36 27 17
     1113   0  0  0  7 53 46 45 48 50 50 48 48 50 38
      988   0  0  0 13 25 28 28 25 25 26 20 28 48 34
      863   0  0  0  0  0  0  0  0  0  0  0  0  2  9
      738  17 23 21 22 24 22 24 24 21 20 23 20  0  5
   regions, 0.35
     1238   1  0  1  2 30 40 44 32 21 26 30 25 41 35
     1113   2  5 20 31 50 41 41 44 45 41 35 20 45 45
      988   1 15 18 23 21 22 25 23 24 23 20  1 36 43
      863   1  0  0  0  0  0  0  0  0  0  0 23 38 10
      738  20 23 23 22 23 23 23 22 21 21 22 27 22  5

Reading
-------

The regions spread the logic west and east along the band, as asked, but
its peak density stays at the placer's 0.5 target either way. The placer
alone puts the segmenter's cells where their nets pull them: between the
tile reader in the input channel, which feeds them, and the load ports,
which they feed. Held in a band region, the analyzer and former moved away
from the reader. HPWL rose by 39 to 43%, routed wire by 32 to 42%, the core
tree had to lift twice as many leaves, and core_clk register setup fell by
0.66 to 0.92 ns at the tree. The south-east quadrant (east of the input
block, below the band) stays empty in every variant, because no unit of the
data flow connects there except the output FIFO and the host_out launch
groups, which already sit in the east band.

The flow keeps the placer's placement. The placement by query under the
partition's ports stays listed as not adopted, with these figures as the
reason.
