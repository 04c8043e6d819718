Interface
=========

This note gives what is seen at the pins of ``mrc_chip`` and at the ports of
the hardened fill partition ``mrc_fill``: the protocols, the output word
stream, the SPI frame and the register file. The benches are written from it,
and the reference model in ``model/`` computes exactly what it states.

Image data
----------

A tile is 16 lines of 64 pixels of 24-bit RGB, sent in raster order (line 0
pixels 0 to 63, then line 1, and so on). A pixel is ``{R, G, B}`` with R in
bits 23:16. Pixel ``(r, c)`` of a tile is pixel number ``64r + c``.

A tile holds 16 blocks of 8x8 pixels. Block ``b`` covers lines ``8(b / 8)``
to ``8(b / 8) + 7`` and columns ``8(b mod 8)`` to ``8(b mod 8) + 7``, so
blocks 0 to 7 are the upper half, left to right.

Luma
~~~~

Every pixel gets an 8-bit luma::

    Y = (77 R + 150 G + 29 B + 128) >> 8

Block analysis
~~~~~~~~~~~~~~

For each block the chip computes, from the 64 luma values:

* ``min`` and ``max``, and ``range = max - min``
* ``edges``, the number of neighbour pairs inside the block whose luma
  differs by more than EDGE_DELTA (``|Y1 - Y2| > EDGE_DELTA``). The pairs are
  the 56 horizontal ones ``(r, c)-(r, c+1)`` and the 56 vertical ones
  ``(r, c)-(r+1, c)``, so ``edges`` is 0 to 112.
* the threshold ``T = (min + max + 1) >> 1``

The class is decided in this order:

=======  ====  ===========================================================
class    code  condition
=======  ====  ===========================================================
smooth   0     ``range < RANGE_SMOOTH``
text     1     not smooth, ``range >= RANGE_TEXT`` and ``edges >= EDGE_COUNT``
picture  2     otherwise
=======  ====  ===========================================================

Code 3 is never sent. RANGE_TEXT is at least 1 (a write of 0 stores 1), so a
text block has ``max > min``, and the pixel that holds ``min`` has ``Y < T``.

Layers
~~~~~~

Mask
    Only for text blocks. Pixel bit ``m = 1`` when ``Y < T``. The mask of a
    text block has at least one bit set.

Foreground
    Only for text blocks. Each channel is the rounded mean over the mask
    pixels: ``(S + n / 2) / n`` in integer arithmetic, where ``S`` is the
    channel's sum over the ``n`` mask pixels (``1 <= n <= 64``).

Background
    The background is the tile at half resolution, 8 lines of 32 pixels.
    Background pixel ``(i, j)`` covers tile pixels ``(2i, 2j)``,
    ``(2i, 2j+1)``, ``(2i+1, 2j)`` and ``(2i+1, 2j+1)``. Its value is the
    rounded mean of those of the four that are not masked, ``(S + n / 2) /
    n`` per channel with ``n`` from 1 to 4. In smooth and picture blocks no
    pixel is masked, so ``n = 4``. Where all four are masked the pixel is a
    hole.

Hole fill
~~~~~~~~~

The background of each tile goes through PASS_COUNT fill passes. A pass
reads the whole background and writes a new one:

* a pixel that is not a hole keeps its value
* a hole with at least one non-hole among its eight neighbours (the 3x3
  window less its centre) takes the rounded mean of those neighbours,
  ``(S + n / 2) / n`` per channel with ``n`` from 1 to 8, and stops being a
  hole
* any other hole stays a hole

Neighbours outside the 8x32 background count as holes. Every pass reads only
the result of the previous pass. A hole that is left after the last pass is
sent as white (``24'hFFFFFF``). With PASS_COUNT = 0 the background is sent as
formed, with holes as white.

Output word stream
------------------

The chip returns 16-bit words, each with a 2-bit tag that names its layer.

===  ==========  ============================================================
tag  layer       words of one tile
===  ==========  ============================================================
0    class map   2, always first for the tile
1    mask        4 for each text block, in block order
2    foreground  2 for each text block, in block order
3    background  384, background pixels in raster order
===  ==========  ============================================================

Class map word ``w`` (0 or 1) holds the codes of blocks ``8w`` to ``8w + 7``,
block ``8w + k`` in bits ``2k + 1 : 2k``.

Mask word ``j`` (0 to 3) of a block holds block lines ``2j`` (bits 7:0) and
``2j + 1`` (bits 15:8), block column ``x`` in bit ``x`` of its byte.

A foreground colour is two words, ``{R, G}`` and then ``{B, 8'h00}``, the
first value in bits 15:8.

Background pixels go in pairs as three words. Pixels ``P0 = {R0, G0, B0}``
and ``P1`` give ``{R0, G0}``, ``{B0, R1}`` and ``{G1, B1}``.

Within each layer the words follow tile order. The order between layers is
free, with two rules: the two class-map words of a tile come before every
other word of that tile, and after any reset the first word sent is a
class-map word of a new tile. A receiver counts the mask and foreground words
of a tile from its class map.

Ports of mrc_chip
-----------------

Every signal passes through a pad of the kit's I/O library. The table gives
the package pins.

=======================  ===  ==================================================
port                     dir  function
=======================  ===  ==================================================
``host_in_clk``          in   I/O clock, 50 MHz (io_clk)
``host_in_data[11:0]``   in   pixel, DDR: bits 11:0 after the rising edge, 23:12
                              after the falling edge
``host_in_valid``        in   a pixel is offered in this cycle
``host_in_tile_start``   in   this pixel is pixel 0 of a tile
``host_in_ready``        out  the chip can take a pixel in the next cycle
``host_out_clk``         out  forwarded I/O clock (io_clk_out)
``host_out_data[7:0]``   out  word, DDR: bits 7:0 after the rising edge, 15:8
                              after the falling edge
``host_out_valid``       out  a word is sent in this cycle
``host_out_tag[1:0]``    out  layer of the word
``host_out_ready``       in   the receiver can take words
``core_clk``             in   core clock, 118 MHz; scan clock in test mode
``rst_n``                in   chip reset, active low, asynchronous assertion
``spi_sck``              in   SPI clock, at most 20 MHz
``spi_cs_n``             in   SPI select, active low
``spi_mosi``             in   SPI data in
``spi_miso``             out  SPI data out
``irq``                  out  interrupt, active high level
``test_mode``            in   0 in operation; 1 for scan
``scan_en``              in   scan shift enable
``scan_in[3:0]``         in   scan chain inputs
``scan_out[3:0]``        out  scan chain outputs
=======================  ===  ==================================================

``test_mode`` and ``scan_en`` must be 0 in operation. Unused inputs must be
driven. The 26 supply pads carry VDD, VSS, IOVDD and IOVSS.

Host input
----------

The host owns ``host_in_clk``. It launches ``host_in_data`` bits 11:0 of the
pixel, ``host_in_valid`` and ``host_in_tile_start`` with the rising edge, and
bits 23:12 of the same pixel with the following falling edge, each between
1.5 and 5.0 ns after its edge. The chip samples the first half on that
falling edge and the second half on the next rising edge.

Cycle ``k`` of the port is the I/O clock period that starts with rising edge
``k``. The chip launches ``host_in_ready`` with each rising edge (at most
12 ns after it). The host samples it at the next rising edge: if it was high
at edge ``k``, the host may offer a pixel in cycle ``k`` (``host_in_valid``
high), and the chip takes it. The host must keep ``host_in_valid`` low in a
cycle for which it saw ``host_in_ready`` low. With ready held high the host
can send one pixel every cycle.

Tile framing:

* A pixel with ``host_in_tile_start`` high starts a new tile at pixel 0. If
  the previous tile was not complete, its pixels are dropped and
  IRQ_STATUS.frame_error is set.
* After pixel 1023 the tile is complete and goes to the core. The next pixel
  must carry ``host_in_tile_start``.
* A pixel without ``host_in_tile_start`` while no tile is open (after reset,
  or after pixel 1023) is taken and dropped, and sets IRQ_STATUS.frame_error.

After any reset no tile is open. ``host_in_ready`` rises as usual, and every
pixel taken before the first one with ``host_in_tile_start`` is dropped and
sets IRQ_STATUS.frame_error. That pixel starts a tile at pixel 0. A host that
resumes an interrupted tile in mid-tile after a reset therefore loses its
pixels, and must send the tile again from pixel 0.

The chip holds two tiles on input. ``host_in_ready`` is low while both input
banks hold tiles that the core has not finished reading, from the closing edge
of a soft reset (see Resets), and while either clock domain's datapath is in
reset. Because ready for cycle ``k`` is launched before the chip has seen
whether a pixel came in cycle ``k - 1``, it can also be low for one cycle when
the open bank has one free place left and the other bank is not yet free.
While a tile is open and two or more of its pixels are still to come after
cycle ``k - 2``, ``host_in_ready`` for cycle ``k`` is high except during a
reset and after the closing edge of a soft reset.

Host output
-----------

``host_out_clk`` is ``host_in_clk`` forwarded through the same kind of path
as the data. The chip launches ``host_out_data`` bits 7:0, ``host_out_valid``
and ``host_out_tag`` with the rising edge of ``host_out_clk`` and bits 15:8
with the falling edge. At the pins, data changes between 1.05 and 4.9 ns
after the clock edge that launched it, so the receiver samples bits 7:0 at
the falling edge and bits 15:8 at the next rising edge, as on the input port.

The chip samples ``host_out_ready`` at each rising edge of ``host_out_clk``.
A word is sent in the cycle that starts at rising edge ``k`` only if
``host_out_ready`` was high at rising edge ``k - 1``. A receiver that drops
``host_out_ready`` before edge ``k - 1`` gets no word in cycle ``k`` or
later, until it raises it again. With ready held high the chip can send one
word every cycle.

SPI
---

The chip is an SPI target with mode 0 framing (SCK low at rest), MSB first.
Both sides launch and sample on the rising edge of ``spi_sck``: the host
launches MOSI at a rising edge and the chip samples it at the next one, and
the chip launches MISO at a rising edge and the host samples it at the next.
The rising edges of ``spi_sck`` in a frame are numbered from 0, starting with
the first after ``spi_cs_n`` falls.

=====  =============  ==================================================
edges  MOSI           MISO
=====  =============  ==================================================
0-7    command byte   0
8-23   write: data    0
8-15   read: dummy    0
16-31  read: 0        read data, bit 15 first, sampled by the host at
                      edges 16 to 31
=====  =============  ==================================================

Command bit 7 is 1 for a read and 0 for a write, bits 6:0 are the register
address. A write takes effect after edge 23, the last data bit, even if
``spi_cs_n`` rises straight after it. ``spi_cs_n`` high before edge 23 ends
the frame with no write. A read returns the register's value at some point
between edge 7 and edge 15. Edges after the last bit of a frame are ignored
until ``spi_cs_n`` rises. ``spi_cs_n`` must stay high for at least one SCK
period between frames.

Writes take effect in frame order, and a second write to a register replaces
the first. A write takes effect four or five core cycles after edge 23,
which is less than the shortest frame.

Registers
---------

Registers are 16 bits wide. Bits not listed read 0 and ignore writes. A
write to a read-only register or to an unused address does nothing, and an
unused address reads 0. ``rst_n`` is the only reset of the register file.

====  ============  ====  ========  ==============================================
addr  name          type  reset     fields
====  ============  ====  ========  ==============================================
0x00  ID            RO    0x4D52    chip identifier
0x01  CTRL          RW    0x0000    [0] core_reset, [1] io_reset
0x02  RANGE_SMOOTH  RW    0x0018    [7:0]
0x03  RANGE_TEXT    RW    0x0060    [7:0], a write of 0 stores 1
0x04  EDGE_DELTA    RW    0x0030    [7:0]
0x05  EDGE_COUNT    RW    0x0008    [6:0]
0x06  PASS_COUNT    RW    see note  [5:0]
0x07  LANES         RO    LANES     [2:0], number of fill lanes
0x08  IRQ_ENABLE    RW    0x0000    [0] tile_done, [1] frame_error
0x09  IRQ_STATUS    W1C   0x0000    [0] tile_done, [1] frame_error
0x0A  TILES_IN      RO    0x0000    tiles taken from the input banks, modulo 2^16
0x0B  TILES_OUT     RO    0x0000    tiles whose last background word entered
                                    the output FIFO, modulo 2^16
0x0C  FILL_CYCLES   RO    0x0000    fill cycles of the last filled tile
====  ============  ====  ========  ==============================================

PASS_COUNT resets to 30 with four lanes and 16 with two. ``irq`` is high
while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. IRQ_STATUS bits are set by
their events and cleared by writing 1. An event in the same cycle as the
clearing write leaves the bit set.

FILL_CYCLES is loaded from the partition's ``stat_fill_cycles`` in the
core_clk cycle of its ``stat_done`` pulse, and holds that value until the
next tile's passes end. After a tile with no passes it reads 0.

RANGE_SMOOTH, RANGE_TEXT, EDGE_DELTA, EDGE_COUNT and PASS_COUNT are copied
together when the segmenter starts reading a complete tile from its input
bank. That tile is classified with the copied thresholds and filled with the
copied PASS_COUNT, whatever is written later. TILES_IN counts the tile at the
same core_clk edge as the copy, so a tile that TILES_IN has counted keeps its
settings.

The host changes settings between pages in this order:

1. Send the last tile of the page.
2. Read TILES_IN until it equals the number of tiles sent since ``rst_n``,
   modulo 2^16.
3. Write the new settings.
4. Send the first tile of the next page.

A write during a page takes effect from a tile that the host cannot predict.
TILES_IN is cleared only by ``rst_n``. A soft reset can drop tiles that were
never counted, so after a soft reset the host reads TILES_IN again and counts
the tiles it sends from that value.

Resets
------

``rst_n`` low resets everything, asynchronously, including the register file.
Its release is synchronized into each clock domain. The datapath of each
domain starts only after both domains are out of reset.

CTRL.core_reset and CTRL.io_reset are level bits with the same effect. The
register file, the SPI target and ``irq`` keep working through a soft reset.
Setting either bit starts a soft reset, which is entered in three steps:

1. The request is synchronized into io_clk. At one rising edge of io_clk,
   the closing edge, both host ports close. ``host_in_ready`` is launched
   low from this edge, and no word is started on ``host_out`` in the cycles
   after it.
2. The io_clk side returns an acknowledge through a synchronizer into
   core_clk.
3. Both datapaths are reset, the two ends of every crossing together.

The closing edge is the third or fourth rising edge of ``host_in_clk`` after
the write to CTRL takes effect, and at most the seventh after edge 23 of the
write's frame with ``core_clk`` at 118 MHz. The datapaths enter reset after
the first and before the third rising edge that follows the closing edge. By
then every flop that drives ``host_in_ready`` or ``host_out_valid`` holds its
idle value, so neither pin changes except with the edges that launch it.

At the closing edge, traffic ends as follows:

* A pixel offered in the cycle that starts at the closing edge was allowed
  by the ready launched one edge before, so it is taken. It is dropped with
  its tile.
* The word sent in the cycle that starts at the closing edge, if any, is
  sent whole. No word is sent in a later cycle until the ports open again.

The request and the acknowledge form a four-phase handshake. While the
acknowledge of one soft reset is still high, a new request waits, so a soft
reset that follows closely on another still closes the ports before the
datapaths are reset. The three steps take up to ten periods of the slower of
``host_in_clk`` and ``core_clk``, which a whole SPI frame covers with
``host_in_clk`` at 50 MHz. A clearing write whose edge 23 comes sooner after
the setting write's can reopen the ports before the datapaths are reset.

The datapaths stay in reset while either bit is 1. After both bits are 0
again, the I/O datapath leaves reset first and the core datapath follows,
and ``host_in_ready`` rises only after both have.

Every reset, by ``rst_n`` or by CTRL, drops every tile whose last output word
has not been sent on ``host_out``: tiles partly received, complete tiles
waiting in the input banks, tiles in the segmenter or the fill partition, and
words waiting in the output FIFO. The host must send all of them again, each
from pixel 0.

During any reset ``host_in_ready`` and ``host_out_valid`` are low.
``rst_n`` can cut a word on ``host_out``. ``host_out_clk`` keeps running
through a soft reset and is held low while ``rst_n`` is low. A pixel offered
in a cycle for which ``host_in_ready`` was low is ignored.

After any reset no tile is open, and pixels up to the first one with
``host_in_tile_start`` are dropped, as the Host input section gives. The
first word sent is the first class-map word of the first tile received after
the reset.

``spi_cs_n`` high resets the SPI shift logic and ends a frame, as above. A
write already taken at edge 23 is still carried out.

Interrupt events
----------------

=============  ================================================================
event          set when
=============  ================================================================
tile_done      the last background word of a tile enters the output FIFO
frame_error    a tile starts before the previous one is complete, or a pixel
               arrives outside a tile
=============  ================================================================

A frame error is not reported while CTRL.core_reset or CTRL.io_reset is 1.

Ports of mrc_fill
-----------------

All ports are in the core clock domain. Every data and control input and
output is registered on the partition's side, except ``rst_n``,
``test_mode``, ``scan_en`` and the scan ports.

==========================  ===  =====================================================
port                        dir  function
==========================  ===  =====================================================
``core_clk``                in   core clock
``rst_n``                   in   datapath reset, active low, asynchronous assertion
``load_valid``              in   a background pixel is offered
``load_ready``              out  the partition takes it
``load_pixel[24:0]``        in   bit 24 valid (not a hole), bits 23:0 RGB
``unload_valid``            out  a filled pixel is offered
``unload_ready``            in   the packer takes it
``unload_pixel[23:0]``      out  RGB, holes as ``24'hFFFFFF``
``cfg_pass_count[5:0]``     in   passes for each tile
``stat_busy``               out  a tile is in its fill passes
``stat_done``               out  each cycle with it high ends the passes of one
                                 tile. A tile with no passes gives it with
                                 ``stat_fill_cycles`` 0
``stat_fill_cycles``        out  [15:0] cycles from the start of a tile's first pass
                                 to the end of its last, valid with ``stat_done``
                                 and held until the next one
``test_mode``               in   scan test mode
``scan_en``                 in   scan shift enable
``scan_in[2:0]``            in   chains 0 and 1, and bit 2 the segment of chain 2
``scan_out[2:0]``           out  chains 0 and 1, and bit 2 the segment of chain 2
==========================  ===  =====================================================

``test_mode`` and ``scan_en`` must be 0 in operation. With ``scan_en`` at 1
after scan insertion, chains 0 and 1 and the partition's segment of chain 2
shift on ``core_clk``.

A transfer happens in each cycle in which valid and ready are both high at
the rising edge. On the load and the unload port, valid does not wait for
ready, and once high it stays high with its data until the transfer.

Load order. A tile is 256 pixels, sent block by block in block order, and
inside a block in raster order of its 4x4 background pixels. Load pixel
``i`` is background pixel ``(4(b / 8) + y, 4(b mod 8) + x)`` with
``b = i / 16``, ``y = (i mod 16) / 4`` and ``x = i mod 4``. Pixel 256 is pixel
0 of the next tile.

Unload order. A tile is 256 pixels in raster order of the background.

The partition holds up to three tiles, one in each bank, and a tile in its
passes uses two banks. Tiles are filled and unloaded in load order.
``load_ready`` is low while no bank is free. A tile whose last pixel is
loaded starts its passes once no earlier tile is in its passes and a second
bank is free.

``cfg_pass_count`` is sampled when pixel 0 of a tile is taken on the load
port (``load_valid`` and ``load_ready`` high), and the partition keeps it
with the tile's bank. The tile gets that many passes, whatever the port
shows later. In ``mrc_chip`` the port carries the tile's own copy of
PASS_COUNT (see Registers) from before its pixel 0 is offered until that
pixel is taken.

``rst_n`` low empties the partition: every tile in it is dropped, and
``load_ready`` and ``unload_valid`` are low until after its release.

Fill memory map
~~~~~~~~~~~~~~~

Each of the three fill banks is two 64x64 SRAMs used as one 128-bit word. The
background is stored by column. Word ``2c + h`` holds background lines ``4h``
to ``4h + 3`` of column ``c``, line ``4h + k`` in slot ``k`` (bits
``32k + 31 : 32k``). Slots 0 and 1 are in the low SRAM, slots 2 and 3 in the
high one. A slot holds ``{7'b0, valid, R, G, B}``.

With four lanes, lane ``k`` computes slot ``k`` of each word, and a pass
writes the 64 words once each. With two lanes, lane ``k`` computes slot ``k``
of each word in one cycle and slot ``k + 2`` in the next, and the word is
written in two halves by bit mask.
