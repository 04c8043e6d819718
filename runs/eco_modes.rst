Chip ECO reading both modes (trial)
===================================

Run views_slew's chip failed sign-off on one capacitance item:
``place3611/X``, a ``sg13g2_buf_1`` driving the I/O reset net
``u_core.io_rst_n`` to seven loads, at 302.5 fF against 300 fF. The final
ECO already sizes up every driver at 90% or more of its capacitance limit
on the extracted routes, but it read the limits in the shift mode only. The
shift constraints hold the reset by case analysis, and the timer checks no
limit on a constant net, so the driver never reached the list. The route
stage's report in the functional mode showed it at the limit:

.. code-block:: text

   place3611/X                             0.30    0.30   -0.00 (VIOLATED)

The ECO now reads the capacitance and slew reports in both modes (commit
833341a). To try it, the final stage alone ran again on run views_slew's
routed chip, in that run's checkout (commit a7b8edc with its view change)
with the ECO script of commit 833341a (``make chip-final`` after the
stage's results were moved aside, 4 threads, 31 minutes), and sign-off's timing group ran on the
result (``signoff run signoff/mrc_chip.toml --only timing``, so no
sign-off):

.. code-block:: text

   [INFO FLW-0987] place3611: sg13g2_buf_1 to become sg13g2_buf_4 (302 fF of 300)
   [INFO FLW-0988] 4 drivers upsized
   PASS  parasitics   3 of 3 items passed, 31 s
   PASS  slack        36 of 36 items passed, 32 s
   PASS  electrical   19 of 19 items passed, 32 s
   PASS  clocks       13 of 13 items passed, 59 s
   figures: period_ns=8.474 setup_slack_ns=0 hold_slack_ns=0.029453 timed_endpoints=13112

The other three drivers are the ones the shift mode already caught in run
views_slew. drc, lvs and the other groups were not run on this database;
the clean ``make signoff`` of commit 8997db8 rebuilds the chip with the
change.
