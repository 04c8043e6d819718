Clean make signoff of e5cff22: the chip laid out again with the host_in fix
===========================================================================

Run make_signoff_7 is one ``make signoff`` on a fresh clone of commit
e5cff22, with an empty ``build/``, started at 10:49 with the default
threads (8 for the flow, 6 for the partition's sign-off, 12 for the chip's)
on a machine of 15 cores and 47 GB. The commit held release 1.3's design
with the mended room term of ``host_in_ready`` in ``rtl/chip/mrc_host_in.v``,
the chip bench's new framing cases, and the chip's floorplan check inside
``make signoff``. The chip was therefore synthesized and laid out again.

   MAKE SIGNOFF FAIL: 4 steps failed

The whole target took 77 minutes: partition to GDS 39, chip to GDS 23,
partition sign-off 16 beside it, chip sign-off 14 (DRC 800 s, LVS 273 s),
own checks 1.

Results
-------

The partition is unchanged and its sign-off repeats run make_signoff_6 to
the last figure. The summary lines, where for flat timing and insertion the
failing line of the step's log, shortened, stands in place of the last
verdict line that the summary printed:

.. code-block:: text

   mrc_fill       pass  SIGNOFF PASS mrc_fill: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   mrc_chip       FAIL  SIGNOFF FAIL mrc_chip (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, fault
   floorplan      pass  FLOORPLAN CHECK PASSED
   floorplan-bad  pass  FLOORPLAN BAD INPUT PASS: the check fails on a pad moved from the west to the east side
   scan-flush     pass  SCAN FLUSH PASS: 36608 bits compared over 13745 cycles
   xprop          pass  XPROP PASS: 336 samples of 11 control output bits from 1203 to 2203 ns, none unknown
   fill-loop      pass  FILL LOOP PASS: 6 stages, limit 6
   flat-timing    FAIL  (func slow) worst setup -0.367 ns, worst hold 0.238 ns, negative setup slack
   utilization    FAIL  UTILIZATION FAIL flat utilization 0.522 (target 0.53 within 0.005), mrc_chip 0.690, mrc_fill 0.591
   insertion      FAIL  io_clk rise skew 0.613 ns (limit 0.600), insertion 3.564 ns (limit 3.500); scan_clk rise skew 0.697 ns
   hold-share     pass  HOLD SHARE PASS hold buffers 25768.1 um2 of 672095.5 um2, 3.83% (limit 8.0%)
   spares         pass  SPARES PASS 364 spare cells in 26 clusters, 1.67% of the standard-cell area, 0 used, the rest with inputs tied
   decap          pass  DECAP PASS mrc_chip: 8175 cells, 246.3 pF, 94037 um2, 3.13% of the core, every one locked, on its row's sites,

The floorplan check passed on the final chip with every section (density
0.260, utilization 0.691, 5 macros in their orientations, no cell in a
halo, every port on its side, 20, 19, 15 and 18 pads with their supplies,
four scan chains within 0.6%), and failed on the copy with a moved pad.
The same check with the targets of release 1.3 failed 12 times on this
run's placement, on the pad count and supplies of every side.

Causes
------

- **Setup.** Sign-off reads -0.300 ns at slow on ``u_core.u_fill/load_ready``
  to ``u_core.u_segmenter.u_reader.entry_0[25]``, 8 endpoints in all. The
  path runs through ``fanout5505``, a buf_1 that the final ECO's
  repair_design inserted for a fanout violation, into 206 fF (1.30 ns of
  slew, 0.99 ns), and through ``_13729_``, an a21oi_2 into 229 fF (1.16 ns).
  The flow's own final report reads +0.12 ns on the same path, and the
  ECO's repair read +0.35 ns worst before the new buffers were legalized
  and routed, so its pass over paths through the partition (0.4 ns) left
  both drivers alone. Sign-off's slow extraction puts 1.12 times the
  capacitance on every net.
- **Utilization.** The chip's cell area at sign-off fell from 296,221 to
  280,840 um2 (synthesis 11,409 cells against 11,481), so the flat figure
  fell from 0.527 to 0.522, under the 0.525 that the check allows.
- **Clock trees.** The io_clk tree's rise skew reads 0.613 ns and its
  insertion 3.564 ns, and the shift mode's scan_clk skew 0.697 ns, from
  ``u_core.u_fill/u_bank2.read_data[24]`` to ``u_core.u_host_in.write_data[2]``.

Outcome
-------

A one-gate change to the RTL moved synthesis, placement and the trees
enough to break four checks that release 1.3 met with little to spare. The
fix was therefore taken to metal revision 2 of release 1.3, on release
1.3's base layers, which rebuild to their digest (commit e8aeaa2). No
attempt was made to close this layout.
