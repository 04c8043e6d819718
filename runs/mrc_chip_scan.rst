mrc_chip scan chains 2 and 3
============================

The chip flow now replaces every flop of ``mrc_chip`` outside the partition
by its scan twin after the floorplan (``flow/mrc_chip/scan_replace.tcl``) and
stitches chains 2 and 3 after global placement
(``flow/mrc_chip/scan_stitch.tcl``). The partition was placed from the scratch
views in ``build/flow/mrc_chip/provisional``, written from its clock tree
database, because its own abstract was not in its results folder. Every
timing figure here is therefore an estimate.

Scan replacement
----------------

The stock ``scan_replace`` crashed in the floorplan step of the chip::

    source /work/main/flow/mrc_chip/scan_replace.tcl
    Signal 11 received
     2# dft::utils::ReplaceCell(odb::dbBlock*, odb::dbInst*, odb::dbMaster*, ...)

It is called ahead of the power grid, as on the partition, so this is not the
known crash after the grid. The script now rebuilds each ``sg13g2_df*`` flop
as the ``sg13g2_sdf*`` cell of the same drive, under the same name and with
the same connections::

    [INFO FLW-0051] 2096 flops replaced by scan flops

Chains
------

The stitch traces each flop's clock pin back through inverters, buffers and
clock gates to the pad or clock multiplexer that starts its tree. In shift
every tree runs on the scan clock, so the domains are the trees and the edge
that each flop sees::

    [INFO FLW-0065] clock domain u_pad_core_clk: 1890 scan flops
    [INFO FLW-0065] clock domain u_core.u_spi_clock_mux.u_cell: 63 scan flops
    [INFO FLW-0065] clock domain u_core.u_io_clock_mux.u_cell: 117 scan flops
    [INFO FLW-0065] clock domain u_core.u_io_clock_mux.u_cell inverted: 26 scan flops
    [INFO FLW-0069] stitched 2096 scan flops into chains 2 and 3 of 1048 and 1048, with 3 lockup latches

The 26 falling-edge flops (the host_in capture flops and the DDR launch flops
behind their inverters) go first in chain 2. A rising-edge flop followed by a
falling-edge one would pass its bit on in the same cycle and shorten the
chain, while the opposite step is a half-cycle path. The chain then runs
through the SPI domain, the rising edge of io_clk and the first half of the
core domain. Chain 3 holds the rest of the core domain. Inside each domain the
flops follow vertical stripes of 100 um.

========  =====  ======================================================
chain     flops  lockup latches (``sg13g2_dllrq_1``, RESET_B tied high)
========  =====  ======================================================
0         1223   none, inside ``mrc_fill``
1         1223   none, inside ``mrc_fill``
2         1048   io_clk falling to spi (``scan_lockup_2_0``), spi to io_clk
                 rising (``scan_lockup_2_1``), io_clk rising to core_clk
                 (``scan_lockup_2_2``)
3         1048   none
========  =====  ======================================================

A latch after a rising-edge flop is gated by that flop's clock, so it holds
the bit for half a cycle after the launch. The first latch follows a
falling-edge flop into a rising-edge one, so it is gated by the capturing
clock instead and closes on the capture edge. Synchronizer first stages are
moved away from the end of a run, so none drives a latch or a scan output.
The latches are listed under ``[[allow]]`` and the scan ports under
``[[inserted]]`` in ``signoff/mrc_chip.toml``.

Placed timing
-------------

One slow-corner session on the placed database (``func.sdc``, placement
parasitics, the partition's scratch slow view), before on the database of run
``chip_place_fall_stretch`` and after on the new one:

=========================  ========  ========
slow corner                before    after
=========================  ========  ========
setup WNS                  -0.19 ns  -0.31 ns
setup TNS                  -2.05 ns  -3.44 ns
worst core_clk endpoint    +1.10 ns  +0.49 ns
hold WNS (before the tree) -1.40 ns  -1.39 ns
standard cell area         197,100   227,959 um2
=========================  ========  ========

The eleven misses are the host_out lines against the forwarded clock, as in
the earlier record, now 0.12 ns worse because the launch flops are scan flops.
The worst core_clk path is ``u_core.u_segmenter.u_reader.entry_3[*]``.

Scan flush
----------

``make check-scan-flush`` traces every chain in the placed chip and in the
partition's placed database (``tests/scanflush/chains.tcl``), writes both
netlists and simulates them together in Verilator with cells from the kit's
typical Liberty and ``tests/scanflush/cells.v`` for the clock gate and the
latch. With ``test_mode``, ``scan_en`` and ``rst_n`` high it shifts on
core_clk at 50 ns. A single one after a flush of zeros gives each chain's
length, which must equal the traced count. Then all four chains take ones
for three chain lengths, so every flop, CTRL and the reset synchronizers
included, holds a one, then an alternating pattern, random bits and zeros.
Every scan_out bit is compared with the bit driven one chain length earlier::

    chain 0: length 1223, expected 1223
    chain 1: length 1223, expected 1223
    chain 2: length 1048, expected 1048
    chain 3: length 1048, expected 1048
    SCAN FLUSH PASS: 39136 bits compared over 14693 cycles

On a copy of the chip netlist with the scan input of one flop of chain 3
tied low, the same target failed::

    chain 3: length 0, expected 1048
    SCAN FLUSH FAIL: 1 chains shift with another length

Open
----

- The flush passed with the partition's placed database of the run before
  this one and with its current one. The chip itself was placed against
  scratch partition views.
- ``make chip-check-floorplan`` fails. Its chain follower stops at the
  scan_in pads (``chain from scan_in[2] ends in broken after 0 flops``), and
  the pin side, pin layer and density checks fail too.
- Shift timing, hold repair of the shift paths and capture were not run.
  ``func.sdc`` holds ``scan_en`` at 0 by case analysis, so the flow does not
  repair hold on the shift paths.
