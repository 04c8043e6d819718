mrc_fill placement: reset recovery against an even port budget
==============================================================

With every input budgeted at half the period, a placement run (``make
fill-place``, RTL in the checkout just before commit 17c0a41) missed the
placed setup target of -0.42 ns on reset recovery:

.. code-block:: text

   SETUP slow: WNS -0.6354970063390406 TNS -73.93735255543926
   rst_n (input port clocked by core_clk)
                           4.24    4.24 ^ input external delay
   u_lanes.u_window.centre_column[176]$_DFFE_PN0P_/RESET_B    7.89    8.52   -0.64 (VIOLATED)

After the 4.24 ns outside budget, the reset crossed eight buffers of its
fanout tree (4.3 ns, mostly ``sg13g2_buf_1`` at fanout 8) to reach the
window registers. A run a few minutes earlier, on slightly older RTL, had
built the same tree faster and met recovery by 1.09 ns, so the slack depended
on how the resizer happened to buffer the net. The reset and the scan enable are the two inputs that reach
every register of the partition, while each data input reaches one port
register.

The fix is in the constraints: ``rst_n`` and ``scan_en`` now leave 70% of
the period inside the partition (input delay 0.3 x 8.474 = 2.542 ns from the
mean register arrival), and the other ports keep the even split. The top's
reset synchronizer sits in the band below the partition, so 2.5 ns covers its
clock-to-output and the route to the south pins. ``signoff/mrc_fill.toml``
states the same budgets. Rerun of the same flow on the same RTL:

==============================  ============  ============
placed, slow corner             before        after
==============================  ============  ============
setup WNS (ns)                  -0.635        +0.471
setup TNS (ns)                  -73.9         0
worst path                      rst_n         tag_window
                                recovery      select
design area (um2)               644,024       642,574
==============================  ============  ============

The figures come from a timing session on ``3_place.odb`` at the slow
corner, with placement parasitics and ideal clocks. Hold was not
judged at this stage.
