Partition setup repair on both Liberty revisions (trial)
========================================================

Run fill_setup4 tries a fix for review finding SP-6: on the kit's standard
cell Liberty revision 0.1.4 two partition register paths missed setup at
slow (run mrc_fill_outline, repeated by run make_signoff), while the flow
and sign-off read the platform's revision 0.1.3.

The cause, from the path on sign-off's parasitics of run make_signoff with
revision 0.1.4 loaded (``sta``, slow corner): the source bank select
``u_control.source_bank[1]`` fans out through a buf_2 and three buf_1
stages to lane 1's ring multiplexers, and the path ends in an xnor2_1 that
drives the register's D pin through 52 fF with 0.69 ns of slew, which
raises the register's setup time to 0.51 ns:

.. code-block:: text

   Startpoint: u_control.source_bank[1]$_DFFE_PN0P_
   Endpoint: u_lanes.g_lane[1].u_lane.g_channel[0].pair3[7]$_DFF_PN0_
      7    0.092    0.477    0.679    2.405 v u_control.source_bank[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      8    0.080    0.510    0.509    4.690 ^ place7897/X (sg13g2_buf_1)
      2    0.057    0.886    0.750    6.367 ^ _20994_/Y (sg13g2_o21ai_1)
      1    0.052    0.687    0.589    9.262 ^ _32835_/Y (sg13g2_xnor2_1)
                           -0.513    9.208   library setup time
                                    -0.062   slack (VIOLATED)

The route stage's repair on the extracted routes (the partition's
post-route script) repaired hold, slew and capacitance at every corner,
but not setup. The trial adds a setup repair there, at every loaded corner
(slow, fast and slow4, the revision 0.1.4 corner), for endpoints under
0.05 ns.

How it was run
--------------

A checkout of commit ed2cc70 with the change, whose build folder took the
partition's flow results of run make_signoff up to global route; the route
and final stages ran again (``make fill-final``, 8 threads, 57 minutes).
Then ``signoff run signoff/mrc_fill.toml --only timing`` on the result,
and ``sta`` with revision 0.1.4 on that run's netlist and slow parasitics.

Results
-------

The repair started from -0.23 ns over the three corners and ended with no
endpoint under its margin, resizing six cells and swapping pins on three:

.. code-block:: text

      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.232 | ... | u_bank2.wdata_q\[87\]$_DFF_PN0_/D
   final |       0 |       6 |        0 |      0 |     3 |    +0.0% |    0.065 | ... | u_lanes.g_lane\[1\]...pair3\[7\]$_DFF_PN0_/D
   [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.

Sign-off's timing group on revision 0.1.3 (the run is no sign-off, since
``--only`` leaves the other groups out):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 70 s
   PASS  slack        36 of 36 items passed, 70 s
   figures: period_ns=8.474 setup_slack_ns=0.21366 hold_slack_ns=0.1016 timed_endpoints=16355

On revision 0.1.4, at slow, on sign-off's parasitics:

.. code-block:: text

   u_lanes.g_lane[1].u_lane.g_channel[0].pair3[7]$_DFF_PN0_/D    +0.004   (was -0.062)
   u_lanes.g_lane[1].u_lane.g_channel[0].pair2[8]$_DFF_PN0_/D    +0.080   (was -0.03)
   u_lanes.g_lane[1].u_lane.g_channel[2].pair3[7]$_DFF_PN0_/D    +0.093
   scan_out[0] (output port)                                      -0.158   (was -0.157)

Every register path meets on both revisions. One port path does not: the
last flop of scan chain 0 reaches ``scan_out[0]`` through two
``sg13g2_dlygate4sd3_1`` hold delay cells (1.26 ns at slow) against the
port's functional output budget of 4.237 ns; it meets on revision 0.1.3.
The repair did not mend it, and its cause was not traced further.

The change went on main with commit 8997db8; the clean ``make signoff`` of
that commit rebuilds the partition with it.
