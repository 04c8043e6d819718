Design review
=============

The plan was reviewed against the requirements before design work began, in
three independent passes that each worked concrete cases for one kind of
fault: ordinary operation, limits and mode changes, and budgets. Each finding
below was fixed in the plan or stands in the pending list, and each has a
test or run that covers it. The second table holds what the specification
and sign-off work found afterwards, the third a second review of the plan,
worked through the same way once the RTL existed, and the fourth the review
of the outline change.

Bench runs are named ``LEVEL:RUN`` (for example ``mrc_chip:reset_close``).
Flow runs and the project's own scripts are named as in the runs table.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The host launches bits 11:0 with the rising edge, 1.5 to 5.0 ns after it, so they are stable only around the falling edge. Capturing them on the rising edge joins halves of two pixels, and STA with delays on both edges still passes.
     - serious
     - Bits 11:0, valid and tile start are captured on the falling edge, bits 23:12 on the next rising edge, where the pixel is assembled.
     - Every chip bench run drives the pins with the host's launch edges and delays from 1.5 to 5.0 ns; flat STA of both edges at both corners from the first placement
   * - DR-2
     - CTRL.io_reset in mid-tile with the core at block 8: the handshake restarts but the segmenter stays at block 8, so one output tile is made from two input tiles. CTRL.core_reset fails the same way.
     - serious
     - Either soft reset holds both datapaths in reset and drops every tile in the chip; the ports stay not ready until both domains run again.
     - ``mrc_chip:reset_close``, each CTRL bit in turn: reset in mid-tile, a pixel in the first cycle allowed after release, output compared with the model
   * - DR-3
     - CTRL.io_reset during background output: the FIFO is flushed while the packer goes on from word 101 of 384, and the receiver's word count stays offset for every later tile.
     - serious
     - The packer and the fill unload restart at a tile boundary, the FIFO reads full while its read side is in reset, and the first word after any reset is a class-map word.
     - ``mrc_chip:reset_close``, each CTRL bit in turn: reset during background output, the bench receiver resynchronizes and checks later tiles
   * - DR-4
     - ``spi_cs_n`` rises about 25 ns after the last SCK edge of a write, while the core's synchronizer needs up to 25.4 ns. If CS high cleared the request, the write would be lost or corrupted depending on phase.
     - serious
     - Address, data and a request toggle go into a holding register at the last bit, cleared only by ``rst_n``; CS high before the last bit aborts the frame.
     - ``mrc_chip:spi``: CS raised 25 ns after the last edge at several core_clk phases with read-back; CS raised in mid-frame, no write
   * - DR-5
     - Scan shift loads a 1 into CTRL.core_reset or into a reset synchronizer and clears core flops, chains 0 and 1 included, in mid-shift.
     - serious
     - In test mode every asynchronous reset comes from the ``rst_n`` pad through the reset wrapper; soft resets and ``spi_cs_n`` are gated off; ``rst_n`` is high in shift.
     - Scan flush simulation through all four chains with a pattern of ones in CTRL (gate-level, after scan insertion)
   * - DR-6
     - Side corridors inside an 840 um wide partition leave 55 um for at least 268 wires of an outer bank, about 231 tracks at full use.
     - serious
     - Partition redrawn with the low and high SRAMs side by side, banks 0 and 1 facing channel A, bank 2 facing channel B, and three corridors of 60 um.
     - Global route of ``mrc_fill`` with no overflow; the congestion and layout pictures in ``runs/`` are drawn from run make_signoff_6 (release 1.3)
   * - DR-7
     - An 840 by 1,150 um partition holds 0.47 mm2 of cells in 0.66 mm2 of free area, 71% before tree and repair cells and over 90% in the lane channel.
     - serious
     - Outline of about 1,750 by 700 um (1.2 mm2) at about 60% cell density, as the north band of the core.
     - Placement density report and global route of ``mrc_fill``
   * - DR-8
     - DDR output window: data must change 1.05 to 4.9 ns after the forwarded edge at both corners; a delay of 3.2 ns at slow is about 1.4 ns at fast and misses hold by 0.25 ns.
     - serious
     - ``host_out_clk`` is launched from the same branch and pad as the data; the delay chain has per-corner bounds; launch groups sit in pad order with matched routes. Two attempts (chain length, then a fall stretch) missed by about 0.9 ns in all. The third aims at the spread: data lines switch at an XOR of their launch flops so that the shared clock path is credited, and a duty stage behind the ``host_in_clk`` pad restores the low phase.
     - Flat STA of the host_out interface at slow and fast from the first placement; sign-off timing at both corners, runs chip_eco, chip_outline and make_signoff
   * - DR-9
     - A west-to-east arrangement left the host_out launch flops 0.2 to 1.3 mm from their pads, a spread of about 0.35 ns against a slot of tenths of a nanosecond.
     - serious
     - East band of about 100 um below the partition, host_out pads from the south end of the east side up to 1,550 um (pad map), launch groups next to their pads.
     - Placement picture and pin-to-flop distances from the placed chip
   * - DR-10
     - A clock gate whose test pin is on ``test_mode`` is forced on in capture, so no fault in an enable cone can be seen.
     - minor
     - The gate's scan enable is ``scan_en``.
     - Scan flush and capture simulation; netlist check of the gate pins
   * - DR-11
     - A registered ``rst_n`` cannot assert without a clock, and a registered ``scan_en`` leaves shift a cycle late inside the partition.
     - minor
     - ``rst_n``, ``test_mode``, ``scan_en`` and the scan ports are not registered at the partition edge.
     - ``mrc_fill:reset`` (reset with core_clk stopped); scan flush across the boundary
   * - DR-12
     - The host_out window was stated as 1.0 to 5.5 ns without uncertainty; a change at 5.2 ns fails setup by 0.3 ns.
     - minor
     - Window stated as 1.05 to 4.9 ns with per-corner bounds, as DR-8.
     - As DR-8
   * - DR-13
     - An insertion budget of 2.0 + 1.5 ns equals the 3.5 ns cap before the 5% derate, and the partition's tree needs about 1.65 ns.
     - minor
     - 1.4 ns at the top and 1.8 ns in the partition, 3.36 ns after derate; the partition is built to its stated latency.
     - Own insertion delay and skew script on both trees, flat, at slow with derate, and on the partition's share without derate (1.760 ns against 1.8 ns, runs make_signoff_2 and make_signoff_3)
   * - DR-14
     - A fill loop counted from a word's own read is 9 cycles, not 6, because of the window's one-column look-ahead.
     - minor
     - The loop is counted from the last read a result needs to its write; the look-ahead is lead-in, about 9 cycles of overhead a pass.
     - Own loop-depth script on the netlist; ``mrc_fill:passes30`` figure pass_overhead_cycles
   * - DR-15
     - A flat block made text by RANGE_TEXT = 0 has no mask pixel and a foreground of 0/0; smooth and picture blocks have no foreground at all.
     - minor
     - Foreground words for text blocks only; RANGE_TEXT is at least 1 (a write of 0 stores 1).
     - ``mrc_chip:limits`` with flat tiles and threshold limits
   * - DR-16
     - 53% utilization holds only flat: the placed chip counts the partition at its outline (59 to 67%), and the partition alone reads 60 to 80%.
     - minor
     - Utilization is defined flat over the chip core, with each level's density beside it.
     - Own utilization script
   * - DR-17
     - The raw ``rst_n`` into the SPI flops does not fit a synchronizer scheme, because SCK is not free-running.
     - minor
     - Listed as a crossing of its own, released while ``spi_cs_n`` holds the logic and SCK is idle.
     - Sign-off crossings check

Findings of the specification and sign-off work
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - The class map needs the classes of all 16 blocks. With blocks analysed and formed one after the other, the mask words of block 0 are ready long before the class map, and a receiver that counts words from the class map would have to buffer them.
     - serious
     - The segmenter reads the whole tile twice: pass one for every block's class and threshold, then the class map, then pass two for the layers.
     - Every chip bench run checks that a tile's class map comes before its mask and foreground words
   * - SP-2
     - ``host_in_ready`` for cycle k is launched at rising edge k - 1, before the falling-edge capture of cycle k - 1 shows whether a pixel came. Counting only seen pixels overruns a full bank by one pixel.
     - serious
     - Ready counts a pixel for every cycle it allowed until the capture shows otherwise, so it can drop for one cycle when one place is left and the other bank is busy.
     - ``mrc_chip:workload`` figure stall_cycles; ``mrc_chip:mixed`` with gaps in ``host_in_valid``; ``mrc_chip-rev2:framing`` (metal revision 2's bench) with tile starts after 1,022 and 1,023 pixels while the other bank is busy, where ready counts from position 0 of the new tile; it fails on release 1.3's RTL
   * - SP-3
     - After a soft reset the two domains leave reset a few cycles apart. If ``host_in_ready`` rose as soon as the io_clk datapath ran, a pixel could be written into a bank whose core side was still in reset.
     - minor
     - The io_clk datapath is released first, the core_clk datapath after it has seen that through a synchronizer, and ready rises only when both run.
     - ``mrc_chip:reset_close``: a pixel in the first cycle allowed after release
   * - SP-4
     - A tile start in mid-tile, or pixels past 1,024 without a tile start, leave the tile position undefined.
     - minor
     - A tile start always begins a new tile and drops a partial one; a pixel outside a tile is dropped; both set IRQ_STATUS.frame_error.
     - ``mrc_chip:framing``
   * - SP-5
     - Flat timing of the placed chip: the output pad rises slower than it falls at 10 pF (1.92 against 1.38 ns at fast), so a falling data edge against a rising forwarded edge changes 0.29 ns after it, against 1.05 ns; no delay-chain length meets both corners, because the delay cells are 2.65 times slower at slow than at fast.
     - serious
     - A falling-edge stretch stage (OR with a delayed copy) on every host_out line, the clock included. It narrowed the miss from 0.76 ns at fast to 0.16 ns at fast and 0.19 ns at slow on the placed chip. The launch from the flops' outputs, the duty stage behind the ``host_in_clk`` pad and the final ECO's clock line stage then closed the window on the routed chip (DR-8), and it is no longer in the pending list.
     - ``make chip-host-out-timing`` at slow and fast on the placed chip; runs chip_place_outline and chip_place_fall_stretch; the window passes the chip's sign-off and flat timing at both corners in runs make_signoff_5 and make_signoff_6 (release 1.3)
   * - SP-6
     - The flow and sign-off time the standard cells with the flow platform's Liberty (revision 0.1.3), while the kit's ``libs.ref`` holds revision 0.1.4. The project's flat timing read the kit's copy and reported a 0.143 ns setup miss inside the partition that sign-off does not see; on revision 0.1.4 the partition's worst path reads -0.170 ns at slow against +0.064 ns on 0.1.3.
     - serious
     - Flat timing reads the views that sign-off reads. The partition's repairs see revision 0.1.4 as a third corner, after routing too, so every partition register path meets on both revisions (worst +0.004 ns on 0.1.4 in run make_signoff_2, against -0.170 ns in the first pass). Flat timing of both levels on revision 0.1.4 (``make signoff-flat-timing-kit``, run make_signoff_3) meets setup everywhere (core_clk +0.030 ns at slow) and hold in the functional mode (+0.016 ns at fast), but misses hold by 0.005 ns at fast in the shift mode on one capture path from the SPI tree to the core tree (``u_spi.write_addr[2]`` to ``u_regfile.write_addr_held[2]``). The partition's port path to ``scan_out[0]`` misses its own functional output budget on 0.1.4 by 0.158 ns; at the chip that port drives only the ``scan_out[0]`` pad, which meets by 35 ns in the shift mode. Both stood in the pending list (``liberty_revision``) until release 1.3 moved every stage and both sign-off configurations to 0.1.4 (RR-1); in run make_signoff_6 both levels meet every corner and mode on 0.1.4 and the row is gone.
     - ``make check-flat-timing`` on run chip_eco; the partition's paths timed in ``sta`` on revision 0.1.4 on sign-off's netlist and parasitics, runs fill_setup4 and make_signoff_2; ``make signoff-flat-timing-kit`` on run make_signoff_3

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - A CTRL write cleared both datapath reset synchronizers at once from a core_clk flop. ``host_in_ready`` and ``host_out_valid`` are io_clk flops on that reset, so they fell at any phase of the host's clock, inside their port windows, and no timing path checked it.
     - serious
     - A soft reset is entered by a four-phase handshake. The request is synchronized into io_clk and closes both ports at one io_clk edge, an acknowledge returns to core_clk one edge later, and only then are the datapaths reset. A new request waits while the previous acknowledge is high.
     - ``mrc_chip:reset_close``: ready and valid change only at io_clk edges through a soft reset, within the bounds of the Interface
   * - DR-19
     - A host that resumes an interrupted tile in mid-tile after a soft reset must not have those pixels taken as the start of a new tile.
     - minor
     - No RTL change. After any reset no tile is open, and host_in takes and drops every pixel up to the next tile start, each setting IRQ_STATUS.frame_error. The Interface now states it.
     - ``mrc_chip:resume_mid_tile``
   * - DR-20
     - Thresholds were sampled at each block and PASS_COUNT when a tile's passes began, so a write between pages could give one tile blocks of two settings, or give a tile of the old page the new pass count, and the host could not know which tile a write reached.
     - serious
     - All five settings are copied together when the segmenter starts reading a tile, at the edge where TILES_IN counts it, and the copied PASS_COUNT goes with the tile to the partition, which samples it with the tile's pixel 0. The host writes new settings after TILES_IN has counted the last tile of a page.
     - ``mrc_chip:pages`` (case chip_pages), ``mrc_fill:pass_change`` (case fill_pass_change)
   * - DR-21
     - The shift mode fixed ``scan_en`` by case analysis, so the capture cycle and the ``scan_en`` net to every scan flop were not timed.
     - serious
     - Capture and ``scan_en`` are timed in the shift mode with ``scan_en`` left free.
     - Sign-off timing of the shift mode at the slow and fast corners
   * - DR-22
     - The Interface did not say what a reset does to complete tiles waiting in the input banks, so a host could resend only the tile it was sending and lose the others.
     - minor
     - Every reset drops every tile whose last output word has not been sent, complete tiles in the input banks included, and the host sends them all again. The RTL resets both ends of the bank handshake together, which frees both banks, so no RTL change.
     - ``mrc_chip:reset_full_bank``

Review of the outline change
----------------------------

The outline was changed for 53% flat utilization (plan, Outline at RTL
freeze), and the changed plan was reviewed once more, by a reviewer who took
no part in the change and read only the requirements and the plan. The first
two rows came with the outline change itself, the others from that review.
Runs mrc_fill_outline and chip_outline are the rebuild of both levels on the
new outline, and run make_signoff rebuilt both again from a clean checkout
with the final ECO's leaf lift and ran both sign-off runs and the own
checks.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AR-1
     - A narrower partition leaves the corridors about 125 um in all for about 274 bank 2 nets, which can cross the bank stack only on Metal2 and Metal4 in the corridors, since the SRAMs block Metal1 to Metal3, hold their supply pins on Metal4 and carry the grid's straps on Metal5. Spread evenly, the middle corridor would carry twice the nets of the others.
     - serious
     - The side gaps are 15 um, the corridors get the rest and share it 1:2:1 after the lanes that cross in each, and the router keeps more of Metal2, Metal3 and Metal4 in the corridors than in the channels. The first global route overflowed by 53 at the corridor edges and mouths, and the next, with those adjustments, had none.
     - Global route of run mrc_fill_outline with no overflow; ``make check-fill-loop``
   * - AR-2
     - With skew taken over every pair of sinks, the first pass's top sinks (from 2.07 ns at nominal delays) against the partition's latest (2.73 ns) fail for any common trunk, because the top balanced to the partition's clock pin and only insertion was shared between the levels.
     - serious
     - Skew is shared like insertion. The partition lifts its early leaves until its sinks lie within 0.3 ns, and the top lifts its own early core leaves into the partition's window as seen from the pad. The skew check takes every pair with common path pessimism removed and prints the old figure beside it. On run chip_outline core_clk read 0.653 ns (0.895 ns in the first pass, 0.699 ns by this definition), from one early chip leaf. The final ECO now lifts the top's earliest leaves again on the extracted routes, and on run make_signoff core_clk reads 0.587 ns and passes. The partition's views now carry the clock slew that the chip drives into its pin, and on run make_signoff_2 core_clk reads 0.553 ns, and the partition's share 1.760 ns before derate against the plan's 1.8 ns.
     - ``make check-insertion`` on both levels, flat, at slow with derate, runs mrc_fill_outline, chip_outline, make_signoff, make_signoff_2 and make_signoff_3; ``make clock-report`` gives the same skew
   * - OR-1
     - The input pad's falling edge is about 0.55 ns slower than its rising edge at slow, so io_clk's falling-edge sinks sit that much later than its rising-edge sinks.
     - serious
     - Skew pairs are taken among sinks of one clock edge, and the falling-edge group is balanced on its own. The half-cycle paths between the groups are timed with the difference in them.
     - ``make check-insertion`` (io_clk rise and fall lines); sign-off timing of the half-cycle paths, runs chip_outline and make_signoff
   * - OR-2
     - The split of 0.6 ns into 0.3 ns a level left the derate on the diverging tree unstated, about 0.25 ns, and "nominal" undefined.
     - serious
     - Nominal is the slow corner without derate. The plan states the derate allowance on the part past the common trunk.
     - ``make check-insertion`` on both levels, runs chip_outline and make_signoff
   * - OR-3
     - The timer's own skew report covers only pairs joined by a timing path, and the partition's sinks are visible only flat.
     - moderate
     - The skew check walks the clock tree of the flat netlist with both levels' parasitics and takes every pair, SRAM clock pins included. The top reads the partition's window from the latencies in its timing views, which are written at the clock slew that the chip drives into the partition's pin (an ideal edge there read the partition 0.029 ns early, run views_slew).
     - ``make check-insertion``, runs chip_outline, make_signoff, make_signoff_2 and make_signoff_3
   * - OR-4
     - Shift-mode insertion and the capture cycle of all domains on one scan clock were not budgeted.
     - moderate
     - The shift mode is timed at both corners by sign-off with ``scan_en`` free (see DR-21), which covers capture across the domains.
     - Sign-off timing of the shift mode, runs chip_outline, make_signoff, make_signoff_2 and make_signoff_3; ``make clock-report`` gives the scan clock's skew over every domain (1.045 ns at slow, runs make_signoff_2 and make_signoff_3)
   * - OR-5
     - The corridor budget left out the nets that channel B needs besides the buses (clock, reset, scan enable) and the supply straps' vias.
     - moderate
     - The budget is judged at global route, with the router's adjustments per region, and the congestion picture is kept.
     - Global route of run mrc_fill_outline with no overflow
   * - OR-6
     - Every south port of the partition must enter through the middle corridor beside bank 1.
     - moderate
     - The ports stand between the bank 1 SRAMs as before, about 80 pins on Metal2 and Metal4 over 54 um, and the global route judges them.
     - Global route of run mrc_fill_outline with no overflow
   * - OR-7
     - The top two host_out launch pads (tag) stand beside the partition, where the 15 um gap holds no row for a launch group.
     - moderate
     - Launch groups whose pad stands beside the partition take the nearest free rows below it, and the host_out window is timed on the routed chip.
     - Chip floorplan of run chip_outline; ``make chip-host-out-timing``
   * - OR-8
     - The 53% comes from routed areas, so a placed database reads lower, and the stage of the figure was not given.
     - moderate
     - Utilization is measured on the routed databases without filler cells, within half a point of 53%.
     - ``make check-utilization``, runs chip_outline and make_signoff
   * - OR-9
     - The core clock trunk's path past the input block was not given.
     - moderate
     - No fixed path is drawn. The tree builder routes the core tree from the south pad as in the first pass, and its insertion to every sink, the partition's through its pin included, is measured against the 3.5 ns limit.
     - ``make check-insertion``, runs chip_outline and make_signoff
   * - OR-10
     - The core is 2.52 um from square, and the partition's origin is off the routing grid.
     - minor
     - The difference is under one row (3.78 um), which the utilization check allows. The partition's pins are reached by the router as in the first pass.
     - ``make check-utilization``; detailed route of run chip_outline
   * - OR-11
     - The plan gave the longest pad side as 19 pads and 1,700 um.
     - minor
     - Corrected to 18 pads and 1,610 um.
     - ``make check-pad-map``
   * - OR-12
     - The tester timing of ``scan_in`` and ``scan_out`` was not in the constraints, and the place of chain 2's lockup latch was open.
     - minor
     - The shift constraints time both with the tester timing of the plan, and chain 2 enters the partition's segment through a lockup latch beside the chip's last flop of the chain, whose route reaches the segment's ``scan_in[2]`` pin around the partition.
     - Sign-off timing of the shift mode; ``make check-scan-flush``, runs chip_outline and make_signoff
   * - OR-13
     - The Floorplan section still derived a core of 1,770 to 1,850 um.
     - minor
     - It now refers to the outline fixed at RTL freeze.
     - Plan, Floorplan
   * - OR-14
     - The scan flop counts were given in the reverse order of the levels.
     - minor
     - Each figure names its level.
     - Plan, Test

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - The flow and sign-off timed the standard cells on the flow platform's Liberty (revision 0.1.3) while the kit ships 0.1.4. On 0.1.4 a shift-mode capture path from the SPI tree to the core tree missed hold at fast by 0.005 ns and the partition its ``scan_out[0]`` budget by 0.158 ns, so a part closed on the old revision could fail capture at test.
     - serious
     - Synthesis, repair, the partition's views, flat timing and both sign-off configurations read the kit's 0.1.4 at slow, typical and fast. The plan lists what differs between the revisions for the cells used: the tables move by at most 4.2 ps, and the capacitance ranges, single values in 0.1.3, now spread about 11%, which lightens hold loads and weighs setup loads.
     - ``signoff run`` of both levels at every corner and mode; ``scripts/liberty_compare.py``; run base_layers, where the partition meets slack at every corner and mode and the chip misses host_out hold (-0.060 ns) and one shift hold path (-0.039 ns) at fast; run clock_lift, where the partition reaches SIGNOFF PASS (setup +0.069 ns, hold +0.099 ns); run make_signoff_5, the clean ``make signoff`` of 1b23ea0: both levels reach SIGNOFF PASS on 0.1.4 at every corner and mode (mrc_fill setup +0.069 ns, hold +0.099 ns; mrc_chip functional setup +0.049 ns at slow, hold +0.065 ns at fast, shift hold +0.096 ns at fast); flat timing of both levels misses functional setup at slow by 0.156 ns across the partition's boundary (pending list), so the target did not pass; in run make_signoff_6, the clean ``make signoff`` of a7822da (release 1.3), both levels reach SIGNOFF PASS on 0.1.4 at every corner and mode (mrc_fill setup +0.156 ns, hold +0.065 ns; mrc_chip functional setup +0.042 ns at slow, hold +0.067 ns at fast, shift hold +0.090 ns at fast) and flat timing of both levels passes in both modes at both corners (functional setup +0.042 ns at slow)
   * - RR-2
     - Neither level had spare cells, so any fix after tape-out needed new base layers.
     - serious
     - Clusters of NAND2, NOR2, inverters, buffers, a mux, an a21oi and a flop, inputs tied and outputs open, inserted after global placement on a grid over the partition's lanes and bank registers and the chip's segmenter, packer, FIFO, register file, host_in and host_out groups, 1.5% of the standard-cell area at that point.
     - ``make check-spares`` on the final databases (passes, 1.30% and 1.00% of the final cell area); LVS of the partition with the spares in passes, run base_layers; in run make_signoff_5 the check passes (chip: 364 cells in 26 clusters, 1.58% of the standard-cell area) and LVS of both levels passes; in run make_signoff_6 the check passes at both levels (partition 406 cells in 29 clusters, 1.34%; chip 364 cells in 26 clusters, 1.59% of the standard-cell area) and LVS of both levels passes
   * - RR-3
     - Neither level had decap, because decap placed as fill after routing broke the Metal1 spacing rule, so the SRAMs, the clock buffers and the host_out launch groups drew their switching current from the grid alone.
     - serious
     - Decap placed on free row sites at the start of detailed routing, near the SRAM supply edges, the clock drivers and the launch flops, in the amount derived from the workload's power (plan, Decoupling capacitance) and capped by the room within reach. The derived amount does not fit at either level.
     - ``make check-decap`` (passes); DRC of both levels and static IR drop, run base_layers; in run make_signoff_5 the check passes (chip: 219.6 pF, 2.79% of the core), DRC is clean at both levels and the chip's static IR drop reads 1.85%; in run make_signoff_6 the check passes (partition 205.2 pF, chip 207.3 pF), DRC is clean at both levels and static IR drop reads 1.91% at the chip and 0.20% in the partition
   * - RR-4
     - The functional constraints did not bound io_clk against spi_sck, so the scan path from a host_out flop into lockup latch ``scan_lockup_2_0`` was timed as a related path, and the latch's borrowing made the chip's functional worst setup read 0.000 ns.
     - minor
     - The pair is bounded to one core period with no hold relation, like the other asynchronous pairs, once the chains are stitched. The timing report gives the worst setup into edge-triggered registers beside the shift mode's latch figure.
     - Functional worst setup of the chip's sign-off, +0.066 ns on a core_clk register path in run base_layers and +0.049 ns in run make_signoff_5; ``make timing-report`` (not run on run make_signoff_5); in run make_signoff_6 the chip's functional worst setup is the host_out window at +0.042 ns and its worst core_clk register path +0.487 ns at slow; ``make timing-report`` on that run gives the shift mode's worst setup into edge-triggered registers beside the latch, +7.401 ns at slow
   * - RR-5
     - In the shift mode one scan clock drives every tree, and its sinks spread 1.045 ns at slow against 0.6 ns, the SPI tree early at 1.75 ns; the hold miss of RR-1 came from that spread.
     - serious
     - Each clock multiplexer's scan input gets its own leg with buffers until its tree is centred on the core tree and the partition in the shift mode; the functional inputs are untouched. ``make check-insertion`` holds the shift mode to 0.6 ns and 3.5 ns at slow and reports fast.
     - ``make check-insertion-shift`` and its bad input; run base_layers reads 0.829 ns, because the legs were set on the tree stage's estimate; the final ECO now sets them again on the extracted routes, and run clock_lift reads 0.677 ns, the same pair as core_clk; in run early_lift the ECO lifts core leaves by their measured early latency and gives each leg the stage count with the least skew over its tree and the core window, and chip v10 reads 0.582 ns on sign-off's parasitics (0.566 ns on the flow's); in run make_signoff_5, the clean ``make signoff`` of 1b23ea0, the shift check passes at 0.554 ns rising and 0.278 ns falling at slow, insertion 3.402 ns; in run make_signoff_6, release 1.3, the shift check passes at 0.549 ns rising and 0.376 ns falling at slow, insertion 3.404 ns (0.352 ns and 0.159 ns at fast, reported)
   * - RR-6
     - Twelve 30 mA outputs into 10 pF switched together on the east side with one IOVSS pad at one end of the group and two IOVDD pads at the other.
     - serious
     - An IOVSS and IOVDD pair after every four outputs, the east core supply pair moved west and one core pair and one IOVSS taken from the south, 26 supply pads kept. The top four lines then stand beside the partition, so every line drives its pad through a buf_16, which holds the longest line within 0.06 ns of a short one at placement (run chip_pad_ring).
     - ``make check-pad-map``; host_out window at both corners and core IR drop in sign-off, run base_layers, where hold at fast misses (-0.060 ns); the ECO now times its clock line stages, and own timing of run clock_lift reads 1.115 to 4.851 ns within 1.05 to 4.9 ns; chip v10 of run early_lift passes sign-off's slack and constrained groups at every corner; in run make_signoff_5 the chip's sign-off passes the window at every corner, flat timing meets it (io_clk_out setup +0.049 ns at slow, hold +0.065 ns at fast) and static IR drop reads 1.85%; in run make_signoff_6, release 1.3, the chip's sign-off passes the window at every corner, flat timing meets it (io_clk_out setup +0.042 ns at slow, hold +0.067 ns at fast) and static IR drop reads 1.91% on VDD


Review of the metal-only ECO plan
---------------------------------

The plan for metal revision 1 (fill_late interrupt and REVISION register from
the spares, on the base layers of release 1.3) was read in one pass against
the requirements, the interface, the register file's RTL, the spare recipe
and the flow's final stage, working cases through it. No flow was run for
the review. All five findings were accepted and the plan was fixed. Run
metal_rev1 is the revision built on the base databases of run make_signoff_6,
stage by stage, not by one ``make signoff``. The revision was not released.
Its patches, logic file and sign-off configuration stay in the tree outside
the build, and run at commit 96d740c. Metal revision 2 uses the same layout
stage and spare check, so findings ER-1, ER-3, ER-4 and ER-5 apply to it as
well.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-1
     - The revision's flow variant would end in the chip's final stage, whose hook is release 1.3's ECO. That ECO repairs setup with a 0.1 ns margin against a host_out window with 0.042 ns, lifts clock leaves, swaps masters, clears decap and re-places fillers, so cells would be added, resized and moved, and both the frozen base layers and the mask digest would fail.
     - serious
     - The variant's configuration clears the final-stage hook, and its one stage is its own script (``flow/mrc_chip_rev1/eco.py``) on the base's final database. Nothing found later is fixed other than with spares and wires.
     - Sign-off's frozen check of the revised chip, with goals of 0 on cells added, removed, resized and moved, and ``make check-eco-xor`` of the base and revised GDS (run metal_rev1: both pass, and only Metal1 to Metal5, Via1 to Via4 and their fill differ)
   * - ER-2
     - The compare would tap ``stat_fill_cycles`` and ``stat_done`` at the partition's pins. Every gate on those nets has a diode beside it because the partition's abstract carries no antenna areas, so about 16 new gate inputs would have none, out of sight of the antenna check.
     - serious
     - The compare reads chip-driven nets only: FILL_CYCLES bits 1 to 7 at their flops' D inputs, and bits 8 to 15 at the NAND of ``stat_done`` and the bit that the base forms for each flop. No chip-side buffer of ``stat_done`` exists, and these NANDs carry its qualifier instead, so no separate buffer is needed.
     - Sign-off's antenna check of the revised chip (run metal_rev1: passes); equivalence with the patched RTL's synthesis
   * - ER-3
     - Copying the whole fan-in cones of ``read_data[0]`` and ``read_data[2]`` with the compare and the status logic takes about 100 gates against 16 logic spares and 2 flops in the register file's clusters, so most gates would come from far clusters on one-cycle paths.
     - serious
     - Only the difference is built: new terms ANDed into the read multiplexer's bit 0 and bit 2 terms and the ``irq`` input, 32 gates and two flops. The demand is counted by type against the clusters within 220 um of the register file before anything is routed, and spares go where the new wire is shortest.
     - The stage's demand report and the spare check's list of used spares by cluster (run metal_rev1: 34 spares of six clusters); setup of the patch's paths at slow (``make eco-patch-timing``: +2.577 ns at placement) and in sign-off
   * - ER-4
     - A new flop's clock pin on the nearest leaf would make it a ninth sink against the fanout limit of 8, no clock buffer can be added, a far leaf breaks the clock slew limit, and rerouting neighbours and clock trunks eats the 51 ps of skew margin. The same holds for the reset and the other tapped nets.
     - serious
     - Each new clock and reset pin goes to the nearest register file leaf with fewer than 8 loads and a driver within 150 um (no net was full, so no spare buffer was needed). The touched nets are routed on a copy in which every other net is special wiring. A held signal net that ends too close to a touched one is released and routed again, and a clock net is never released.
     - Sign-off's fanout, slew and capacitance checks, and the own insertion and skew check with the new sinks
   * - ER-5
     - The spare check fails any spare whose output drives a net or whose input is not on a tie cell, so it fails on the revised chip by construction.
     - serious
     - The stage writes the list of the spares it used, and the check holds every other spare to tied inputs and open outputs and reports the used ones by cluster.
     - ``make check-spares`` with ``SPARE_USED`` on the revised chip (run metal_rev1: passes, 34 used); it fails when a used spare is left out of the list
