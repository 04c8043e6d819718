Revision 1 bench: fill_late and REVISION
========================================

Revision 1 adds the interrupt event fill_late (bit 2 of IRQ_ENABLE and
IRQ_STATUS) and the read-only REVISION register at 0x0D to the register file
of ``mrc_chip``, as the Interface note gives under Registers, Revisions and
Interrupt events. The frozen ``rtl/``, ``tb/`` and ``design.json`` stay as
release 1.3 left them. ``make eco-source`` copies ``rtl/`` and ``tb/`` to
``build/eco/rev1/src`` and applies the revision's patches there: the RTL
change and the bench change, which touch different files.

The tests were written from the Interface note and run on the patched RTL.

Chip bench
----------

The new cases are folded into existing runs, so the bench keeps its twelve
runs and ``eco/rev1/design.json`` is unchanged. Every case goes through the
pins.

===========  ==================================================================
run          cases added
===========  ==================================================================
spi          REVISION reads 0x0001 and ignores a write; IRQ_ENABLE holds bits
             2:0 and reads 0 in bits 15:3; every address from 0x0E to 0x7F
             reads 0; frame_error does not raise ``irq`` with only tile_done
             and fill_late enabled; a write of 1 to fill_late leaves
             frame_error set
rst_n        the reset values, REVISION included, after each ``rst_n``
limits       FILL_CYCLES and IRQ_STATUS after the tiles of 63 passes (event)
             and of one pass (none); tiles of 33 and 34 passes; enable and
             disable of fill_late with ``irq``; no event while FILL_CYCLES
             holds a late count; a clearing write in the core cycle of the
             event
reset_close  CTRL.core_reset in the middle of a tile's passes, and
             CTRL.io_reset three core cycles before a tile's passes end
===========  ==================================================================

The fill_late tiles are tile 0 of the limit case and tile 1 of the workload
case, which have no text block under their thresholds. They have no holes,
so their words are the same for every PASS_COUNT and the receiver still
checks every word. The bench reads FILL_CYCLES after every such tile, expects
fill_late when it is above 2,417 and only then, and holds it to PASS_COUNT x
(256 / LANES) to PASS_COUNT x (256 / LANES + 12), the plan's cost of a pass.
At four lanes the two pass counts either side of the limit read:

==========  ===========  ==================
PASS_COUNT  FILL_CYCLES  IRQ_STATUS
==========  ===========  ==================
33          2,376        0x0001
34          2,448        0x0005 (fill_late)
==========  ===========  ==================

No PASS_COUNT gives 2,417 or 2,418 at the pins, since a pass is 72 cycles,
so the exact limit is tested at the register file's ports (below).

The SPI port sets no core cycle for a write, so the bench aims the clearing
write at the event's cycle. With fill_late alone enabled, ``irq``
marks the core edge of an event and of a clearing write, one cycle late in
both cases. The bench measures both delays once: the clearing write's from
its edge 23, which it places midway between two core_clk edges so that the
write always lands in the same cycle, and the event's from the edge that
took the tile's last pixel. The tile crosses into the core domain once, so
the event's edge is the first core edge after a fixed delay. Each tile then
narrows that delay from what ``irq`` shows: a gap when the write came first,
a pulse when it came after an event on a clear bit. The write met the event
at the third tile::

    [565720.000 ns] clearing write in or before the cycle of the event
    [630320.000 ns] clearing write 1 core cycles before the event
    [694920.000 ns] clearing write met the fill_late event at tile 3

The soft reset cases use the same measured delays. CTRL.core_reset lands
in the middle of the passes of a tile of 63 passes, and the tile is dropped
with FILL_CYCLES unchanged. CTRL.io_reset lands three core cycles before the
passes of a tile of 62 passes end, so FILL_CYCLES is loaded while the bit is
set and before the datapaths enter reset. The bench fails unless FILL_CYCLES
shows that load. In both cases IRQ_STATUS stays 0 and ``irq`` never rises::

    [601216.000 ns] CTRL.io_reset as the fill passes end: ports closed at rising edge 4 of host_in_clk after edge 23
    [607916.000 ns] FILL_CYCLES loaded with 4464 while CTRL.io_reset was set

The tile sent after each reset is another tile with the case's own
PASS_COUNT, so any word of the dropped tile would be seen.

Receiver fix
------------

The REVISION read added one SPI frame to the reset values that the ``rst_n``
run reads, which moved its second ``rst_n`` by 1.65 us. The run then
failed::

    [134319.100 ns] ERROR host_out_valid high during a reset

``rst_n`` fell while ``host_out_clk`` was high. The chip pulls
``host_out_clk`` low at once, and the receiver's sample at that falling edge
took the first half of the word in flight, after it had already marked the
reset. That word is one that ``rst_n`` cuts, which the Interface note allows.
The receiver now counts a word sampled at a falling edge made by ``rst_n``
itself as cut, and still fails one at any other edge in a reset. The run
passes with one word cut.

Register file bench
-------------------

``make check-eco-regfile`` runs ``make eco-source``, builds
``tb/regfile/mrc_regfile_tb.sv`` of the patched copy with the register file
and its synchronizer in Icarus, and passes only on the bench's pass line. It
loads FILL_CYCLES with 2,417 and 2,418, 0 and 65,535, holds a late count
without ``stat_fill_done``, loads late counts with each CTRL bit set, and
checks ``irq``, the enable and the write of 1 to clear. The clearing write is
placed one cycle before, in and after the cycle of the event, from delays to
``irq`` that it measures, and the event must follow its load as a tile_done
event follows its pulse::

    irq follows a write request after 5 rising edges and an event after 2
    REGFILE PASS: 87 checks

On revision 0 (``make check-eco-regfile
ECO_REGFILE_RTL=rtl/chip/mrc_regfile.v``) it fails with 27 errors and exit
status 2::

    [161.006 ns] ERROR REVISION after reset, address 0x0d: read 0x0000, expected 0x0001
    [652.498 ns] ERROR IRQ_ENABLE written with all ones, address 0x08: read 0x0003, expected 0x0007
    [1245.678 ns] ERROR FILL_CYCLES loaded with 2418: irq is 0, expected 1
    [1330.418 ns] ERROR FILL_CYCLES loaded with 2418, address 0x09: read 0x0000, expected 0x0004
    REGFILE FAIL: 27 errors in 87 checks
    make: *** [mk/eco_bench.mk:14: check-eco-regfile] Error 1

The same bench also failed on eight register files changed by hand: the
limit compared with ``>=`` or at 2,416, a clearing write that wins over an
event, no CTRL term, only CTRL.core_reset in it, no ``stat_fill_done`` term,
the event one cycle late and bit 2 left out of ``irq``.

Results
-------

Before is the release 1.3 bench on the revision 1 RTL, after is the patched
bench. Times are simulated, from ``signoff run signoff/mrc_chip_rev1.toml
--only lock,design,bench``.

===============  ================  ================
run              before            after
===============  ================  ================
workload         pass, 181 us      pass, 181 us
mixed            pass, 180 us      pass, 180 us
limits           pass, 313 us      pass, 699 us
nofill           pass, 80 us       pass, 80 us
backpressure     pass, 210 us      pass, 210 us
rst_n            pass, 251 us      pass, 254 us
reset_close      pass, 311 us      pass, 679 us
resume_mid_tile  pass, 126 us      pass, 126 us
pages            pass, 240 us      pass, 240 us
reset_full_bank  pass, 723 us      pass, 723 us
spi              fail, 3 errors    pass, 491 us
framing          pass, 140 us      pass, 140 us
===============  ================  ================

The twelve runs take 3.8 s of simulation together (``rtl_simulation_s``
3.832), against 40 s. The watchdogs of limits and reset_close went from
900 us to 1,500 us, and that of spi from 500 us to 600 us. The release
bench failed spi on bit 2 of IRQ_ENABLE and on 0x0D, which it took as
unused::

    [83822.300 ns] ERROR all ones: IRQ_ENABLE reads 0x0007, expected 0x0003
    [116272.300 ns] ERROR unused address: address 0x0d reads 0x0001, expected 0x0000

On revision 0 the patched chip bench fails limits, reset_close and spi, for
example ``after the limit tiles, FILL_CYCLES 4536: IRQ_STATUS reads 0x0001,
expected 0x0005`` and ``after power-on reset: REVISION reads 0x0000,
expected 0x0001``. Built by hand on the three register files that change
what the pins can show, it fails limits for the clearing write that wins
(``no clearing write met the fill_late event in 8 tiles``) and for the event
without ``stat_fill_done``, and reset_close for the event without the CTRL
term (``irq rose with no enabled event due``).

Mutants
-------

``signoff run signoff/mrc_chip_rev1.toml --only mutants`` catches 27 of 30
mutants over all modules and 20 of 20 in control logic (bars 26 and 14).
The three survivors are those of release 1.3, under new numbers, and none is
in the register file: 13, the output FIFO's ``storage`` never reset; 25, the
partition's ``first`` inverted; 29, the soft reset request never reset. The
function checks record of release 1.3 traces each to logic that no port
shows. No survivor needed a new test.

Two further draws (``--seed 2`` and ``--seed 3``) caught 25 and 24 of 30
over all modules, below the bar of 26, and left survivors in the SPI target,
the reset synchronizers, the fill control, lanes and window, the segmenter,
the packer and the input banks. One is in the register file, ``write_seen``
never reset, outside the revision's change. Some show nothing at the pins,
for example the core reset synchronizer without its soft clear (seed 2,
survivor 12), which still enters reset two core cycles later from the I/O
side. Others can be reached, for example a tile loaded into fill bank 0 with
32 passes more (seed 2, survivor 14), which FILL_CYCLES would show if it were
read after each tile of a stream. They are not handled here.

Not run
-------

- Coverage and gate-level simulation of revision 1. There is no revision 1
  netlist here, and the configuration's netlist is release 1.3's.
- The register file bench is not part of sign-off, since ``[[extra_bench]]``
  takes a bench of the same top only.
