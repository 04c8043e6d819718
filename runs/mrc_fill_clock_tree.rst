mrc_fill clock tree: buffer distance
====================================

The partition's tree (``make fill-cts`` with ``CTS_BUF_DISTANCE`` at 100 um)
gave the registers about 2.0 ns of latency at the slow corner, against the
1.8 ns that the plan gives the partition. Its clock path to a register ran
through five ``sg13g2_buf_16`` at the root and nine more levels below it:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 33 delay buffers
   1.63         network latency u_bank1.wdata_q[38]$_DFF_PN0_/CLK
           2.03 network latency u_bank2.wdata_q[93]$_DFF_PN0_/CLK

The five root buffers are the tree builder's latency balancing. The lanes'
clock gate is a sink of the SRAM tree, and the gated tree below it is the
deepest, so the ungated register tree and the SRAM pins are delayed to match
it. The depth itself comes from the H-tree, which puts a buffer every 100 um
along its long segments (three ``buf_16`` in a row on the first level).

Cause and fix
-------------

The tree was rebuilt on the placed database of ``mrc_fill_route`` with other
settings and read the arrival at every register clock pin and SRAM clock pin,
with placement parasitics, at the slow corner with the 5% derate:

===================================  =======  =======  ================  =============
tree settings                        delay    clock    register latency  SRAM pins
                                     buffers  buffers  max / min (ns)    (ns)
===================================  =======  =======  ================  =============
distance 100 um (before)             33       503      2.01 / 1.81       1.99 to 2.01
distance 100, delay_buffer_derate 0  33       503      2.01 / 1.81       1.99 to 2.01
distance 200 um                      26       454      1.65 / 1.43       1.59 to 1.61
distance 200, cluster diameter 100   26       439      1.65 / 1.44       1.59 to 1.61
distance 250 um                      24       440      1.60 / 1.37       1.50 to 1.52
distance 300 um                      27       447      1.66 / 1.44       1.50 to 1.76
distance 200, no_insertion_delay     .        429      2.21 / 0.92       0.94 to 1.14
===================================  =======  =======  ================  =============

The derate on delay buffers changed nothing, because these buffers balance
the gated and ungated trees and not the SRAMs' internal delay. Without
insertion delay the trees are no longer balanced against each other and the
register skew grows to 1.3 ns. A distance of 250 um was 50 ps better than
200 um, but lies outside the range that has served on this kit, so the flow
now sets ``CTS_BUF_DISTANCE`` to 200 um and keeps the stock balancing, which
lines the SRAM clock pins up with the registers.

Result
------

On the routed partition (``mrc_fill_signoff``) the root holds two delay
buffers ahead of the register tree. With the flow's own extraction at the
slow corner and the 5% derate:

============================  ===============  ==============
figure                        before (100 um)  after (200 um)
============================  ===============  ==============
register latency max (ns)     2.01             1.61
register latency mean (ns)    1.97             1.50
register latency min (ns)     1.81             1.32
SRAM clock pins (ns)          1.99 to 2.01     1.57 to 1.67
delay buffers                 33               24
============================  ===============  ==============

The before column rests on placement parasitics and the after column on the
routed database, so the two are not measured alike. The latency was read with
a session of the project's own on the flow's databases.

Project script
--------------

``make check-insertion-fill`` times every register and SRAM clock pin at the
slow corner with the 5% derate, from the partition's clock pin. It ran on
the run ``mrc_fill_gds`` (the RTL that keeps ``cfg_pass_count`` per bank,
built with ``make fill-final``), once on the tree database and once on the
final one with the flow's own extraction:

.. code-block:: text

   core_clk rise edge: 2470 sinks, 6 of them SRAM clock pins
     latest   1.725 ns  u_bank2.read_data[25]$_DFF_PN0_/CLK
     earliest 1.256 ns  u_lanes.g_lane[3].u_lane.centre_b[10]$_DFF_PN0_/CLK
     skew     0.469 ns
   INSERTION PASS core_clk insertion 1.725 ns (limit 1.800), skew 0.469 ns (limit 0.600)

The flow's extraction is nominal. The same script also ran by hand on the
final database with sign-off's slow parasitics, whose capacitance is 12%
higher. That run is the one to hold against the budget:

===============================  ==========  ==========  ==============
database and parasitics          latest      earliest    skew
                                 (ns)        (ns)        (ns)
===============================  ==========  ==========  ==============
``4_cts``, placement estimate    1.701       1.314       0.387
``6_final``, flow extraction     1.725       1.256       0.469
``6_final``, sign-off slow       1.775       1.284       0.490
===============================  ==========  ==========  ==============

The latest pin is a bank 2 read register in channel B, at the far end of
the register tree. The partition meets its 1.8 ns budget with 25 ps to spare
and the 0.6 ns skew limit with 110 ps. The earliest pins are lane registers
behind the clock gate, so the top sees a spread of about 0.5 ns behind the
partition's clock pin.
