mrc_chip host_out window at placement
=====================================

The host_out interface is timed flat on the placed ``mrc_chip`` with
``make chip-host-out-timing``, which runs ``flow/mrc_chip/host_out_timing.tcl``
once per corner with propagated clocks and placement parasitics. The script
reads the worst setup and hold slack of every DDR line against the forwarded
clock, so the slacks give directly when the data change after the forwarded
edge. The window of the specification is 1.05 to 4.9 ns at both corners. The
clock tree is not built yet, so the io_clk net to the launch groups is one
unbuffered net (slew about 1.5 ns at slow) that enters the clock and the data
lines alike. The partition is placed from views written in a scratch session
from its clock tree database, so every figure here is an estimate.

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

=====================================  ===========  ===========  ===========
last cell to pad pin                   first        chain only   stretch
=====================================  ===========  ===========  ===========
forwarded clock line                   930.3 um     48.1 um      48.3 um
data, valid and tag lines              67.8-161.9   47.4-49.2    47.9-49.6
=====================================  ===========  ===========  ===========

Delay chain alone
-----------------

With four ``sg13g2_dlygate4sd3_1`` cells in every data line and none in the
clock line, every line moves the same way, so one line stands for all
eleven::

    host_out_data[0]   setup  1.267  hold  0.310  early 1.360  late 3.633  (slow)
    host_out_data[0]   setup  3.285  hold -0.758  early 0.292  late 1.615  (fast)
    HOST_OUT FAIL fast: 11 lines miss the window

A scratch session on an earlier placement added delay cells in front of each
data pad. No length meets both corners:

===========  ===============  ===============
chain cells  fast, earliest   slow, latest
===========  ===============  ===============
4            0.341 ns         3.568 ns
6            0.811 ns         4.739 ns
7            1.046 ns         5.325 ns
8            1.281 ns         5.911 ns
===========  ===============  ===============

Fall stretch stage
------------------

The output pad rises slower than it falls at 10 pF, and the binding hold
check at fast pairs a falling data line with a rising forwarded clock. Every
host_out line, the forwarded clock included, now ends in the same stage in
``mrc_ddr_out``: an ``sg13g2_or2_2`` of the line and its own copy through an
``sg13g2_dlygate4sd2_1``. A rise passes through input A at once and a fall
waits for B, so falls are held back by the delay cell while the clock and
data lines keep one structure and differ only by the chain. The OR drives
the pad in every line, so the pad inputs match too.

The timer does not know that A and B carry one signal. It passed the early
fall through A and the late rise through B, and the stage read as a loss. In
a scratch session with four chain cells and the sd2 stage, the fast earliest
change fell from 0.292 to 0.179 ns. ``constraints/mrc_chip/func.sdc`` now sets
case analysis ``rising`` on every ``u_fall_or/A`` and ``falling`` on every
``u_fall_or/B``, which is how the gate switches. The same session then read
0.420 ns. The early sign-off on the new placement accepts both lines
(``exceptions`` 3 of 3, ``sdc`` 22 of 22).

The stage and the chain were sized in scratch sessions that rebuilt all twelve
lines on the placed database, both corners each:

=====================================  ===============  ===============
chain, stretch delay                   fast, earliest   slow, latest
=====================================  ===============  ===============
4 x sd3, none                          0.292 ns         3.633 ns
4 x sd3, sd2                           0.420 ns         3.847 ns
5 x sd3, sd3                           0.768 ns         4.768 ns
5 x sd3 and sd2, sd3                   0.889 ns         5.083 ns
6 x sd3, sd2                           0.890 ns         5.088 ns
6 x sd3, sd3                           1.003 ns         5.388 ns
=====================================  ===============  ===============

Other mixes of sd1, sd2, sd3 and ``sg13g2_buf_1`` in the chain and the
stage, and ``sg13g2_or2_1`` for the OR, did no better. The best of them miss
the window by about 0.16 ns at fast and 0.18 ns at slow at the same time,
and none meets it. The RTL takes six sd3 cells (``DELAY_CELLS`` = 6) and the
sd2 stage, which balances the two misses with the fewest cell types.

Result
------

``make chip-place`` rebuilt the chip from synthesis with the new RTL, and
``make chip-host-out-timing`` gave::

    host_out_data[0]      -0.186     1.119     2.169     5.086  MISS
    change after the forwarded edge: 2.169 to 5.086 ns, window 1.05 to 4.90 ns
    HOST_OUT FAIL slow: 11 lines miss the window
    host_out_data[0]       2.860    -0.159     0.891     2.040  MISS
    change after the forwarded edge: 0.891 to 2.040 ns, window 1.05 to 4.90 ns
    HOST_OUT FAIL fast: 11 lines miss the window

===========================  ===============  ===============
data change after the edge   chain only       chain, stretch
===========================  ===============  ===============
slow, earliest               1.360 ns         2.169 ns
slow, latest                 3.633 ns         5.086 ns
fast, earliest               0.292 ns         0.891 ns
fast, latest                 1.615 ns         2.040 ns
worst miss                   0.758 ns, fast   0.186 ns, slow
===========================  ===============  ===============

The target now runs both corners before it fails. The window is still open
at both corners.

Why no chain closes it
----------------------

The two binding paths, taken apart from the reports of the new placement:

=========================================  ================  ================
part of the path                           fast, hold at     slow, setup of
                                           the rising edge   the falling half
=========================================  ================  ================
io_clk pad and net to the selects          -0.121 ns         +0.681 ns
DDR multiplexer                            -0.006 ns         +0.019 ns
delay chain, 6 x sd3                       +1.416 ns         +3.749 ns
fall stretch                               +0.139 ns         +0.458 ns
output pad                                 -0.536 ns         +0.180 ns
data change after the edge                 0.891 ns          5.086 ns
limit                                      at least 1.05     at most 4.9
=========================================  ================  ================

- At fast the pad's rise is 1.916 ns late against a fall of 1.380 ns early.
  A sd2 delay is short at fast, so the stage wins back only 0.14 ns of it.
- At slow the binding path is the half launched on the falling edge and
  checked against the next rising edge. The io_clk input pad falls in
  0.935 ns and rises in 0.277 ns, so the forwarded clock's low phase is
  0.66 ns short, and that comes off the window whatever the output lines do.
- At slow the stage adds 0.46 ns to the falling data, although under the
  derates the pad already falls later than it rises there (+0.18 ns).
- The io_clk path to the selects is data for these checks and earns no
  reconvergence credit, so the 5% derates apply to it in full.
- The chain is 2.65 times slower at slow than at fast with the derates. It
  would have to be at least 1.574 ns at fast and at most 3.562 ns at slow, a
  ratio of 2.26.

Host input capture
------------------

``make chip-host-in-timing`` runs ``flow/mrc_chip/host_in_timing.tcl`` on
the same placement, one corner per session. It times the first half of a
pixel (bits 11:0), valid and tile start into the falling-edge flops and the
second half into the rising-edge flops (DR-1), each with the launch edge
selected, and checks that every data pin reaches flops on both edges and
that valid and tile start reach only falling-edge flops:

======================  ===========  ===========  ===========  ===========
check                   slow setup   slow hold    fast setup   fast hold
======================  ===========  ===========  ===========  ===========
first half, falling     5.688 ns     -1.477 ns    4.942 ns     0.028 ns
second half, rising     5.005 ns     -0.455 ns    4.717 ns     0.451 ns
======================  ===========  ===========  ===========  ===========

::

    first half, valid, tile start  fall    fall    hold     -1.477         12  MISS
    second half                    rise    rise    hold     -0.455         12  MISS
    HOST_IN FAIL slow: 2 checks miss
    HOST_IN PASS fast

Setup holds about 5 ns at both corners. Hold fails at slow because the
capture flops see io_clk 3.4 ns after the pin edge (input pad fall 0.94 ns,
the clock multiplexer on the unbuffered net 1.65 ns, inverter 0.65 ns) while
the data take 0.35 ns. Hold repair after the tree has to add that delay on
the 12 data inputs, and the setup margin leaves room for it.

OpenSTA keeps arrivals from a search filtered by clock edge and cut paths out
of the next one (a search through all 14 ports found only 12 endpoints after
a search from the falling edge). The script clears arrivals before every
search.

The script failed as intended on two scratch copies of the SDC. With the
host_in_data input delay raised to 11.0 ns it read ``-0.945`` and ``-1.283``
setup at fast and ``HOST_IN FAIL fast: 2 checks miss``. With a false path
from ``host_in_data[3]`` to the falling edge it read ``HOST_IN MISS
host_in_data[3] reaches no falling-edge flop``.

Other checks
------------

- ``signoff run signoff/mrc_chip.toml --only lock,design,bench -j 3`` passed
  lock, design and bench (15 of 15 items), ``bench_stall_cycles=0``.
- ``tests/xprop/run.sh`` passed (336 samples of 11 control output bits, none
  unknown).
- The early sign-off on the new placement, with a scratch configuration that
  names the scratch partition views, passed lock, constrained, sdc and
  exceptions.

Open
----

- The host_out window misses by 0.159 ns at fast and 0.186 ns at slow.
- Once the tree is built, 10% of the insertion delay that it adds on the
  host_out branch comes off the window at each corner, for the reason above.
- A scratch session that also delayed the rising edge of each line's select
  and launch flops with an ``sg13g2_and2_1`` of io_clk and its copy through
  an sd3 cell (every line alike, case analysis as above) read 0.984 and
  4.926 ns, so it still misses. It moves those flops 0.4 to 1.1 ns away from
  the other port registers, and its delay at slow was inflated by the
  unbuffered clock slew. It is not in the RTL.
- A launch in which the pin changes at a flop output, such as the XOR of a
  rising-edge and a falling-edge flop, would earn the shared clock path its
  reconvergence credit. With the forwarded clock as a ``-divide_by 1``
  generated clock, the timer took the rising-edge latency through the
  falling-edge flop in a scratch session, so this was not evaluated further.
  Either structure changes the plan's host output design.
- Hold of the host_in capture is not repaired, and the tree, routing,
  extraction and the rest of sign-off were not run.
