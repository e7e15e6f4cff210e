Integration notes
=================

``divcomb`` is delivered as a hardened block with its GDS, LEF, Liberty
views for the slow, typical and fast corners, the routed netlist, SPEF and
the SDC of each mode. This page lists what the chip level must provide and
what it can rely on. Ports, registers and resets are specified in the
interface document.

Placement at the chip level
---------------------------

* The north-east corner of the block is a keep-out for the chip's poly-fuse
  bank and its programming pad: no cells and no Metal1 to Metal3 inside it.
  The chip places the fuse bank there. Metal4 and Metal5 may cross it only
  at chip level and only if the fuse bank allows.
* The satellite demodulators must sit beside the west edge. Their budget of
  3.9 ns leaves no room for long chip wires. The OFDM demapper's 4.8 ns
  budget assumes it sits across the chip, feeding the south edge. The
  decoder is on the east edge with a 4.3 ns budget in both directions.
* Register port, clocks, resets and scan enter on the north edge, west of
  the keep-out, inside a 100 um corridor.

Supplies
--------

The block's supply pins are its vertical TopMetal1 straps (VDD and VSS),
50.4 um apart. TopMetal2 is left to the chip. The chip must connect every
strap. The block's static IR drop limit is 3% per rail at the block pins;
the chip's own grid drop adds to it, so the chip's budget must leave room
for both.

Clocks and resets
-----------------

``clk_core`` (104 MHz) and ``clk_reg`` (25 MHz) are asynchronous to each
other, and the block synchronizes everything that crosses. Both resets may
be asserted asynchronously and are released inside the block through
two-flop synchronizers. Either reset may be applied alone; the interface
document states what each does.

Test
----

Full scan with eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
timed at 25 MHz with 40% of the period as the external budget. ``scan_mode``
must be high during test, so that the raw reset pins drive the flops. The
six SRAMs are not covered by scan; their BIST pins are tied off inside the
block.

Revisions
---------

A0 is the first tape-out. B1 is a metal-only respin of A0 that zeroes a
path's weight from the next combined beat once it loses marker lock and
adds sticky overrun flags in ``STATUS[11:9]``. All layers through Contact
are identical between A0 and B1.
