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

Third attempt: the spread
-------------------------

The routed chip of run ``chip_eco`` was timed again, one corner per session,
with the sign-off netlist and SPEF, the constraints of
``constraints/mrc_chip/func.sdc`` and the libraries of
``flow/mrc_chip/host_out_timing.tcl``. The sessions reproduce sign-off
exactly (-0.795 ns setup at slow on ``host_out_data[0]``, -0.137 ns hold at
fast on ``host_out_data[5]``). Each binding path was split into its segments
twice, once with the 5% derates and once without, so that the nominal part
and the derate part of every term are known. Fixes were then tried on copies
of the routed database, edited by script. New cells and nets in a copy are
unrouted and carry pin capacitance only, so those figures are estimates
within about 0.03 ns.

Terms of the data change
~~~~~~~~~~~~~~~~~~~~~~~~

The window is 1.05 to 4.9 ns after the forwarded edge. The table gives the
contribution of each term to the data change of ``host_out_data[5]`` after
its forwarded edge, on the pin paths that really switch the line (through
the select of the DDR multiplexer). The earliest change at slow and the
latest at fast are in the window by over 1 ns and are shown for the spread.

======================================================  ========  ========  ========  ========
term (ns)                                               slow      slow      fast      fast
                                                        earliest  latest    earliest  latest
======================================================  ========  ========  ========  ========
delay chain, six ``dlygate4sd3``, nominal               3.361     3.566     1.492     1.462
(a) io_clk input pad and clock multiplexer, nominal     -0.024    +0.660    -0.010    +0.266
(b) output pad rise against fall, with the fall         -0.194    +0.193    -0.215    +0.014
stretch, nominal
(c) 5% derates, no reconvergence credit                 -0.909    +0.884    -0.352    +0.375
(d) tree branches and DDR multiplexer, nominal          -0.100    +0.050    -0.002    +0.030
change after the forwarded edge                         2.134     5.353     0.913     2.147
======================================================  ========  ========  ========  ========

- (a) The host_in_clk pad falls in 0.63 to 0.70 ns and rises in 0.10 to
  0.11 ns at slow, and the clock multiplexer adds 0.09 ns, so the low phase
  reaches the launch groups 0.66 ns short (0.27 ns at fast). Only the half
  launched at the falling edge and checked against the next rising edge
  loses it. The other half gains it (1.06 ns setup slack at slow against
  -0.45 ns).
- (b) At 10 pF the ``IOPadOut30mA`` rises slower than it falls by 0.225 ns
  at slow and 0.373 ns at fast. The fall stretch holds falls back by
  0.418 ns at slow and 0.158 ns at fast, so it over-corrects by 0.19 ns at
  slow and leaves 0.215 ns at fast. Clock and data already use the same pad
  and load. The kit's bidirectional pads have the same input tables as
  ``IOPadIn``, so no pad change reduces (a).
- (c) The derates are the largest term: 0.88 ns each way at slow and
  0.35 ns at fast. At the slow latest change they fall on the output pads
  (0.403 ns), the chain (0.178 ns), the io_clk path from the pad to the mux
  selects (0.241 ns) and the rest (0.061 ns). Because the line changes at
  the multiplexer select, io_clk is the data of these paths, and the timer
  gives no reconvergence credit for the 2 ns of io_clk path that the
  forwarded clock shares, wherever the branches part.
- (d) The paths that sign-off reports at slow start at the launch flops,
  whose output the multiplexer does not show until its select changes
  (0.28 to 0.34 ns above the pin path, 5.695 ns on ``host_out_data[0]``).
- (e) The eleven lines differ by 0.039 ns at slow and 0.015 ns at fast.
  ``host_out_data[7]`` and both tag lines hang on the clock line's leaf,
  which is loaded with 0.126 pF. The pad routes are 47.9 to 49.6 um.

Within the slow corner the change spreads 3.22 ns: 1.79 ns of derate,
0.68 ns of duty-cycle distortion, 0.39 ns of pad asymmetry and stretch and
0.36 ns of chain and branch rise against fall. At fast it spreads 1.23 ns.
On these terms the chain would have to be at most 3.29 ns at slow (late)
and at least 1.56 ns at fast (early), a ratio of 2.12. The kit's cells are
2.56 to 2.69 times slower at slow late than at fast early (``buf_1`` 2.56,
``dlygate4sd3`` 2.64, ``dlygate4sd1`` 2.69), so no choice of chain cell
closes the window while the spread stays.

Fixes
~~~~~

Launch from the flops (``rtl/chip/mrc_ddr_out.v``). Each data, valid and tag
line is now the XOR of a rising-edge and a falling-edge flop, and each edge
changes one of them, so the pin changes at a flop output without glitches.
The rising-edge flop takes the bit of the high phase at the rising edge, and
a third flop holds the bit of the low phase from the same edge for the
falling-edge flop. The timer now credits the clock path that the launch
flops share with the forwarded clock (0.28 ns at slow, 0.12 ns at fast).
The XOR takes ``Q_N`` of both flops, so the scan chain on ``Q`` does not load
the launch. With ``Q`` the worst setup at slow was -0.723 ns, with ``Q_N``
-0.549 ns, because ``Q`` also carries the scan chain to the next group. The forwarded clock line keeps its multiplexer and its
``-combinational`` generated clock. The pins carry the same bits in the
same halves, and the bench passes.

Duty stage at the host_in_clk pad (``rtl/chip/mrc_clock_duty.v``). An AND of the
pad's clock and its own copy through ``dlygate4sd3`` and ``dlygate4sd1``
delays the rising edges by 0.74 ns at slow and 0.32 ns at fast, in front of
the functional input of the io clock multiplexer. It serves every io_clk
register, so the skew per edge is unchanged, and the latest io_clk clock
pin moves from 2.98 to 3.31 ns at slow (3.5 ns limit). The case analysis
that it needs is written like that of the fall stretch.

=====================================================  =======  =======  =======  =======
worst line, both halves (ns)                           slow     slow     fast     fast
                                                       setup    hold     setup    hold
=====================================================  =======  =======  =======  =======
routed chip (sign-off)                                 -0.795   +1.086   +2.629   -0.137
launch from ``Q_N`` of the flops                       -0.549   +1.617   +2.705   +0.027
and the duty stage at the pad                          +0.257   +1.617   +2.788   +0.027
=====================================================  =======  =======  =======  =======

The data change then spans 2.667 to 4.643 ns at slow and 1.077 to 2.112 ns
at fast, against 2.136 to 5.695 and 0.913 to 2.271 ns before.

Tried and not taken, each on a copy of the routed database:

====================================================================  ===========  ===========
change                                                                slow setup   fast hold
====================================================================  ===========  ===========
false path through the multiplexer data inputs (old structure)        -0.490       -0.137
old structure and the duty stage, with that false path                +0.144       -0.178
duty stage in every launch group, launch from ``Q``                   -0.006       +0.006
duty stage at the pad, launch from ``Q``                              +0.077       +0.049
forwarded clock also as an XOR of flops (``-edges {1 2 3}``)          +0.417       -0.099
multiplexer wired as the XOR, select from the falling-edge flop       -0.034       +0.056
fall stretch removed (change against the adopted design)              +0.03        -0.12
one ``buf_1`` more in every chain (against the adopted design)        -0.11        +0.04
clock line select on the launch flops' leaf (against the adopted)     +0.03        +0.01
====================================================================  ===========  ===========

The duty stage inside the launch groups leaves the launch flops' rising
edges about 0.8 ns behind every other io_clk register and pays derates on
its cells without credit. A forwarded clock made by flops matches the data
cells nominally, but adds uncredited derate on its own clock to Q and XOR.

Checks
~~~~~~

``flow/mrc_chip/host_out_timing.tcl`` now reports each line twice, for the
half launched at each io_clk edge, and fails a line whose worst path does
not start at ``Q_N`` of its launch flops. On the routed chip of
``chip_eco`` it fails as it should::

    host_out_data[0]   low      -0.795     1.087     2.137     5.695  u_core.u_host_out.data_line[0].u_line.u_rise_flop/Q  MISS, not launched by a flop
    HOST_OUT FAIL slow: 22 of 22 line halves miss the window

On the copy with the new launch and the duty stage::

    change after the forwarded edge: 2.667 to 4.643 ns, window 1.05 to 4.90 ns
    HOST_OUT PASS slow
    change after the forwarded edge: 1.077 to 2.112 ns, window 1.05 to 4.90 ns
    HOST_OUT PASS fast

- ``signoff run signoff/mrc_chip.toml --only lock,design,bench`` passed
  (lock 2, design 14 and bench 17 of 17 items, ``bench_stall_cycles=0``).
  With the duty stage applied as well, design and bench passed again.
- ``tests/xprop/run.sh`` passed (336 samples of 11 control output bits).
- ``signoff run --early`` on the synthesized netlist passed exceptions
  (3 of 3), constrained (19 of 19) and sdc (22 of 22), with and without the
  duty stage (26 and 28 exceptions counted).
- Synthesis and floorplan of the new outline place 171 launch cells in the
  east band. The ``tag[0]`` group lies 144.8 um from its pad and ``tag[1]``
  58.5 um, because the rows beside the partition are 4.8 um wide, and the
  other groups 47.7 to 48.7 um.

Open after the third attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure above rests on the first pass's routed chip with the new cells
unrouted. The rebuilt chip of run chip_outline is recorded in
``runs/chip_outline.rst``.
