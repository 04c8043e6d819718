nederland-mrc plan
==================

nederland-mrc is a mixed-raster-content segmenter and layer encoder for the
scan path of a multifunction printer. It sits beside the printer's controller
SoC, which streams scanned pages to it in tiles of 16 lines by 64 columns of
24-bit RGB. For each tile it returns a text mask, one foreground colour for each
8x8 text block, and a background at half resolution whose masked-out holes are
filled from their neighbours. The SoC then compresses each layer with the
coder that suits it.

The chip is built in IHP SG13G2 with the kit's SRAMs and I/O cells, runs its
core at 118 MHz and its host interface at 50 MHz, and comes in a 72-pad QFN.
The behaviour at the pins, the word formats and the register map are given in
the Interface note. This note gives the structure, the clocking, the
floorplan and the budgets, with their derivations.

Levels
------

The design has two physical levels. The fill partition holds most of the area and
all of the fill arithmetic, so it is hardened once and placed as a macro in
the chip.

===========  ================================================  ==============================  ==============
level        contents                                          clocks                          planned cells
===========  ================================================  ==============================  ==============
mrc_chip     pad ring, host ports, input banks, segmenter,     core_clk, io_clk, io_clk_out,   12,000 own
             packer, output FIFO, SPI and registers, clock,    spi_sck
             reset and test logic, one mrc_fill
mrc_fill     three fill banks, fill lanes, bank rotation       core_clk                        20,000
===========  ================================================  ==============================  ==============

The number of fill lanes, ``LANES``, is the sizing parameter. Four are
planned and two are acceptable. Three would not divide the eight lines of a
background column evenly, so it is not offered. The first synthesis counts
cells and sets ``LANES`` to the value nearer 32,000 cells in total (see Cell
counts below).

Data flow
---------

Pixels enter at the west side, pass through the input banks, the segmenter,
the fill partition, the packer and the output FIFO, and leave at the east
side.

=============  ======  ================  ====================================================
unit           level   clock             job
=============  ======  ================  ====================================================
host_in        chip    io_clk            DDR capture of 12 lines, pixel assembly, tile
                                         framing, input bank writes, ``host_in_ready``
input banks    chip    io_clk, core_clk  two banks of two 512x32 two-port SRAMs, written on
                                         the A port, read on the B port
segmenter      chip    core_clk          pass one: luma, block statistics and class; pass
                                         two: mask, foreground and 2:1 background
mrc_fill       fill    core_clk          PASS_COUNT passes of the masked 3x3 average
packer         chip    core_clk          merges the four layers into tagged 16-bit words
output FIFO    chip    core_clk, io_clk  16 words, Gray-coded pointers
host_out       chip    io_clk            DDR launch of 8 lines, forwarded clock,
                                         ``host_out_ready``
control        chip    spi_sck,          SPI target and register file
                       core_clk
=============  ======  ================  ====================================================

The host captures are described in the Interface note. Bits 11:0, valid and
tile start are launched by the host with the rising edge, so they are stable
around the falling edge, where the chip captures them. Bits 23:12 are captured on the
following rising edge, where the pixel is assembled. Capturing the low half on
the rising edge would join halves of two different pixels, and STA would not
see it.

Input banks
~~~~~~~~~~~

Pixel ``(r, c)`` of a tile goes to SRAM ``c mod 2`` of the open bank at
address ``32r + c/2``. One read on the B port therefore returns two
neighbouring pixels of one line, and a block line of eight pixels is four
reads. The bank handshake passes a full flag from io_clk to core_clk and a
release from core_clk to io_clk, each as a toggle through a two-stage
synchronizer.

Segmenter
~~~~~~~~~

The segmenter reads a tile twice at two pixels a cycle. Pass one reads all
16 blocks (512 cycles) and keeps the threshold and class of each block. The
two class-map words are then sent, so a receiver always has the class map of
a tile before its mask and foreground words. Pass two reads the blocks again
(512 cycles) and forms the mask, the foreground colour and the background.
Luma is two pipeline stages of constant multiplies and an adder. The means
use exact integer division, so the model and the RTL agree bit for bit.

Fill partition
~~~~~~~~~~~~~~

Each fill bank is two 64x64 single-port SRAMs side by side, used as one
128-bit word. The background is stored by column, four lines to a word, as
the Interface note gives, so lane ``k`` of four computes line ``4h + k`` of
each word. A pass reads one bank and writes another, and the third bank takes
the next tile from the segmenter. When a tile's passes end, its result bank
goes to the unload stream and the loaded bank starts its passes with the bank
that is free. A bank is never read and written in one cycle, since each SRAM
has one port.

The fill loop is at most six cycles from the last bank read that a result
needs to the write of that result: SRAM access, read register, window and
mask, adder trees, reciprocal multiply and write register. The window looks
one column ahead, which is lead-in and not loop, and the next pass starts
after the last write of the previous one.

Packer and output
~~~~~~~~~~~~~~~~~

The packer takes class-map, mask and foreground words from the segmenter and
background pixels from the partition, three words for each two pixels, and
writes them with their tags into the output FIFO. Each layer stays in tile
order, and the layers may interleave. The FIFO reads full to the packer while
its read side is in reset.

Throughput
~~~~~~~~~~

A tile arrives in 1,024 I/O cycles, which is 20.48 us or 2,417 core cycles.
Every stage must finish a tile in that time to keep ``host_in_ready`` high
with tiles sent back to back.

============  =================================================  ============
stage         cost per tile                                      core cycles
============  =================================================  ============
segmenter     2 x 512 reads plus pipeline                        about 1,040
fill          PASS_COUNT x (256 / LANES + at most 12)            at most 2,280
packer        at most 482 words, one an I/O cycle                at most 1,140
============  =================================================  ============

The fill row is 30 passes of at most 76 cycles at four lanes. With two lanes a
pass costs at most 140 cycles, so PASS_COUNT resets to 16 (2,240 cycles). The
482 words are 2 class-map, up to 64 mask, up to 32 foreground and 384
background words, less than half of the 1,024 I/O cycles of a tile.

Memories and timing
-------------------

==================================  =====  ======================  ================
macro                               count  size (um)               clock to output,
                                                                   slow corner
==================================  =====  ======================  ================
RM_IHPSG13_2P_512x32_c2_bm_bist     4      685.49 x 219.77         6.6 to 6.9 ns
RM_IHPSG13_1P_64x64_c2_bm_bist      6      784.48 x 64.36          5.2 to 5.3 ns
==================================  =====  ======================  ================

The core period is 8.474 ns less 250 ps of uncertainty and 5% derate, so an
SRAM read leaves too little time for logic. Every SRAM output is captured by a
flop at its pins, and address, enables and write data come straight from
flops. All SRAM pins lie on the bottom edge on Metal2, so macros are placed R0
or MX only, with the pin edge facing a logic channel. The wrappers tie the
BIST pins off and A_DLY and B_DLY to 1.

Standard cell Liberty
---------------------

Both levels time the standard cells with the kit's own Liberty, revision 0.1.4,
at all three corners (slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V
-40 C). Synthesis, repair, the partition's views and sign-off all read it.
Release 1.2 was built and signed off on the flow platform's copies of revision
0.1.3.

We compared the two revisions for the 59 cell types the flow places: the 52
in the final netlists of both levels of run make_signoff_3, plus the fill,
decap and antenna cells.
The figures come from this command, run from the repository root:

.. code-block:: sh

   python3 scripts/liberty_compare.py \
       build/flow/mrc_fill/results/ihp-sg13g2/mrc_fill/base/6_final.v \
       build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base/6_final.v \
       --macro 'RM_IHPSG13_*' --macro 'sg13g2_IOPad*' --macro mrc_fill \
       --cell sg13g2_fill_1 --cell sg13g2_fill_2 --cell sg13g2_fill_4 \
       --cell sg13g2_fill_8 --cell sg13g2_decap_4 --cell sg13g2_decap_8 \
       --cell sg13g2_antennanp

With ``--all`` it compares all 84 cells of the library instead.

=========================  ==========================================  ==========================================
item                       slow_1p08V_125C                             fast_1p32V_m40C
=========================  ==========================================  ==========================================
header                     revision and date only, nom_voltage 1.08,   revision and date only, nom_voltage 1.32,
                           operating conditions unchanged              operating conditions unchanged
cells, area, pins          same 84 cells, areas, pins, directions,     same
                           functions, max_transition and
                           max_capacitance
arcs and tables            same arcs, templates and indices            same
delay                      70 of 338 tables changed, largest           70 of 338 changed, largest -1.2 ps
                           -4.2 ps (-0.23%) on sg13g2_a21oi_2 B1 to Y  (sg13g2_a21oi_2 B1 to Y rise), mean 0.000%
                           rise (0.33 ns slew, 0.36 pF load), mean
                           0.000%
transition                 largest +14.7 ps (+0.4%) on sg13g2_a21oi_1  largest +6.6 ps on the same arc
                           B1 to Y rise (1.26 ns slew, 0.3 pF load)
setup, hold, removal       sg13g2_sdfrbp_1 only (24 instances):        none changed
                           setup -2.6 ps on D, hold +2.7 ps on SCD,
                           removal -2.7 ps on RESET_B
pin capacitance            largest -4.2% on sg13g2_sdfrbp_1 RESET_B,   below 0.1%
                           below 0.1% elsewhere
capacitance range minimum  mean -10.7% over 246 ranges, largest        mean -12.0%, largest -25.5%
                           -26.5% (sg13g2_inv_16 A)                    (sg13g2_inv_16 A)
capacitance range maximum  mean +10.3%, largest +64.6%                 mean +12.2%, largest +55.2%
                           (sg13g2_slgcp_1 GATE)                       (sg13g2_slgcp_1 GATE)
cell_footprint             31 cells renamed to lower-case family       same
                           names, sg13g2_nand2b_1 and sg13g2_nand2b_2
                           now share one
SDF attributes             sdf_cond on 10 arcs (``&&`` for ``&``),      same
                           ``sdf_edges : start_edge`` added on 49
                           flop arcs
ff, latch, test_cell       notation only (``!A`` for ``A'``) in four    same
                           cells
=========================  ==========================================  ==========================================

The typical corner behaves like the slow one, with at most -1.4 ps on a delay
table. Leakage and internal power were not compared.

The tables hardly move. The change that matters for timing is the pin
capacitance range. In 0.1.3 each ``rise_capacitance_range`` and
``fall_capacitance_range`` holds one value twice (412 of 412 ranges), while in
0.1.4, 392 of them spread to about 11% on either side of the nominal value.
OpenSTA loads a net with the range minimum in early (hold) analysis and with
the maximum in late (setup) analysis. Every load on a hold path's launch clock
and data is therefore about 11% lighter on 0.1.4, and every load on its capture
clock about 11% heavier. The scan flop's clock pin at fast is an example
(sg13g2_sdfrbpq_1 CLK, rise 3.20 fF before, 2.89 to 3.44 fF now). The antenna
diode's range minimum drops by 75 to 81%, so nets with a diode are lighter
still in hold analysis.

The footprint change has one effect in the flow. The platform sets
``MATCH_CELL_FOOTPRINT``, so repair may only resize a cell within its footprint
family, and on 0.1.4 it can now swap sg13g2_nand2b_1 and sg13g2_nand2b_2. The
SDF attributes matter only where the flow writes SDF and a simulation
annotates it.

Files from the platform
~~~~~~~~~~~~~~~~~~~~~~~

Only the standard cell Liberty moves to the kit. The flow and sign-off still
read these standard cell and technology files from the flow platform:

=============================  ===============================  ====================================================
platform file                  read by                          against the kit's file
=============================  ===============================  ====================================================
lef/sg13g2_tech.lef            both levels (``TECH_LEF``),      differs: TopMetal1 pitch 2.28 um in place of
                               sign-off                         3.28 um, Metal2 ``WIREEXTENSION 0.10`` only in the
                                                                platform's, no TopMetal2 spacing table, via rules
                                                                viagen56 and viagen67 in place of viaTop1Array and
                                                                viaTop2Array with other enclosures (Metal5 0 in
                                                                place of 0.1 um, TopMetal1 0.61 in place of 0.42 um
                                                                on TopVia1, TopMetal2 0.55 in place of 0.5 um on
                                                                TopVia2)
lef/sg13g2_stdcell.lef         both levels (``SC_LEF``),        differs only in ``BUSBITCHARS`` (``"<>"`` in the
                               sign-off                         platform's, ``"[]"`` in the kit's), every macro is
                                                                identical
gds/sg13g2_stdcell.gds         both levels (``GDS_FILES``),     identical (same SHA-256)
                               sign-off
cdl/sg13g2_stdcell.cdl         sign-off LVS                     differs in instance and internal net names and in
                                                                number notation (``1.12e-06`` for ``1.12u``), with
                                                                the same 84 subcircuits, port order and 926 devices
rcx_patterns.rules             extraction                       identical to the kit's OpenRCX rules, as is the copy
                                                                ``IHP_rcx_patterns.rules`` that ``extract.tcl``
                                                                reads at both levels
=============================  ===============================  ====================================================

The flow does not read the standard cell Verilog. The X-propagation test reads
the kit's model together with its ``sg13g2_udp.v``. The platform's model
differs from it in the port order of 15 cells, in its specify blocks, and in
holding the 17 UDPs in the same file, with the same 84 modules and port names.
The bondpad views, ``setRC.tcl``, the Yosys latch and clock gate maps, the
KLayout technology, fill rules and DRC deck also come from the platform and
have no counterpart in the kit.

Clocks and modes
----------------

==========  ==================  =====  =========  ================
SDC name    source port         side   period     setup / hold
                                                  uncertainty
==========  ==================  =====  =========  ================
core_clk    ``core_clk``        south  8.474 ns   0.25 / 0.05 ns
io_clk      ``host_in_clk``     west   20 ns      0.6 / 0.05 ns
io_clk_out  ``host_out_clk``    east   20 ns      0.6 / 0.05 ns
spi_sck     ``spi_sck``         south  50 ns      1.5 / 0.05 ns
==========  ==================  =====  =========  ================

io_clk_out is generated from io_clk. The three domains are asynchronous to
each other. There are two modes, ``func`` and ``shift``. In ``shift``,
``test_mode`` is 1, and the scan clock on the ``core_clk`` port at 50 ns
drives every domain through clock multiplexers behind a wrapper.

Clock trees
~~~~~~~~~~~

Insertion delay is at most 3.5 ns at the slow corner with 5% derate, from the
pad to any flop or SRAM clock pin, on both the core and the I/O tree. The
budget is 1.4 ns at the top to the partition's clock pin and 1.8 ns inside it,
3.2 ns in all, or 3.36 ns after derate, so the partition's share is
checked on its latest register without derate against 1.8 ns (1.89 ns with
it). The partition is built to its stated latency, and the top balances to
it. The partition's timing views give that latency at the clock slew that
the chip drives into its clock pin, 0.050 ns at slow, 0.033 ns at typical
and 0.023 ns at fast, as measured on the chip's sign-off parasitics. Skew is at most 0.6 ns in each domain,
SRAM clock pins included, and hold buffers take under 8% of the cell area.

Skew is the figure that the timer gives for a pair of sinks of one domain at
the slow corner with 5% derate: the late arrival at one sink less the early
arrival at the other, with the pessimism of their common path removed. The
domain's skew is the largest over every pair, the SRAM clock pins and the
partition's sinks behind its clock pin included. The skew check also prints
the latest late arrival less the earliest early one, without that removal,
beside it. The 0.6 ns is shared between the levels like the insertion delay:
the partition keeps its own sinks within 0.3 ns of each other at the slow
corner without derate, and the top places its own core sinks inside the window of the
partition's sink latencies as seen from the pad, not at the partition's clock
pin. The top's earliest core sinks therefore get delay in their branches,
within the 3.5 ns insertion. The tree stage lifts them on the placement
estimate, and the final ECO checks them again on the extracted routes: every
top leaf whose earliest register would leave a pair with the partition's
latest register over 0.56 ns gets buffers of its driver's type. At the tree
stage each lift buffer goes in front of the highest tree net whose whole
subtree is early, so that one buffer lifts every leaf below it; buffering
leaf by leaf took 1,210 buf_16 stages for the chip's core tree in run
base_layers, where the subtree rule takes 94 for the same spread (run
clock_lift). The partition's tree stage also takes the first of the tree
builder's root delay buffers off every path that has one, since the
register and SRAM branches each carried three or more of them and the
partition's latest register then stood over its 1.8 ns share. After
routing, the partition's final ECO times the tree again on its extraction
of the routed database. While the latest register sits behind one of the tree stage's lift
stages, the stage nearest to that register is taken out. Every subtree whose
latest register is more than 0.15 ns ahead of the latest one is then lifted
again. 0.15 ns is more than one buf_16 stage, so no lift can carry a subtree
past the latest register. In run clock_lift's variant v5, the routes made 16
of bank 2's read registers late. They sat behind one lift stage, 0.11 ns after
every other register. With 5% derate on the part of the tree past the
common trunk (about 2.5 ns), the pairs lose about 0.25 ns more, which is what
the two 0.3 ns shares leave room for. Pairs are taken among sinks of one
clock edge. On the I/O tree the falling-edge sinks (the host_in low-half flops
and the host_out launch flops of the high phase) form a group of their own,
since the input pad's falling edge is about 0.55 ns slower than its rising
edge at the slow corner, and the half-cycle paths between the two groups are
timed with that difference in them.

The I/O tree crosses the die. Its trunk runs from the west pad through the
south half of the core, below the partition, to the host_out band at the east
edge, on Metal4 and Metal5 at double width and spacing. Branches go to the
input banks' A_CLK pins and to the host_in flops. The core tree runs from the
south pad to the centre of the core, then to the input banks' B_CLK pins, the
segmenter, the packer and the partition's clock pin. The 14 SRAM clock pins
have different internal delays, so the tree targets each pin's arrival from
its Liberty, not from wire length.

Clock gates (kit cell ``sg13g2_slgcp_1`` behind a wrapper) sit on the fill
lanes, the segmenter and the packer. Their scan enable is ``scan_en``, so in
capture the functional enable drives the gate and its logic is tested.

Host output window
~~~~~~~~~~~~~~~~~~

The DDR output window is the tightest budget on the chip. The receiver's
output delays are 4.5 ns maximum and -1.0 ns minimum against each edge of
``host_out_clk``, with 0.6 ns of setup and 0.05 ns of hold uncertainty. Data
at the pins must therefore change between 1.05 ns (1.0 + 0.05) and 4.9 ns
(10 - 4.5 - 0.6) after the forwarded edge that launched it, at both corners,
with 5% derate on pad delays of about 4 ns.

A delay of about 3.2 ns at the slow corner shrinks to about 1.4 ns at the
fast corner, so the window cannot be met by delay matching across corners
alone. ``host_out_clk`` is launched from the same io_clk branch, through the
same output pad and load, as the data. Each line holds the bit shown in the
high phase in a flop on the rising edge and the bit of the low phase in a
flop on the falling edge, and its delay chain gives the data at least 1.05 ns
plus the mismatch at the fast corner and at most 4.9 ns less the mismatch at
the slow one. The 12 launch groups sit in pad order in the east band, and
flat timing of this interface at both corners is run from the first
placement.

Three terms spread the data change within a corner (3.2 ns at slow, 1.2 ns
at fast, against a window of 3.85 ns):

* The 5% derates, about 0.9 ns each way at slow. With the pin switched at a
  multiplexer select, io_clk is the data of the path, and the timer credits
  none of the clock path that the forwarded clock shares with it. The data
  lines therefore switch at a flop output: the line is the XOR of the two
  launch flops (taken from Q_N, so that the scan chain on Q does not load
  it), a third flop holds the low-phase bit from the same rising edge, and
  each edge changes one flop. The forwarded clock keeps its multiplexer.
* The ``host_in_clk`` pad falls about 0.6 ns slower than it rises at slow
  (0.27 ns at fast), which shortens the low phase. A duty stage behind the
  pad, an AND of the clock and its copy through two delay cells, delays the
  rising edges by 0.74 ns at slow and 0.32 ns at fast. Every io_clk sink
  moves with it, so the skew within the domain is unchanged. The timer is
  told by case analysis that the AND switches falling edges on its direct
  input and rising edges on its delayed one.
* The output pad rises slower than it falls at 10 pF, by about 0.23 ns at
  slow and 0.37 ns at fast. Every line, the clock included, ends in the same
  stage before its pad: an OR of the line and a delayed copy of itself, which
  delays falling edges only. A data line changes at most every 10 ns, so the
  stage cannot glitch.

On the first pass's routed chip, copies with these changes (new cells
unrouted) read +0.257 ns setup at slow and +0.027 ns hold at fast, where the
multiplexer launch alone read -0.795 ns and -0.137 ns. The margins are small
against what the new outline's tree and routing can move, so the window is
judged again on the routed chip (see the runs table).

Port timing
~~~~~~~~~~~

Budgets count at the package pins. Inputs are driven by ``sg13g2_buf_8``
and every output carries 10 pF.

=========================================  =====  =====================  ============================
port                                       dir    reference              budget
=========================================  =====  =====================  ============================
``host_in_data[11:0]``                     in     io_clk, each edge      input delay 1.5 min, 5.0 max
``host_in_valid``, ``host_in_tile_start``  in     io_clk rising          1.5 min, 5.0 max
``host_in_ready``                          out    io_clk rising          output delay 8.0 (12 ns
                                                                         clock to out)
``host_out_data[7:0]``                     out    io_clk_out, each edge  output delay -1.0 min, 4.5 max
``host_out_valid``, ``host_out_tag``       out    io_clk_out rising      -1.0 min, 4.5 max
``host_out_ready``                         in     io_clk_out rising      input delay 0 min, 9.0 max
``spi_mosi``, ``spi_cs_n``                 in     spi_sck rising         0 min, 22 max
``spi_miso``                               out    spi_sck rising         0 min, 25 max
=========================================  =====  =====================  ============================

SPI launches and samples on the rising edge of SCK on both sides, so each
direction has a full 50 ns cycle. MISO launched on the falling edge would
leave nothing inside the 25 ns output budget. ``rst_n``, ``test_mode`` and
``scan_en`` are asynchronous or static, and ``irq`` is a level from core_clk.

Resets
------

``rst_n`` asserts asynchronously everywhere and is released through a
synchronizer in core_clk and in io_clk. The register file is reset only by
``rst_n``.

CTRL.core_reset and CTRL.io_reset reset the datapaths. Either bit holds both
datapaths in reset, because both ends of every crossing (bank handshake,
output FIFO) and the tile position on both sides (host_in pixel counter,
segmenter block counter, fill load and unload, packer) must restart together.
A reset of one domain alone that left the other running would splice a tile
from two, or leave the receiver's word count offset for every later tile.
What each reset does:

==================  =============================================================
reset               effect
==================  =============================================================
``rst_n``           everything, registers included, to reset values
CTRL.io_reset       closes the host ports, then resets both datapaths; every
                    tile in the chip is dropped and the output FIFO emptied;
                    registers kept
CTRL.core_reset     the same as CTRL.io_reset
``spi_cs_n`` high   SPI shift logic only; a write already taken is carried out
==================  =============================================================

A soft reset is entered in sequence, so that ``host_in_ready`` and
``host_out_valid`` change only at io_clk edges. Both are io_clk flops reset by
the io_clk datapath reset, and an asynchronous clear at an arbitrary phase of
the host's clock would break their port windows without any timing path to
check it. The sequence is a four-phase handshake between core_clk and io_clk:

* The merged CTRL bits set a request flop in core_clk, but only while the
  acknowledge seen in core_clk is low. A soft reset written again before the
  previous acknowledge has fallen therefore cannot reuse it.
* The request passes a two-stage synchronizer into io_clk. At the next
  rising edge, the closing edge, a ports-closed flop is set and
  ``host_in_ready`` is launched low. The host_out send enable is gated by
  the ports-closed flop, so the word of the cycle that starts at the closing
  edge is the last one.
* One edge later an acknowledge flop follows the ports-closed flop. By then
  the valid line's rise and fall flops both hold 0, because the half-cycle
  launch of the last word has passed.
* The acknowledge passes a two-stage synchronizer into core_clk, and a flop
  that is set while both request and acknowledge are high clears both
  datapath reset synchronizers.

These flops are reset only by ``rst_n``. The bounds in the Interface note
follow from the stages. The request flop is set one core cycle after CTRL
changes, and it reaches the synchronizer's first stage at the next io_clk
edge, which is the first or second edge after CTRL changes, since a core cycle
is shorter than an io_clk cycle. The closing edge is two edges later, the
third or fourth. The acknowledge rises one io_clk edge after the closing edge,
and the datapath clear follows at the third or fourth core_clk edge after it
(17 to 34 ns), before the third io_clk edge after the closing edge. A CTRL
write takes effect four or five core cycles after edge 23 of its frame (a
two-stage synchronizer, a strobe and the register). The closing edge is then
at most 111 ns after edge 23, or 131 ns when one of the synchronizers takes an
extra cycle, which is within seven io_clk edges.

On release the io_clk datapath leaves reset first, and the core_clk datapath
follows once it has seen the io_clk datapath running through a synchronizer.
``host_in_ready`` rises only when both are running and the synchronized
request has fallen, and ``load_ready`` and ``unload_valid`` of the partition
stay low while its reset is held. The first word after any reset is a
class-map word of a new tile.

Both ends of the bank handshake are reset together, so a soft reset frees
both input banks, and a complete tile that the segmenter has not started is
dropped with the rest. host_in opens no tile until a pixel with tile start
arrives, so pixels of a tile that the host resumes in mid-tile are dropped as
framing errors.

The SPI shift logic is held in reset by ``rst_n`` and by ``spi_cs_n`` high.
That reset is released while SCK is idle, so it is listed as a crossing of
its own rather than being synchronized. A write is copied, with a request
toggle, into a holding register on its last data bit. Only ``rst_n`` clears
that register, because ``spi_cs_n`` may rise 25 ns after the last edge,
before core_clk has taken the write.

Test
----

The design is full scan with four chains, shifted at 20 MHz on the
``core_clk`` port, all four within 10% of each other (longest less shortest,
over the longest). ``mrc_fill`` holds about 2,460 scan flops and the chip's
own logic about 2,090, so
two chains a level cannot balance. ``mrc_fill``, whose RTL declares its scan
ports, holds chains 0 and 1 and a short third segment of 190 flops with its
own ports ``scan_in[2]`` and ``scan_out[2]`` on its north edge. The chip
stitches the segment into its chain 2, so that chain 2 is about 948 chip
flops and the segment, chain 3 the other chip flops, and chains 0 and 1 about
1,137 each. A chain that changes clock tree gets a lockup latch, where the
chip's part of chain 2 enters the partition's tree too, and no chain ends on
the first stage of a synchronizer. That latch stands beside the chip's last
flop of chain 2, south of the partition, and its route runs around the
partition to ``scan_in[2]``. It opens on the falling edge, so in the
functional mode the latch and its route have less than half a period. The
partition's constraints give that port 2.5 ns more than half a period
outside, so that its path inside the partition stays short. Its earliest
change stays at 0.1 ns after the edge, as on the other inputs, since
sign-off's constraint check requires that of every input.

The tester drives ``scan_in`` and samples ``scan_out`` against the scan clock
at the ``core_clk`` pin: inputs change 5 to 15 ns after the rising scan clock
edge, as ``scan_en`` does, and outputs are sampled 5 ns before the next
rising edge. Hold at the first flop of each chain and at the tester's sample
is therefore timed at both corners, as setup is.

With ``test_mode`` at 1, every asynchronous reset comes straight from the
``rst_n`` pad through a multiplexer in the reset wrapper, and
CTRL.core_reset, CTRL.io_reset and ``spi_cs_n`` are gated off. ``rst_n`` is
held high during shift, so a pattern that loads ones into CTRL or into a
reset synchronizer cannot clear flops in mid-shift.

Pads
----

The package has 72 pads. Inputs use ``sg13g2_IOPadIn``. The host_out lines
and ``host_in_ready`` drive 10 pF through ``sg13g2_IOPadOut30mA``, and the
slower outputs use ``sg13g2_IOPadOut16mA``.

=====  ===================================================  ==========================
side   signal pads                                          supply pads
=====  ===================================================  ==========================
west   host_in_clk, host_in_data[11:0], host_in_valid,      2 VDD, 2 VSS
       host_in_tile_start, host_in_ready (16)
east   host_out_clk, host_out_data[7:0], host_out_valid,    3 IOVDD, 3 IOVSS
       host_out_tag[1:0], host_out_ready (13)
south  core_clk, rst_n, spi_sck, spi_cs_n, spi_mosi,        3 VDD, 3 VSS, 1 IOVDD,
       spi_miso, irq (7)                                    1 IOVSS
north  test_mode, scan_en, scan_in[3:0], scan_out[3:0]      3 VDD, 3 VSS, 1 IOVDD,
       (10)                                                 1 IOVSS
=====  ===================================================  ==========================

The twelve 30 mA host_out outputs switch together into 10 pF, so an IOVSS and
IOVDD pair follows every four of them: ``host_out_clk`` and data 7 to 5, data
4 to 1, then data 0, valid and both tags, each group with a pair to its north.
The east side holds only the host_out group and its I/O supplies, and its
core supply pair moved to the north end of the west side. The south side
gave up one core pair and one IOVSS, so the ring keeps 26 supply pads, 16
core and 10 I/O.

The host_in group fills the west side from 470 um (``host_in_clk``, at its
south end), opposite the input bank channel, and the host_out group runs from
380 um (``host_out_clk``) to 1,730 um up the east side; both start 20 um past
the south corner cells. The south and north groups are centred. The host_out
pads above 1,376 um stand beside the partition, whose side gap holds no
launch group, so data 0, valid and both tags launch from rows below it and
reach their pads over up to 430 um of route. Every line therefore drives its
pad through a ``sg13g2_buf_16`` placed behind its fall stretch stage, which
holds the longest line within 0.06 ns of a short one at slow. The pad map
gives every pad's centre.

Floorplan
---------

The core is square. The macros take about 0.91 mm2:

* four 512x32 SRAMs, 4 x 685.49 x 219.77 um, 0.603 mm2
* six 64x64 SRAMs, 6 x 784.48 x 64.36 um, 0.303 mm2

The outline is fixed at RTL freeze from the routed cell area (see Outline at
RTL freeze below), tree and repair cells included and filler cells left out.
Utilization is the flat figure, standard cells and macros
of both levels over the chip core, and each level's own density is reported
beside it.

* North band: ``mrc_fill``, 1,703.5 by 700 um (1.19 mm2), with the scan
  pads above it, 20 um below the core's north edge and 15 um from each side
  edge. The side gaps carry about ten nets from the north pads
  (``test_mode``, ``scan_en``, chains 2 and 3) and the supply grid.
* South-west: the input banks as a 2x2 block of about 1,390 by 520 um. The
  lower row is MX and the upper row R0, so all four pin edges face one channel
  of about 80 um, which holds the write logic (io_clk) and the read registers
  (core_clk) of both banks. The host_in flops sit at its west end, opposite
  the host_in pads.
* Between the input block and the partition, a band of about 340 um holds the
  segmenter, the bank handshake, the register file and the packer, under the
  partition's load and unload ports. The segmenter's and packer's logic is
  drawn toward the partition's ports and into the free space east of the
  input block, so that the south-east quadrant is used.
* East band, about 100 um wide below the partition: the FIFO read side, the
  host_out launch groups and delay chains in pad order, the forwarded clock
  and the end of the I/O trunk, next to the host_out pads.
* South band: SPI, reset and clock logic next to the south pads. The I/O
  trunk runs from the west pad to the east band through the south half, where
  no partition is in the way.
* Soft blockages keep standard cells out of the channel mouths, and every
  macro has a halo.

Inside ``mrc_fill``, from north to south:

=========================  ==============================================  =============
row                        contents                                        orientation
=========================  ==============================================  =============
channel B, about 100 um    read and write registers of bank 2
bank 2                     low and high SRAM side by side                  MX, pins up
bank 0                     low and high SRAM, back to back with bank 2     R0, pins down
channel A, about 320 um    lanes, window, load and unload, registers of
                           banks 0 and 1
bank 1                     low and high SRAM side by side                  MX, pins up
=========================  ==============================================  =============

The width is two SRAMs (2 x 784.48 um), three corridors and the core's
margins of 4.8 um, 1,703.5 um in all. The corridors share the 125 um that the
SRAM columns leave 1:2:1 (31, 62.5 and 31 um), because lane 0's bank 2 buses
cross the bank stack in the west corridor, lanes 1 and 2 in the middle one and
lane 3 in the east one (see the track budget below). The height is three SRAM rows (3 x 64.36 um), channel A,
channel B and the halos, about 700 um. Lane ``k`` sits in channel A under the
part of the pin edge that holds its 32 bits, lanes 0 and 1 under the low
SRAMs and 2 and 3 under the high ones. The corridors carry bank 2's buses
between channel B and channel A, and the middle corridor also carries the
ports to the south edge, where ``core_clk``, ``load_*``, ``unload_*``,
``cfg_*`` and ``stat_*`` sit. The scan ports sit on the north edge.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen with the soft reset handshake and the per-tile settings in
place. The outline follows from the routed areas of both levels (runs
mrc_fill_gds and chip_route_views), standard cells without filler cells,
counted on the routed databases:

==========================  ===========
area                        um2
==========================  ===========
mrc_fill cells              376,911
mrc_chip cells              310,090
six 64x64 SRAMs             302,935
four 512x32 SRAMs           602,601
total                       1,592,537
==========================  ===========

At 53% flat utilization the core is 1,592,537 / 0.53 = 3.005 mm2, a side of
1,733 um, and with the 361 um of pad ring, bond pads and seal ring offset on
each side the die is about 2,455 um. The first pass kept a partition of
1,749 um, wider than that core, in a core of 1,848.5 um (die 2,570 um), where
the same areas give 46.6%. The outline is therefore changed:

* The chip's core is 1,733.76 by 1,731.24 um (3,612 sites by 458 rows) and
  the die 2,455 um square (6,027,025 um2), which the areas above fill to
  53.1%.
* ``mrc_fill`` is 1,703.52 by 700 um, 15 um narrower than the core on each
  side. Its core is 1,693.92 um wide, and the two SRAM columns leave the
  corridors 124.96 um.
* The south band keeps its order, compressed by about 115 um in each
  direction, and the pad ring keeps its order at the same 90 um pitch, whose
  longest side (18 pads, 1,610 um) fits the 1,815 um between the corners
  (the die less 320 um at each corner for the 180 um pad, the 70 um bond
  pad and the 70 um seal ring offset).

Corridor track budget. Nothing crosses over an SRAM: its LEF blocks Metal1 to
Metal3, Metal4 holds its supply pins and Metal5 carries the grid's straps
across it. Bank 2's buses (64 write and 64 read bits a SRAM, with address and
enables, about 274 nets) therefore cross the stack on Metal2 and Metal4 in
the corridors. Each lane's 64 nets use the corridor beside its part of the pin
edge, and the address and enables the middle one, so the west and east
corridors carry about 70 nets each and the middle one about 140. At 0.48 um a
track on both layers, a corridor of width w has 2w / 0.48 tracks, of which the
global router's adjustments (0.3 on Metal2, 0.15 on Metal4) leave about
1.55w / 0.48. The west and east corridors (31.2 um) then have about 100 usable
tracks for 70 nets, and the middle one (62.5 um) about 200 for 140, 70% each,
against about 37% in the first pass; the clock and reset trunks and the
partition's south ports use the middle corridor below bank 0, beside bank 1,
and not the stretch past the stack. The budget is judged at the partition's
global route, by its overflow and congestion picture, before detailed
routing.

Seal ring and fill
~~~~~~~~~~~~~~~~~~

The chip's GDS gets the kit's seal ring and the kit's density rules are
checked on it, so every layer that they count is filled in the top cell:

* rows: filler cells of all four widths, widest first, since the kit's
  ``sg13g2_fill_8`` is 37% Activ and 36% GatPoly against 29% and 23% for
  ``sg13g2_fill_2``, and the chip's rows are mostly empty;
* Metal1 to TopMetal2: the kit's fill script; and in each 800 um window where
  Metal2 to Metal5 stay under 27% with it, 1 um squares at the kit's minimum
  fill spacing, because between the partition's routes the script's wider
  spacing leaves the windows across the partition's south edge under 25%;
* Activ and GatPoly: the kit's own fill macro, on the free space outside
  every core cell's outline, with 1.5 um kept clear, so that no device layer
  lies over a core cell. The kit's script does not end in a session's time on
  the flat chip. The pad ring's cells (pads, corners and ring fillers) are
  mostly empty inside, so the macro sees their own device shapes instead of
  their outlines and fills between them by its rule spacings, with their
  ThickGateOx and recognition layers kept 1 um clear. With every outline kept
  out, the 2,455 um die reached 14.82% GatPoly against the kit's 15%; with
  the ring filled, 15.71%.

The partition's GDS has no fill layers. The chip's metal fill covers its
outline too, and the partition's own filler cells carry its Activ and
GatPoly.

Power
-----

The grid is Metal1 rails, TopMetal1 and TopMetal2 straps, and Metal5 straps
over every SRAM that cross its Metal4 VDD!, VDDARRAY! and VSS! pins.
``mrc_fill`` has its supply pins on TopMetal1, and the top joins them from
TopMetal2. Signals route on Metal1 to Metal5 at both levels.

The 3% static IR drop limit is shared between the levels, because their drops
add: 2.0% for ``mrc_chip`` from the supply pads to the partition's pins, and
1.0% inside ``mrc_fill``.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Decap goes in at the start of detailed routing at both levels, so that the
router sees its Metal1 shapes (decap placed as fill after routing broke the
Metal1 spacing rule beside routed wires). ``sg13g2_decap_8`` and
``sg13g2_decap_4`` fill free row sites within 75.6 um, one TopMetal1 strap
pitch, of three kinds of target: the SRAMs' supply pin edges, every cell that
drives a clock net, and at the chip the host_out launch flops. Each gap keeps
at least half of its sites free for the repair and ECO buffers placed after
routing, and no decap abuts a logic cell. The cells are LOCKED, because fill
removal in the ECO stages deletes every other spacer cell.

The amount is derived from the sign-off power of release 1.2 (workload,
typical corner). A group that draws power P at f edges a second takes
Q = P / (V f) at each edge. The grid and bond wires are sized for the average
current and cannot follow a faster step, so within the group's window t_w they
are counted as delivering the average current alone, and the decap supplies
k = 1 - t_w / T of Q. Holding the droop to 5% of 1.08 V (54 mV) needs
C = k Q / 54 mV. t_w is 0.5 ns for clock drivers and launch flops, and the
typical clock to output for the SRAMs (3.90 ns for the 2-port, 3.07 ns for
the 1-port). The cells' capacitance comes from an AC analysis of the kit's
netlist and models at the slow corner: 33.8 fF for decap_8 and 17.1 fF for
decap_4.

=========  ===================  =====  ==========  =====  ========  =========  ==========
level      group                P      edges       t_w    derived   fits near  placed
                                (mW)   (MHz)       (ns)   (pF)      (pF)       (pF)
=========  ===================  =====  ==========  =====  ========  =========  ==========
mrc_chip   launch flops         0.17   100         0.5    25        110        26
mrc_chip   input bank SRAMs     1.86   118         3.90   131       28         28
mrc_chip   clock drivers        18.6   118, 50,    0.5    2,532     403        261
                                       20
mrc_fill   fill bank SRAMs      20.6   118         3.07   1,719     132        132
mrc_fill   clock drivers        18.9   118         0.5    2,325     270        161
=========  ===================  =====  ==========  =====  ========  =========  ==========

The derived amounts do not fit: even every free site filled with decap_8
would hold 2.0 nF at the chip and 1.1 nF in the partition. Each target
therefore takes what fits within its reach, launch flops first, then SRAMs,
then clock drivers. The placed figures are those of the global routes of
release 1.2 and move with the layout, so the runs table gives each build's
own. The pads' 29.1 mW is almost all I/O supply current, which core decap
cannot serve, and is left to the I/O supply pads. Idle cells, wells and the
SRAM arrays add capacitance of their own that the kit's views do not give, so
it is not counted. No dynamic drop analysis was run.

Spare cells
-----------

Both levels carry spare cells for a metal-only fix. Each cluster holds two
``sg13g2_nand2_2``, one ``sg13g2_a21oi_1``, two ``sg13g2_nor2_2``, two
``sg13g2_inv_2``, two ``sg13g2_buf_2``, one ``sg13g2_mux2_1`` and one
``sg13g2_dfrbp_1`` (177.8 um2 with its tie cells). The NAND and AOI inputs are
tied high and the rest low, so the flop is held in reset with its clock low,
and every output is open. The clusters are created after global placement,
on a grid over each region's placed cells found by instance name, with
1.5% of the level's standard-cell area at that point shared among the regions
by their cell counts:

=========  ======================================================================
level      regions
=========  ======================================================================
mrc_fill   fill lanes (``u_lanes``), bank registers (``u_bank*``)
mrc_chip   segmenter, packer, output FIFO, register file, host_in, host_out
=========  ======================================================================

The spares and their tie nets are kept from repair, and the clock tree, the
repairs and antenna repair leave them as placed. Clock tree and repair
buffers come later, so the spares end at about 1.1 to 1.3% of the final cell
area.

Metal revision 2
----------------

Release 1.3 drops ``host_in_ready`` for one cycle after a tile start that
cuts a tile one or two pixels short of complete while the other input bank
is busy, because the room term still counts the cut tile's pixels. Revision
2 mends this in metal alone, on the base layers of release 1.3. Release
1.3's RTL, benches, constraints and flow scripts are left as they are, so
``make`` still rebuilds its databases. The RTL and bench changes are patches
in ``eco/rev2``, which ``make eco-source`` applies to a copy under
``build/eco/rev2/src``. The patched RTL is synthesized as the reference
netlist for equivalence, and the layout gets only the difference.

Logic. The mended room term equals the base's ORed with ``tile_open &
offered & offered_start``, so the ready flop's input gains
``core_running & ~close & tile_open & offered & offered_start`` beside the
base's own input net. Every tapped net is a flop's output in the io_clk
domain or the ready flop's input:

=============  ==============================================  ==============
gate           function                                        spare type
=============  ==============================================  ==============
restart_n      NAND(offered, offered_start)                    nand2
running_n      NAND(tile_open, core_running)                   nand2
restart        NOR(restart_n, running_n)                       nor2
close_n        NOT(io_close)                                   inv
ready_next_n   AOI(restart and close_n, base input)            a21oi
ready_next     NOT(ready_next_n), to the ready flop's D        inv
=============  ==============================================  ==============

The offered flops capture at the falling edge of io_clk, so the new paths
have half a 20 ns period. The spares come from the clusters within 220 um
of the host_in registers' centre. The shared layout stage
(``flow/mrc_chip_eco``) connects the spares, routes the touched nets with
every other net held as special wiring, and checks the result with the
router's rule checker and the antenna check, in rounds. The revision's logic
file (``flow/mrc_chip_rev2/logic.tcl``) names the registers, taps, gates and
moved pins.

Masks. Metal1 to Metal5, Via1 to Via4 and their fill change. Every layer
below Metal1, with its fill, and TopVia1 to TopMetal2 stay as they are, and
none of release 1.3's repair, lift, decap, legalization or filler steps runs
again. The ready flop keeps its scan connections, so the chains are those
of release 1.3.

Cell counts
-----------

The first synthesis (Yosys with the kit's typical Liberty, SRAMs and the
partition as black boxes, without ABC's buffers) gave these counts:

============================  ===========  ===========
part                          LANES = 4    LANES = 2
============================  ===========  ===========
mrc_fill                      16,785       11,913
mrc_chip without mrc_fill     8,734        8,734
total                         25,519       20,647
============================  ===========  ===========

Four lanes come nearer to 32,000 cells, so ``LANES`` is 4. The planned
figure was an estimate, and no logic is added to reach it. Scan, clock tree
and repair cells come on top of these counts. The flow's own synthesis counts are in the runs table.
