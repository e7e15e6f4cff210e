Integration notes
=================

``divcomb`` is a hardened block. ``make views`` writes its hand-off views
from the final layout into ``build/views``: the GDS, an abstract LEF with
the pins on their layers and the routed metal as obstructions, the routed
netlist, a SPEF and a Liberty timing model at each of the slow, typical
and fast corners, and the SDC of each mode (func and shift) as the timer
reads it once the clock tree is built. The timing models describe the
functional mode and leave out the driving cells of the ports, which the
chip supplies. The platform's extraction rules hold one process model, so
the three SPEF files carry the same wire values. Ports, registers and
resets are specified in the document Interface.

Placement at the chip level
---------------------------

* The north-east corner of the block is a keep-out for the chip's poly-fuse
  bank and its programming pad, with no cells and no Metal1 to Metal3 inside
  it.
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
strap. The block's static IR drop limit is 3% per rail at the block pins.
The chip's own grid drop adds to it, and the chip's budget must leave room
for both.

Clocks and resets
-----------------

``clk_core`` (104 MHz) and ``clk_reg`` (25 MHz) are asynchronous to each
other, and the block synchronizes everything that crosses. Both resets may
be asserted asynchronously and are released inside the block through
two-flop synchronizers. Either reset may be applied alone, with the effect
given under Resets in the document Interface.

Test
----

Full scan with eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
timed at 25 MHz with 40% of the period as the external budget. ``scan_mode``
must be high during test, so that the raw reset pins drive the flops. The
six SRAMs are not covered by scan, and their BIST pins are tied off inside
the block.

Revisions
---------

A0 is the first tape-out. B1 is a metal-only respin of A0 that zeroes a
path's weight from the next combined beat once it loses marker lock and
adds sticky overrun flags in ``STATUS[11:9]``. All layers through Contact
must be identical between A0 and B1. The base-layer comparison of the two
GDS files (``make b1-xor``) found no difference on the 9 layers below
Metal1.
