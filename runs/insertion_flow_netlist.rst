Insertion check on the flow's final netlist (development run)
=============================================================

Run insertion_flow_netlist changes how ``make check-insertion`` reads a
final database when no newer sign-off run is beside it. It rebuilds no
layout; it reads the databases of fill v5 (run clock_lift) and of run
make_signoff_6, 4 threads.

Cause
-----

The flow's ``6_final.v`` leaves the antenna diodes out, while its
``6_final.spef`` gives each net with every pin, a diode's too. OpenSTA then
reads such a net as unannotated, and the check, which needs parasitics on
every net of a clock tree, failed on fill v5:

.. code-block:: text

   INSERTION FAIL the core_clk rise tree net driven by delaybuf_10_core_clk/X has no parasitics

Change
------

For a final database without a newer sign-off run, the check now writes a
netlist of every cell from the database itself (``write_verilog`` in
``scripts/clock_skew_views.tcl`` with ``VIEWS_ESTIMATE=0``, into the
check's work folder) and reads it with the flow's extraction. Sign-off's
netlist and parasitics, which ``make signoff`` passes by name, are read as
before, and so are estimated views of a database before the final stage.

Results
-------

==============================  ==================================================  ======
input                           figure                                              result
==============================  ==================================================  ======
fill v5, flow's 6_final.v       the core_clk tree net of ``delaybuf_10_core_clk``   FAIL
(before the change)             has no parasitics
fill v5, netlist from its       nominal insertion 1.729 ns, nominal skew 0.329 ns   FAIL
database (after)                (limit 0.3), derated insertion 1.816 ns
make_signoff_6 partition, from  nominal insertion 1.704 ns, nominal skew 0.208 ns,  PASS
its database (after)            derated insertion 1.789 ns, derated skew 0.368 ns
make_signoff_6 partition, the   nominal insertion 2.079 ns, nominal skew 0.583 ns   FAIL, as
check's bad input (a cut tree                                                       meant
buffer), from its database
==============================  ==================================================  ======

Fill v5 now fails on its own skew, which is a figure of that layout, not
of the reading; run clock_lift had read 1.795 ns and 0.279 ns on fill v4.
On the partition of run make_signoff_6 the same check on sign-off's
netlist and parasitics read 1.745 ns and 0.221 ns; the flow's extraction
reads its registers about 0.04 ns earlier. ``make check-insertion-bad`` on
the new reading passes (its bad input fails the check), and the pending
row ``insertion_check_flow_netlist`` is removed.

Not done: the flat timing check's default inputs are the flow's
``6_final.v`` files too, and it tolerates up to 10 unannotated nets; it
was not changed, and ``make signoff`` passes it sign-off's netlists.
