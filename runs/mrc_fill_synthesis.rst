mrc_fill synthesis at four and two lanes
========================================

The partition was synthesized at ``LANES`` = 4 and at ``LANES`` = 2 from the RTL
of commit 17c0a41, with the flow's settings (ABC area script, flat
synthesis, ABC buffers removed at the floorplan):

.. code-block:: text

   make fill-synth
   make fill-synth-lanes2

Yosys maps every flop to ``sg13g2_dfrbpq_1``. The counts below come from
``synth_stat.txt`` of each variant. ABC's buffers are every ``sg13g2_buf_*``
in the netlist, and the floorplan step removes exactly these (``RSZ-0026
Removed 1343 buffers`` at four lanes). The six SRAMs and two tie cells are
counted among the cells.

========================  ============  ============
figure                    LANES = 4     LANES = 2
========================  ============  ============
cells                     20,808        14,832
ABC buffers               1,343         1,225
cells without buffers     19,465        13,607
flops                     2,446         1,926
area with SRAMs (um2)     597,092       519,876
sequential area (um2)     119,827       94,352
========================  ============  ============

At four lanes the partition is 19,465 cells against the plan's 20,000, so
four lanes stay. Scan replacement after the floorplan turns all 2,446 flops
into ``sg13g2_sdfrbpq_1``. The two-lane variant was only synthesized, not
placed.
