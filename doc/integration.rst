Integration notes
=================

nederland-mrc sits on the board beside the printer's controller SoC. The SoC
sends tiles of scanned pixels into the host input port on the west side of
the package and takes the text mask, foreground and background back from the
host output port on the east side. It sets the chip up over SPI and gets an
interrupt back on the south side, where the core clock and the reset pin are
too. The north side carries the scan test pins, which are tied off in
operation. Word formats, protocols and registers are specified in the
Interface note, which these notes cite by section.

No silicon, package or board measurement exists. All figures below come
from static timing and simulation of the routed databases, and figures that
will change with the next run are marked as current, with their run.

Package and pads
----------------

The chip comes in a 72-pad QFN, 46 of them signal pads and 26 supply pads.
The pads stand at a pitch of 90 um, each with a 70 by 70 um bond pad, inside
the kit's seal ring. Pad numbers, positions, cells and the pad order are
given in the Pad map, which is generated from the pad ring script and stays
the reference for the package drawing and the board footprint. The die is
2,455 um square.

=====  =======================================  ===================================
side   signals                                  supply pads
=====  =======================================  ===================================
west   host input, ``host_in_ready`` (16)       2 VDD, 2 VSS
east   host output, ``host_out_ready`` (13)     3 IOVDD, 3 IOVSS
south  ``core_clk``, ``rst_n``, SPI, ``irq``    3 VDD, 3 VSS, 1 IOVDD, 1 IOVSS
       (7)
north  ``test_mode``, ``scan_en``, four scan    3 VDD, 3 VSS, 1 IOVDD, 1 IOVSS
       chains (10)
=====  =======================================  ===================================

The twelve host_out outputs (``host_out_clk``, data, valid and tags) are
30 mA drivers that switch together into 10 pF. An IOVSS and IOVDD pair stands
after every four of them, so each group of four outputs has its own I/O
supply pair next to it (pads 20 and 21, 26 and 27, 32 and 33 of the pad
map). No simultaneous switching noise analysis with a package model was run,
so the ground bounce that the groups see is not known.

All inputs use ``sg13g2_IOPadIn``. The host_out lines, the forwarded clock
and ``host_in_ready`` use ``sg13g2_IOPadOut30mA``, and ``spi_miso``, ``irq``
and ``scan_out[3:0]`` use ``sg13g2_IOPadOut16mA``. No output can be
tristated, so each output drives whenever both supplies are up. All timing
assumes 10 pF on each output and inputs driven with the edges of the kit's
``sg13g2_buf_8``.

No package drawing, bond diagram or package model exists yet; the pad map
fixes only the pad order and positions on the die. The kit's I/O library
gives no input thresholds or hysteresis for ``sg13g2_IOPadIn``: its Liberty
names only the rails (3.3 V at the pad, 1.2 V at the core). Inputs should
therefore be driven rail to rail at IOVDD by CMOS outputs, and VIH, VIL, the
output levels at load and the pads' leakage and ESD ratings stay open until
the kit publishes them. The output pads' drive classes are those of their
cell names (16 mA and 30 mA); their timing at 10 pF is that of the kit's
Liberty tables, past the limits printed in them (see Open items).

Supplies
--------

======  =======  ==================  =====  ==========================================
net     nominal  timed range         pads   supplies
======  =======  ==================  =====  ==========================================
VDD     1.2 V    1.08 to 1.32 V      8      core logic, SRAM periphery and array, core
                                            side of the pads
VSS     0 V                          8      core ground
IOVDD   3.3 V    3.0 to 3.6 V        5      pad drivers and receivers
IOVSS   0 V                          5      pad ground
======  =======  ==================  =====  ==========================================

The timed ranges are the slow corner (1.08 V, 3.0 V, 125 C) and the fast
corner (1.32 V, 3.6 V, -40 C) of the sign-off timing. Signal levels at the
pins are those of IOVDD. VSS and IOVSS are separate nets in the pad ring, and
the board joins them at its ground.

Static IR drop is analysed by sign-off against 3% per rail, shared as 2.0%
for the chip and 1.0% for the fill partition. The drops of the two levels add
on each rail, so the bound that the board sees is the chip's figure plus the
partition's: in release 1.3 (run make_signoff_6), with the interleaved east
supplies, 1.91% plus 0.20% on VDD, 2.11% in all, and 1.00% plus 0.12% on
VSS, 1.13% in all. The chip's figure is read at the one node where the
solver draws the partition's whole current at a point of its supply pins;
the drop at the chip's own cells alone was not read in that run. The pads'
own current is left out. Release 1.2 (run make_signoff_3) read 1.59% plus
0.11% on VDD and 1.09% plus 0.11% on VSS. Dynamic drop, simultaneous
switching of the host_out drivers, the package and the board's supply
network were not analysed.

Sign-off estimates 107.7 mW for ``mrc_chip`` on the simulated workload at
the typical corner (typ_1p20V_25C, run make_signoff_6), with the partition
counted at the 53.5 mW of its own run: 29.1 mW in the pads, 15.7 mW in the
chip's clock trees and 1.9 mW in the chip's four SRAMs; the partition's own
run puts 13.5 mW in its six SRAMs and 15.2 mW in its clock tree. (The
integration note of release 1.2 gave the report's macro group, which holds
the partition's whole figure, as the SRAMs' power.) The activity comes from a simulation
of the netlist without cell delays, so glitch power is left out, and no
figure was taken at the slow or fast corner. Its split between VDD and IOVDD, and what it counts of the pads, were not read,
so it does not size either regulator.

Power-up order
~~~~~~~~~~~~~~

The kit's I/O library documents (its library notes, drive strength and
input performance notes, and Liberty views) give no power sequence. The
usual order for pads with level shifters between the two supplies is
therefore recommended, and it has not been simulated or otherwise verified
on this design:

* VDD is raised first, or together with IOVDD, and IOVDD is removed first on
  power-down. While IOVDD is up and VDD is not, the output pads have no
  defined input and their levels are unknown.
* No input is driven above IOVDD while IOVDD is off.
* ``rst_n`` is held low until both supplies are inside their ranges and
  ``core_clk`` and ``host_in_clk`` run.

Clocks
------

=================  ===========  ============  ======================================
pin                SDC clock    frequency     source
=================  ===========  ============  ======================================
``core_clk``       core_clk     118 MHz       board, free-running, asynchronous to
                                              the other clocks
``host_in_clk``    io_clk       50 MHz        SoC host port
``host_out_clk``   io_clk_out   50 MHz        output, ``host_in_clk`` forwarded
                                              with the host_out data
``spi_sck``        spi_sck      up to 20 MHz  SoC SPI controller, low at rest, runs
                                              only inside a frame
=================  ===========  ============  ======================================

The three input clocks need no phase or frequency relation to each other.
The frequencies above are the highest that are timed, and the benches ran
at these rates only. A slower ``host_in_clk`` can need a wait between the
two writes of a soft reset (see Soft reset, step 3). The
constraints assume a 50% duty cycle on each, so a pin's high and low times
must each be at least half the period given above (4.24 ns on
``core_clk``, 10 ns on ``host_in_clk``, 25 ns on ``spi_sck`` at 20 MHz); a
clock with more duty-cycle distortion than that was not timed. The setup uncertainty
(0.25 ns on core_clk, 0.6 ns on the I/O clocks, 1.5 ns on spi_sck) is the only
allowance for jitter at the pins. In test mode the ``core_clk`` pin carries
the 20 MHz scan clock, which then clocks all domains (see Test mode).

``host_out_clk`` runs whenever ``host_in_clk`` runs, through soft resets
too, and is held low while ``rst_n`` is low. The release of the datapath
resets and the entry of a soft reset pass through synchronizers on both
``core_clk`` and ``host_in_clk``, so both clocks must run for the datapath
to leave reset or enter a soft reset. SPI register access needs
``core_clk`` at least as fast as ``spi_sck``, because the register file is
in its domain. ``host_in_clk`` may stop while low, with the host's lines
held, and both host ports pause with it.

Reset
-----

``rst_n`` is active low and resets everything, the register file included.
Its assertion is asynchronous and needs no clock. Its release passes a
two-stage synchronizer into ``core_clk`` for the register file and into
``host_in_clk`` for the I/O side. The I/O datapath leaves reset first, and
the core datapath follows once it has seen the I/O datapath running through
another synchronizer. ``host_in_ready`` rises when both run.

The assertion needs no minimum low time from the design's side, since every
flop is cleared asynchronously; the pad has no glitch filter, so a board
glitch on ``rst_n`` resets the chip. The chip bench (case rst_n) holds
``rst_n`` low for 385 ns, with ``core_clk`` stopped for part of that time,
and a hold of at least two cycles of each running clock is the advised
minimum. In that bench the first pixel after the release is taken 6
``host_in_clk`` cycles after ``rst_n`` rises; after a soft reset, 8 or 9
cycles after edge 23 of the clearing write. These are simulated counts at
50 MHz and 118 MHz, not a bound: the synchronizers may add one cycle of
either clock.

The SPI shift logic is reset straight from ``rst_n`` and from ``spi_cs_n``
high, without a synchronizer, because ``spi_sck`` is not free-running.
``rst_n`` must therefore rise while ``spi_cs_n`` is high and ``spi_sck`` is
low. An SPI frame can start straight after the release.

While ``rst_n`` is low, ``host_in_ready``, ``host_out_valid``,
``host_out_clk`` and ``irq`` are low. ``rst_n`` can cut a word on host_out.

Soft reset
~~~~~~~~~~

CTRL.core_reset and CTRL.io_reset are level bits with the same effect, and
either one resets both datapaths while the register file, the SPI target and
``irq`` keep working (Interface note, Resets). The SoC's driver uses them as
follows:

1. Write CTRL with either bit set. The host ports close at the closing edge,
   the third or fourth rising edge of ``host_in_clk`` after the write takes
   effect and, with ``core_clk`` at 118 MHz, at most the seventh after edge
   23 of the write's frame. A pixel offered in the cycle that starts at the
   closing edge is still taken and is dropped with its tile, and the word
   started there is sent whole. ``host_in_ready`` is low from then on and
   no further word is sent.
2. The datapaths enter reset after the first and before the third rising
   edge of ``host_in_clk`` that follows the closing edge.
3. Write CTRL with both bits clear. Edge 23 of this write must follow edge
   23 of the first by at least ten periods of the slower of ``host_in_clk``
   and ``core_clk``, which a whole SPI frame gives with ``host_in_clk`` at
   50 MHz. A clearing write that comes sooner can reopen the ports before
   the datapaths have been reset. The datapaths leave reset in the order
   given above, and ``host_in_ready`` rises after both.
4. Read TILES_IN and send again, each from pixel 0 with
   ``host_in_tile_start``, each tile whose last output word had not been
   received.

A reset of either kind drops all tiles whose last word has not left on
host_out, complete tiles in the input banks included. After any reset no
tile is open, so pixels before the first tile start are dropped and set
IRQ_STATUS.frame_error, and the first word sent is a class-map word.

Host input
----------

The SoC owns ``host_in_clk``. It launches pixel bits 11:0, ``host_in_valid``
and ``host_in_tile_start`` with the rising edge and pixel bits 23:12 with the
following falling edge. The chip captures the first half on that falling
edge and the second half on the next rising edge. The budgets below are at
the package pins, so any skew between the board traces of the clock and of
its lines comes out of the SoC's share.

===========================================  ==============  ====================================
signal                                       edge            budget at the chip's pins
===========================================  ==============  ====================================
``host_in_data[11:0]``                       rising and      input delay 1.5 ns min, 5.0 ns
                                             falling         max after each edge
``host_in_valid``, ``host_in_tile_start``    rising          input delay 1.5 ns min, 5.0 ns max
``host_in_ready``                            rising          at most 12 ns after the edge
                                                             (output delay 8.0 ns), no change
                                                             before it
===========================================  ==============  ====================================

The SoC samples ``host_in_ready`` at the next rising edge, so its trace and
the SoC's input setup share the remaining 8 ns. The flow control and tile
framing are given in the Interface note, Host input. The host_in window is
met at every corner on the routed chip (run make_signoff_6).

Host output
-----------

The chip launches word bits 7:0, ``host_out_valid`` and ``host_out_tag``
with the rising edge of ``host_out_clk`` and word bits 15:8 with the falling
edge. The receiver samples bits 7:0, valid and tag at the falling edge and
bits 15:8 at the next rising edge.

The receiver's budget is an output delay of 4.5 ns maximum and -1.0 ns
minimum against each edge of ``host_out_clk``, so its setup and its hold,
each with the board skew between ``host_out_clk`` and the line, must fit in
4.5 ns and 1.0 ns. With the chip's 0.6 ns of setup and 0.05 ns of hold
uncertainty, each line must change between 1.05 and 4.9 ns after the
forwarded edge that launched it, at the chip's pins with 10 pF, at both
corners.

===========================================  ==============  ====================================
signal                                       edge            budget at the chip's pins
===========================================  ==============  ====================================
``host_out_data[7:0]``                       rising and      change 1.05 to 4.9 ns after each
                                             falling         edge (output delay -1.0 ns min,
                                                             4.5 ns max)
``host_out_valid``, ``host_out_tag[1:0]``    rising          as the data
``host_out_ready``                           rising          input delay 0 ns min, 9.0 ns max
===========================================  ==============  ====================================

``host_out_ready`` is referred to ``host_out_clk`` at the chip's pin, so the
clock trace to the receiver, the receiver's clock to output and the return
trace must together fit in 9.0 ns. The chip sends a word in a cycle only if
``host_out_ready`` was high at the previous rising edge (Interface note,
Host output).

.. The figures of this subsection are copied from the slack check of the
   chip's sign-off (output_setup at slow and output_hold at fast, mode
   func). Refresh them, with the run name, after each chip sign-off run.

Current figures (run make_signoff_6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window is met at both corners on the routed chip. Sign-off's slack check
reads these margins on the final database of run make_signoff_6, and the
changes after the forwarded edge follow from them:

=============================  =========  ===========  ========================
figure                         specified  routed chip  worst line
=============================  =========  ===========  ========================
earliest change, fast corner   1.05 ns    1.117 ns     ``host_out_data[5]``,
                                                       hold slack +0.067 ns
latest change, slow corner     4.9 ns     4.858 ns     ``host_out_tag[0]``,
                                                       setup slack +0.042 ns
=============================  =========  ===========  ========================

Flat timing across both levels reads the same +0.042 ns of setup at slow
and +0.067 ns of hold at fast.
Three changes close the window, against 0.795 ns of setup and 0.137 ns of
hold missed in the first pass (run chip_eco):

* Each data, valid and tag line switches at the XOR of its two launch
  flops, so the timer credits the clock path that the launch shares with
  the forwarded clock.
* A duty stage behind the ``host_in_clk`` pad delays the rising io_clk
  edges by about 0.74 ns at slow and 0.32 ns at fast, which restores the low
  phase that the input pad shortens.
* The chip's final-stage ECO places stages on the forwarded clock line,
  timed on the extracted routes: one ``buf_4`` in run make_signoff_6, the
  choice with the larger of the two worse margins on its own extraction.

The margins are small. A board built to the budget above meets the
receiver's setup and hold, but has no more than these margins to spare at
the chip's pins.

SPI and registers
-----------------

The chip is an SPI target with mode 0 framing (``spi_sck`` low at rest) and
MSB first. A write is a command byte (bit 7 clear, bits 6:0 the address)
and 16 data bits on MOSI, 24 rising edges in all. A read is a command byte
with bit 7 set, a dummy byte and 16 data bits on MISO, 32 rising edges in
all. Both sides launch and sample on the rising edge, so MISO is sampled by
the controller at the rising edge after the one that launched it. The edge
table is in the Interface note, SPI, and the register map in the Interface
note, Registers.

============================  ==============================================
signal                        budget against the rising edge of ``spi_sck``
============================  ==============================================
``spi_mosi``, ``spi_cs_n``    input delay 0 ns min, 22 ns max
``spi_miso``                  output delay 0 ns min, 25 ns max
============================  ==============================================

The budgets above are the whole SPI timing. ``spi_cs_n`` is timed like
MOSI, as if launched by a rising edge one period before the first rising
edge of the frame, so its fall must lead that first edge by at least one
period less 22 ns (28 ns at 20 MHz), and its rise may come at any time
after the last rising edge of the frame. ``spi_sck`` high and low times are each half the period,
25 ns at 20 MHz (see Clocks).

At 20 MHz the falling edge comes 25 ns after the rising one, so a controller
that changes MOSI on the falling edge, as many mode 0 controllers do, is
outside the 22 ns budget at that rate. ``spi_cs_n`` must stay high for at
least one SCK period between frames. A write takes effect four or five core
cycles after its last data bit, even if ``spi_cs_n`` rises straight after
it.

Settings are copied once a tile, when the segmenter starts reading it, so
the SoC's driver changes them between pages in this order (Interface note,
Registers):

1. Send the last tile of the page.
2. Read TILES_IN until it equals the number of tiles sent since ``rst_n``,
   modulo 2^16.
3. Write the new settings.
4. Send the first tile of the next page.

Interrupt
---------

``irq`` is an active-high level from a core_clk flop, high while any bit of
IRQ_STATUS is set whose bit in IRQ_ENABLE is set. The events are tile_done
and frame_error (Interface note, Interrupt events), and a bit is cleared by
writing 1 to it. The SoC samples ``irq`` on its own clock and must
synchronize it. Its delay from the flop to the pin is bounded to one core
period (8.474 ns). ``irq`` is low after ``rst_n`` and keeps working through
soft resets, and frame errors are not reported while either CTRL bit is set.

Metal revision 2
----------------

Revision 2 changes the metal and via layers of release 1.3 alone. Pins,
pads, package, supplies, clocks, port timing, registers and the test mode
are those of release 1.3, so neither the board nor the software needs a
change. Release 1.3 drops ``host_in_ready`` for one cycle after a tile start
that cuts a tile one or two pixels short of complete while the other input
bank still holds a tile that the core has not finished. Revision 2 keeps it
high there, as the Interface note gives under Host input. Neither loses or
misplaces a pixel, and software cannot read which revision it runs on.

Test mode
---------

In operation ``test_mode`` and ``scan_en`` must be held low, and
``scan_in[3:0]`` must be driven to a fixed level, because no input may
float. ``scan_out[3:0]`` can be left open. ``test_mode`` switches all clock
trees through a plain multiplexer, so it should change only while ``rst_n``
is low.

With ``test_mode`` high, the scan clock on the ``core_clk`` pin clocks all
domains, all asynchronous resets come straight from the ``rst_n`` pin, and
the soft resets and ``spi_cs_n`` are gated off. ``host_in_clk`` and
``spi_sck`` are then unused. The design is full scan with four chains, chain
``k`` running from ``scan_in[k]`` to ``scan_out[k]``. The tester works to the
timing of the plan, section Test:

===================================  ========================================================
pin                                  tester timing
===================================  ========================================================
``core_clk``                         scan clock, 20 MHz (50 ns)
``test_mode``                        high for the whole test
``rst_n``                            high during shift, so that no flop is cleared in
                                     mid-shift
``scan_en``                          high for shift, low for capture
``scan_in[3:0]``, ``scan_en``        change 5 to 15 ns after the rising scan clock edge
``scan_out[3:0]``                    sampled 5 ns before the next rising edge
other inputs                         held steady
===================================  ========================================================

The shift constraints time ``scan_en`` and ``scan_in[3:0]`` with input
delays of 5 and 15 ns, and ``scan_out[3:0]`` with an output delay of 5 ns
for setup and for hold, so hold at the first flop of each chain and at the
tester's strobe is checked at both corners. The functional pins are bounded
to 20 ns from or to their flops, with no hold check, because the tester
holds them steady. The shift mode meets setup and hold at both corners on
the routed chip (run make_signoff_6). Only a flush through all four chains has
been simulated on the routed databases (``make check-scan-flush``, which
passes), and no test pattern set has been generated.

.. Chain lengths are those of run make_signoff_6. Refresh them from the scan
   flush check after each chip run.

The chains of run make_signoff_6 hold 1,137, 1,137, 1,143 and 1,144 flops, so
a load takes 1,144 shift cycles. Chains 0 and 1 lie inside the fill
partition, and chain 3 in the chip. Chain 2 runs through the chip's flops
and then through the partition's 190-flop segment, which has its own scan
ports on the partition's north edge. The tester program takes the lengths
from the scan flush check of the released database.

Spare cells
-----------

Both levels hold clusters of spare cells for a fix in the metal and via
layers alone (Plan, Spare cells). Every spare cell and tie net is named with
the prefix ``spare_``: a cluster is ``spare_<region>_<nn>``, a cell
``spare_<region>_<nn>_<type>_<k>`` (for example ``spare_lanes_07_nand2_1``),
and its tie nets ``..._low_<k>`` and ``..._high_<k>``. ``make check-spares``
lists each cluster's region, centre and cells on the final databases, and
fails when a cluster lacks a type, an input is not tied or an output has a
net.

A fix takes the nearest clusters with the cell types it needs. The spares and
their tie nets are kept from repair, and OpenROAD refuses to reconnect such a
cell, so the fix clears the flag on each spare it uses and on the nets it
touches, moves the spare's inputs from the tie net to the new nets and sets
the flag again. The cells keep their names, and the fix writes the list of
the spares it used, which ``make check-spares`` reads (``SPARE_USED``) so that
those may drive nets while every other spare stays tied. No cell is placed,
moved or resized, so such a fix changes Metal1 to Metal5 and Via1 to Via4
only. Metal revision 2 is such a fix on the chip (Plan, Metal revision 2).

Open items
----------

Release 1.3 (run make_signoff_6) is signed off at both levels, and every
one of the project's own checks passes. These items stay open for the
board:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - item
     - current figure (run make_signoff_6)
     - effect at the board
   * - output pad load
     - Every output carries the specification's 10 pF, above the 2.6 pF
       limit printed in the output pads' Liberty (0.7 pF for the smallest).
       The delay tables reach 10 to 30 pF, so the timing at 10 pF is read
       inside them, and sign-off accepts the load by name.
     - The pads' drive at 10 pF is the kit's table data, not a
       characterized limit.
   * - host_out window
     - Met in sign-off and flat timing with +0.042 ns of setup at slow and
       +0.067 ns of hold at fast.
     - The board's skew between ``host_out_clk`` and a line must stay
       within the budget; the chip leaves no more than these margins.
   * - switching noise on the east side
     - One IOVDD and IOVSS pair for every four 30 mA host_out outputs. No
       simultaneous switching analysis with a package model was run.
     - Ground bounce of the host_out group is not estimated.
   * - IR drop
     - 2.11% on VDD and 1.13% on VSS, the chip's figure plus the
       partition's, static, against 3%. Dynamic drop was not analysed, and
       the decap placed (about 205 pF at each level) is short of the
       amount derived from the workload (2.7 nF at the chip, 4.0 nF in the
       partition).
     - The board's supply network and the package are not in the figure.
