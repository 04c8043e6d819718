Function checks of both levels
==============================

``signoff run --only lock,design,bench,mutants`` ran on both levels at the
commit of the fill control fix (6eeeebb), four cores each.

First mutant run
----------------

The first mutant run failed at both levels before any mutant was drawn::

    error run: with no mutant on, run test=passes30 of mrc_fill_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL, after: cycle 2434: tile 0
    (fill_passes30 tile 0), unload pixel 1 (line 0, column 1): 000000,
    expected 1cc494

    error run: with no mutant on, run test=workload of mrc_chip_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL (10 errors), after:
    [39890.000 ns] ERROR class map word 0 of chip_workload tile 0: got
    0x0001, expected 0x5555

Verilator warned on the netlist that Yosys wrote::

    %Warning-SELRANGE: mutated.v:2023:25: Extracting 192 bits from only 24 bit number
     2023 |   assign _0853_ = _2792_[$signed(_0852_) +: 192];

The unload queue of the partition and the class and threshold tables of the
analyzer were written through a part-select with a variable base
(``queue[write_pointer*24 +: 24] <= ...``). Yosys turns such a write into a
shifted mask whose select runs out of range, and Verilator reads it
differently from the source. A test build with the clock gate model replaced
by a plain wire failed the same way, so the gate was not the cause. The
writes now loop over the entries with a compare, which gives the same logic
with constant part-selects, and the mutant runs pass.

Results
-------

=========  ============  ======================  ==============================
level      bench runs    mutants, all / control  survivors left
=========  ============  ======================  ==============================
mrc_fill   11, all pass  28 of 30 / 19 of 20     9, 31, 104
mrc_chip   12, all pass  27 of 30 / 20 of 20     12, 24, 28
=========  ============  ======================  ==============================

The table is from ``signoff run --only bench`` and ``--only mutants`` on the
RTL of the sequenced soft reset and per-tile settings. The bars are 26 of 30
and 14 of 20. Figures: ``bench_pass_overhead_cycles``
8, ``bench_stall_cycles`` 0.

Three survivors of the first draw (fill 93, chip 2 and 16) were caught by
new checks: the fill bench now holds ``stat_fill_cycles`` in every cycle up
to the next ``stat_done``, the chip bench fails ``host_in_ready`` low while an
open tile has two or more pixels to come, and a new chip run holds
``host_out_ready`` low for 50 us in the middle of a background.

These survivors change nothing that a port shows, as far as they could be traced
in the RTL, so no check at the ports can catch them:

- fill 9, the lane clock gate's ``scan_en`` inverted: the gate then passes
  every clock, and the lane registers are rewritten before any use. Only
  power and the shift of the stitched netlist change. The fill bench passes
  with ``scan_en`` held at 1 on both the design and the mutant.
- fill 31, ``u_bank1.read_q`` stuck at 1: the macro passes each written word
  to its output, and that data reaches only the lead-in steps of a pass, where
  the first column masks it as holes.
- fill 104, ``step`` never reset: it is cleared in the edge where
  ``fill_active`` rises, and every use is gated by ``fill_active`` or by the
  lane clock.
- chip 12, output FIFO ``storage`` never reset: an entry is read only after it
  has been written since the last reset, because both ends of the FIFO reset
  together.
- chip 24, the partition's ``first`` (pixel 0 of a tile taken) inverted: the
  chip holds ``cfg_pass_count`` at the tile's own value for the whole load of
  that tile, so a sample at any other pixel gives the same count. The
  partition's bench catches it (``pass_change`` and ``ports`` fail with
  PASS_COUNT 30 done in 72 cycles), which was run once on a copy with the
  mutation made by hand.
- chip 28, the soft reset request flop never reset: its input is 0 while
  ``rst_n`` holds the register file in reset, so the first core_clk edge of
  the reset clears it, and no bench run releases ``rst_n`` before that edge.

Not run here: coverage, gate-level simulation.
