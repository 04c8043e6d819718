Partition views at the chip's clock slew (trial, not landed)
===========================================================

Run views_slew tries the fix for the flat timing miss of run make_signoff
(-0.019 ns at slow on ``u_core.u_fill/u_load.load_ready`` to
``u_core.u_segmenter.u_reader.entry_0[9]``). The partition's views were
written with an ideal edge at the clock port, and read its clock tree path
0.029 ns shorter than the chip's 0.05 ns slew at that pin gives, so the
chip's final ECO lifted its own earliest leaves against too early a
partition.

The trial, in a checkout of commit a7b8edc with one line added to the view
script before ``write_timing_model``:

.. code-block:: text

   set_input_transition 0.05 [get_ports core_clk]

The partition's database, GDS and sign-off run were those of run
make_signoff, since the partition's own flow does not read the views. Its
views were written again (``make fill-abstract``), and the chip was rebuilt
from synthesis with them (``make chip-final``, 8 threads), then signed off
in full (``signoff run signoff/mrc_chip.toml -j 12``, without ``--record``).
The change is not on main, because the chip's sign-off does not pass.

Results
-------

The slow view's clock tree path rose by 0.029 ns (``min_clock_tree_path``
1.378 to 1.407 ns). The chip's tree stage read the partition's window from
2.589 ns (2.559 ns before), and the final ECO, with the partition's latest
register at 2.746 ns late (2.710 ns before), lifted 112 leaves by one stage
each (18 before):

.. code-block:: text

   [INFO FLW-0990] host_out window: slow setup -0.059 ns, fast hold 0.137 ns, 1 clock line stages
   [INFO FLW-0994] core tree, late latencies: partition latest 2.746 ns, pad 0.328 ns, bound 2.426 ns; 112 leaves lifted by 112 stages, earliest before 2.334 ns

The project's own checks on the chip's sign-off netlist and parasitics of
this run, with the partition's of run make_signoff:

.. code-block:: text

   core_clk           0.163     0.214  u_core.u_fill/u_lanes.g_lane[1].u_lane.g_channel[0].pair3[7]$_DFF_PN0_/D
   io_clk             1.976     0.383  u_core.u_host_in.low_half[7]$_DFF_NN0_/SCD
   io_clk_out         0.085     1.732  host_out_tag[0]
   FLAT TIMING PASS func slow: worst setup 0.000 ns, worst hold 0.214 ns
   FLAT TIMING PASS func fast: worst setup 0.000 ns, worst hold 0.029 ns
   FLAT TIMING PASS shift slow: worst setup 0.000 ns, worst hold 0.214 ns
   FLAT TIMING PASS shift fast: worst setup 0.000 ns, worst hold 0.093 ns
   INSERTION PASS core_clk rise skew 0.556 ns, insertion 2.782 ns, io_clk rise skew 0.328 ns, insertion 3.338 ns, io_clk fall skew 0.433 ns, insertion 3.113 ns, spi_sck rise skew 0.214 ns, insertion 1.634 ns

Flat timing passes at every corner and mode, and core_clk skew falls from
0.587 to 0.556 ns. The host_out window's setup margin at slow falls from
+0.105 to +0.085 ns, and the io_clk insertion rises to 3.338 ns against
3.5 ns.

The chip's sign-off run fails one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 78 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place3611/X 302.5 fF (at most 300)

``place3611`` is a ``sg13g2_buf_1`` from placement that drives the I/O
reset net (``u_core.io_rst_n``) to seven loads; the rebuilt placement left
it 2.5 fF over the limit, and the flow's repair did not size it. Every other
group that had ended passed, slack and lvs included; the run was stopped
before drc, levels and goals ended, since its verdict could no longer be a
pass.

What is left
------------

Landing the view change needs the capacitance miss mended in the flow,
then the chip rebuilt and signed off, and ``make signoff`` from a clean
checkout again; none of that was run. Until then flat timing stays open
in the pending list with the figure of run make_signoff.

Later
-----

The view change went on main with commit 833341a, at the slew measured
for each corner, together with the capacitance fix of run eco_modes; run
make_signoff_2 built and signed off both levels with it.
