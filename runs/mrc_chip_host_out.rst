mrc_chip host_out window at first placement
===========================================

We ran the flat timing of the host_out interface on the placed ``mrc_chip``
(``make chip-host-out-timing``), one corner per session with propagated
clocks and placement parasitics. The
script reads the worst setup and hold slack of every DDR line against the
forwarded clock, so the slacks give directly when the data change after the
forwarded edge. The window of the specification is 1.05 to 4.9 ns at both
corners. The clock tree is not built yet, so the io_clk net to the launch
groups is one unbuffered net and its slew (about 1 ns at slow) enters both
the clock and the data lines alike.

Forwarded clock latency
-----------------------

With ``io_clk_out`` made by ``-divide_by 1`` the timer traced the
forwarded clock through the clock line's launch flop (clock to Q, then the
multiplexer's A1 input), not through the multiplexer select::

    0.88 ^ u_core.u_host_out.u_clock_line.u_clock_inverter/Y (sg13g2_inv_2)
    1.02 ^ u_core.u_host_out.u_clock_line.u_rise_flop/Q (sg13g2_dfrbpq_1)
    1.13 ^ u_core.u_host_out.u_clock_line.u_mux/X (sg13g2_mux2_2)

That flop holds a constant, so the edge at the pin really comes from the
select. The clock is now created ``-combinational`` and its latency runs
through ``u_mux/S``. The same placement at fast then read a hold slack of
-0.71 ns instead of -0.92 ns.

The I/O clocks are also propagated in the SDC from the start. With ideal
clocks the flow compared data that had gone through two pads with a
forwarded clock of zero latency, and placement reported a false -4.48 ns.

Launch group placement
----------------------

The first placement left the groups where global placement put them. The
forwarded clock's multiplexer sat 930 um from its pad, against 68 to 162 um
for the data lines (DR-9). ``flow/mrc_chip/launch_groups.tcl`` now places
every group in one row of the east band, level with its own pad and ending
at the core edge, and fixes it before global placement. The east pad order
starts one pad lower, so the whole host_out group lies below the partition.

=====================================  ===========  ===========
last cell to pad pin                   before       after
=====================================  ===========  ===========
forwarded clock line                   930.3 um     48.1 um
data, valid and tag lines              67.8-161.9   47.4-49.2
=====================================  ===========  ===========

Window
------

With the four delay cells of the RTL (``DELAY_CELLS`` = 4), every line moves
the same way, so one line stands for all eleven. On the last placement::

    host_out_data[0]   setup  1.267  hold  0.310  early 1.360  late 3.633  (slow)
    host_out_data[0]   setup  3.285  hold -0.758  early 0.292  late 1.615  (fast)
    HOST_OUT FAIL fast: 11 lines miss the window

The data change 0.29 ns after the forwarded edge at fast, 0.76 ns too early.
On the placement before it, a scratch session added delay cells in front of
each data pad to find the chain length that would serve. No length meets
both corners:

===========  ===============  ===============
chain cells  fast, earliest   slow, latest
===========  ===============  ===============
4            0.341 ns         3.568 ns
6            0.811 ns         4.739 ns
7            1.046 ns         5.325 ns
8            1.281 ns         5.911 ns
===========  ===============  ===============

Swapping the data and clock pads to ``sg13g2_IOPadOut16mA`` moved these by
less than 0.03 ns.

Cause
-----

- The output pad rises slower than it falls at 10 pF (1.92 against 1.39 ns
  at fast, 4.43 against 3.72 ns at slow). Hold pairs a falling data line
  with a rising forwarded clock and setup the reverse, so the asymmetry is
  lost twice from the window.
- The io_clk path to the multiplexer selects is data for these checks and
  gets no reconvergence credit, so the 5% derates apply to it in full. They
  take more once the tree adds its insertion delay.
- A ``sg13g2_dlygate4sd3_1`` chain is 2.5 times slower at slow than at fast,
  which leaves the plan's slot of a few tenths of a nanosecond no room for
  the items above.

A longer chain alone cannot close this. The chain would have to delay a
falling edge by about 0.5 ns more than a rising one, or the interface needs
another structure. Until then the window stays open at the fast corner.

Not run
-------

The tree, routing and extraction are not built yet, so these are placement
estimates. The host_in capture of DR-1 was not part of this run.
