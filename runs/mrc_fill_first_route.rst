mrc_fill first global route: tie cells away from their pins
===========================================================

The first run through global route (``make fill-grt``, with the RTL as it
stood in the checkout between commits 5d60387 and 17c0a41) placed with a worst slack of +0.44 ns
and routed without overflow, but the stock report after global route showed
37 slew violations, 2 capacitance and 2 fanout violations, and a setup miss
of 0.77 ns:

.. code-block:: text

   Total           725069        239088           32.97%             0 /  0 /  0
   u_bank0.u_hi.u_macro/A_BIST_DIN[17]     0.38    0.84   -0.46 (VIOLATED)
   u_bank0.u_lo.u_macro/A_BIST_DIN[44]     0.38    0.80   -0.42 (VIOLATED)
   _33127_/Y                               0.30    0.31   -0.01 (VIOLATED)
   worst slack max -0.77

Most slew misses sat on the SRAMs' tied-off BIST pins along bank 0's pin
edge, whose limit is 0.38 ns. The floorplan step creates one tie cell for each
tied pin (920 of them) before anything is placed, and global placement then
leaves some of them far from their pin in the crowded pin rows. In a separate
session on that run's global placement, 189 of the 925 tie cells were more
than 20 um from their pin. The setup miss was a select gate of the unload
multiplexer in channel B driving 0.30 pF across banks 2 and 0 with a 4.1 ns
slew.

The fix is ``flow/mrc_fill/ties.tcl`` after global placement, which runs
``repair_tie_fanout`` again so that every tie cell starts on its pin before
legalization. In the same session the distance of all tie cells to their pins
fell from 28,073 um in total to 0 before legalization. The final run
(``mrc_fill_route``) has no slew miss on a tie net.

===================================  ==========  ==========
after global route and its repair    first run   final run
===================================  ==========  ==========
overflow                             0           0
worst setup slack (ns)               -0.77       +0.01
slew violations                      37          1
capacitance violations               2           2
fanout violations                    2           0
===================================  ==========  ==========

The two runs also differ in RTL (the unload and control edits of commit
17c0a41) and in the reset budget (``mrc_fill_reset_budget``), so the setup
figures are not a test of the tie fix alone. Detailed routing was not run.
