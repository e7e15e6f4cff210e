Integration notes
=================

``divcomb`` is a hardened block with three revisions. A0 is the base-layer
layout, B1 is a metal-only respin of it, and B2 is a metal-only respin of
B1, each taped out from its own metal masks.
Releases 1.5 and 1.6 repair faults of the RTL in the delay tracker, the
lock unit and the register port, so every level has new base layers.
Release 1.6's revisions are called 1.6-A0, 1.6-B1 and 1.6-B2, release 1.5's
1.5-A0, 1.5-B1 and 1.5-B2. Those of releases 1.1 to 1.4.1 are
1.1-A0, 1.1-B1 and B2, and release 1.0's are 1.0-A0 and 1.0-B1. All
releases have the same ports, pins and outline, and their masks differ on
every layer. Release 1.6's function differs from 1.4.1's only where the
Specification states the repaired rules (pairing and joining, a loss of
lock in a pair request's cycle, a ``FRAME_LEN`` or ``STALL_LIMIT`` written
below a path's count), and the Interface asks for a core reset of at least
three ``clk_core`` cycles and at least one ``clk_reg`` cycle less two
``clk_core`` cycles. These notes are those of release 1.6, with the compact
derivative and the derivative with three 1024x64 SRAMs in the last two
sections.
``make views`` writes the hand-off views of A0 and B1 from their final
layouts, A0's into ``build/views/a0`` and B1's into ``build/views/b1``, and
``make views-b2`` B2's into ``build/views/b2``, with the same file
names in each, and checks them. The timing models describe the
functional mode and leave out the driving cells of the ports, which the chip
supplies. Each corner's model and SPEF is written in a session of its own.
The platform's extraction rules hold one process model, so the three SPEF
files carry the same wire values. Ports, registers and resets are specified
in the document Interface.

Hand-off items
--------------

Each item below exists once per revision. The folder is ``build/views/a0``,
``build/views/b1`` or ``build/views/b2``, except for the routed databases,
which stay in the build folders named in the table. The run that checked
them is release 1.6's release run, r31 for 1.6-A0, b1v for 1.6-B1 and b2o
for 1.6-B2, recorded in ``runs/r29_release_1_6.rst``.

=============================  ==============================  ======================  =====================================
Item                           File                            Make target             Check
=============================  ==============================  ======================  =====================================
Routed database, A0            ``build/flow/final.odb``,       ``make gds``            whole sign-off, run r31
                               ``final.def``
Routed database, B1            ``build/b1/final.odb``,         ``make b1-eco``         whole sign-off, run b1v
                               ``final.def``
Routed database, B2            ``build/b2/final.odb``,         ``make b2-eco``         whole sign-off, run b2o
                               ``final.def``
GDS                            ``divcomb.gds``                 ``make views``          sign-off DRC and LVS on the same GDS
Abstract (LEF)                 ``divcomb.lef``                 ``make views``          read back beside the cells, every
                                                                                       port a pin
Routed netlist                 ``divcomb.v``                   ``make views``          read with the LEF and each model
SPEF, slow, typical, fast      ``divcomb_<corner>.spef``       ``make views``          every loaded driver has parasitics
Liberty, slow, typical, fast   ``divcomb_<corner>.lib``        ``make views``          read by the timer, pins equal the
                                                                                       ports bit by bit
SDC, ``func`` and ``shift``    ``divcomb_<mode>.sdc``          ``make views``          written by the timer from the
                                                                                       signed-off constraints
Spare-cell map                 ``spare_map.txt``               ``make views``          own script, every group classified
                                                                                       (short copies in ``doc/``)
Base-layer XOR, B1 and B2      ``base_layer_xor.txt``          ``make views``          0 of 9 layers below Metal1 differ
                                                                                       from A0's
B1's pins and outline          ``build/views/``                ``make views``          equal to A0's, with a self-test
                               ``compare_lef.log``
B2's pins and outline          ``build/views/``                ``make views-b2``       equal to A0's
                               ``compare_lef_b2.log``
=============================  ==============================  ======================  =====================================

The short copies of the spare maps are ``doc/spare_map_a0.rst`` (all 43
groups free), ``doc/spare_map.rst`` (B1, with the cells of each change) and
``doc/spare_map_b2.rst`` (B2, with the cells of all three changes and the
groups still free).
The LEF comparison holds B1 to A0's pin names, directions, uses, every pin
shape with its layer, and the SIZE, CLASS and FOREIGN lines. Only the
obstructions may differ, since B1 reroutes metal. Neither abstract has an
ORIGIN line, so the origin is at 0, 0.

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

The block's supply pins are its vertical TopMetal1 straps, 40 for VDD and
40 for VSS, 2.2 um wide and 50.4 um apart for each net (VDD from x = 22.58
um, VSS from x = 47.78 um). TopMetal2 is left to the chip. The static IR
limit is 3% of the supply per rail, and sign-off measured 0.041% on VDD
and 0.030% on VSS for the block's own grid in run r17, fed at every strap,
at the workload run's 9.84 mW. That leaves about 2.96% of the limit to the
chip's grid. The figure holds only if the chip connects every one of the
80 straps, because a strap that is left open moves the feed points further
from the cells under it.

Fill and density
----------------

The block's GDS holds the kit's filler cells in every free row site, and no
metal fill on any layer. The kit's density rules were not run on the block.
The chip's own fill and density check must cover the block's area.

Clocks and resets
-----------------

``clk_core`` (104 MHz) and ``clk_reg`` (25 MHz) are asynchronous to each
other, and the block synchronizes everything that crosses. Both resets may
be asserted asynchronously and are released inside the block through
two-flop synchronizers. Either reset may be applied alone, with the effect
given under Resets in the document Interface. Inside the block the core
reset reaches its 3,722 pins through a planned tree in under 2 ns at the
slow corner. Clock gates keep their test enable on ``scan_en``, so the
clock reaches every flop in shift.

Test
----

The block has full scan in eight chains, timed at 25 MHz with 40% of the
period as the external budget. During test ``scan_mode`` must be high, so
that the raw reset pins drive the flops, and ``scan_en`` selects shift. In
operation both are held low. The chains of run r17 are:

=====  ============  =====  ==============  ===================
Chain  Clock         Flops  Input           Output
=====  ============  =====  ==============  ===================
0      ``clk_core``  639    ``scan_in[0]``  ``scan_out[0]``
1-6    ``clk_core``  640    ``scan_in[c]``  ``scan_out[c]``
7      ``clk_reg``   53     ``scan_in[7]``  ``scan_out[7]``
=====  ============  =====  ==============  ===================

The spare flops are in chains 0 to 6 as well, so a chain has the same length
in A0 and B1. The six SRAMs are not covered by scan. Their BIST pins
(``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM``) are tied
low inside the block, and ``A_BM`` and ``A_DLY`` are tied high, each bit by
its own tie cell. The chip cannot reach them.

Differences between A0 and B1
-----------------------------

The two revisions have the same ports, pins and outline, and the same cells
in the same places. B1 changes two things, both visible only through the
register port:

* A path that loses marker lock is zeroed from the next combined beat,
  where A0 keeps it in until the next combined frame start.
* ``STATUS[11:9]`` holds sticky buffer-overrun flags, one per path, cleared
  by a write of 1. In A0 these bits read 0.

B1's Interface document (the patched copy that ``make b1-src`` writes) gives
the flags under Register port and the STATUS row and the timing of the lock
zeroing under Registers. Software that runs on both revisions must not rely
on ``STATUS[11:9]`` reading 0.

Differences between B1 and B2
-----------------------------

B2 keeps B1's two changes and adds a third, again visible only through the
register port. ``CTRL[6:4]`` holds a mute bit per path (bit 4 + p for path
p), cleared by the core reset, kept through a register-port reset and read
back as written. A muted path adds zeros to the combined sum from the next
beat that enters the multiply stage, as a disabled path does, but stays in
the aligned set: its lock, weights, delay and status go on, it can stay the
reference path, and clearing the bit puts its weight back from the next beat
without a new marker or pairing. With all three paths muted the block sends
beats of zeros at the usual rate.

The mute has limits that the chip's software must respect. A muted path is
still aligned, so the output waits for its symbols as for any other path.
If its input stops, the output stops too, until the path's stall limit drops
it (16,384 ``clk_core`` cycles at the reset value of ``STALL_LIMIT``), and a
muted path that misses ``LOSS_MISSES`` markers loses lock and is dropped at
the next combined frame start. A path whose input is about to stop must be
disabled, not muted.

Software writes ``CTRL`` as a whole, enable and mute bits together, so it
changes one bit by a read, modify and write. On every revision it must
write ``CTRL[15:7]`` and ``CTRL[3]`` as 0, and ``CTRL[6:4]`` as 0 unless it
means to mute. A0 and B1 read ``CTRL[6:4]`` as 0 whatever was written, and
``ID`` is the same on all revisions, so software tells B2 apart by writing a
mute bit in a quiet moment and reading it back. B2's Interface document (the
copy with both patches that ``make b2-src`` writes) gives the mute under
Registers and Path mute. The compact derivative of release 1.2 does not carry
change 3: its ``CTRL[6:4]`` read 0, as on B1.

B2 is built from 1.6-B1's routed database. It has the same cells in the same
places and the same base layers as 1.6-A0 and 1.6-B1, the same pins and
outline, and the same test view: the three mute bits are spare scan flops
that were already in the chains, so chain lengths do not change.

Compact derivative
------------------

The compact derivative (sign-off level ``divcomb_compact``, release 1.2) is
a third base layout for a derivative chip with less room. It has B1's
function in its base layers, A0's ports and pins by edge, and its own,
smaller outline and masks. ``make LEVEL=divcomb_compact views`` (part of
``make signoff``) writes its views into ``build/compact/views/compact``,
with the same file names and checks as A0's: GDS, abstract LEF, routed
netlist, SPEF and Liberty at the slow, typical and fast corners, SDC of
each mode, and the spare-cell map. Its routed database is
``build/compact/flow/final.odb`` and ``final.def``.

=========================  ============================  ============================
Item                       1.6-A0                        Compact derivative
=========================  ============================  ============================
Function                   A0 (lock loss zeroed at the   B1 (lock loss zeroed from the
                           next frame, ``STATUS[11:9]``  next beat, sticky overrun
                           reads 0)                      flags in ``STATUS[11:9]``)
Die                        2048.64 x 1365.84 um          1861.44 x 1241.10 um
Fuse keep-out              455.52 x 458.64 um at the     the same square, from
                           north-east corner, from       x = 1405.92 um,
                           x = 1593.12 um, y = 907.20    y = 782.46 um
West pins (satellites)     y = 664 to 703 um             y = 569 to 683 um
South pins (OFDM)          x = 1,420 to 1,429 um         x = 1,777 to 1,786 um
East pins (decoder)        y = 613 to 782 um             y = 593 to 749 um
North pins                 x = 884 to 983 um, in a       x = 884 to 1,382 um, west
                           100 um corridor               keep-out
Supply straps (TopMetal1)  40 VDD and 40 VSS             37 VDD and 36 VSS
Ports                      140                           140, same names
=========================  ============================  ============================

The straps keep A0's pitch of 50.4 um for each net, VDD from x = 22.58 um
and VSS from x = 47.78 um, 2.2 um wide and running the full height of the
core. The keep-out allows no cells and no Metal1 to Metal3, as in A0, and
the fuse bank's programming pad sits beside it in the chip. The OFDM pins
enter in the 55 um between the south macro row and the corner, so the
demapper's wires reach the block at its south-east corner.

The test view is that of 1.6-A0: eight chains, 640 or 641 ``clk_core`` flops
in chains 0 to 6 and 54 ``clk_reg`` flops in chain 7, with the same ports.
Each chain input of the derivative enters through a buffer of its own beside
its pin. The SRAM BIST pins are tied off as in A0. The derivative has
spare cells as A0 does (43 groups, all free), so a metal-only change can
follow it the way B1 follows A0.

The static IR drop, power and timing figures of the derivative, from its
sign-off, stand in the README beside 1.6-A0's. The run that checked its
views and database is c18, release 1.6's release run. Its upper core reset
tree is planned to the length budget of the derivative with three 1024x64
SRAMs.

Derivative with three 1024x64 SRAMs
-----------------------------------

The derivative with three 1024x64 SRAMs (sign-off level ``divcomb_wide``,
release 1.4) is a fourth base layout, for a derivative chip that builds its
memories from the kit's 1024x64 macro (``RM_IHPSG13_1P_1024x64_c2_bm_bist``).
It has revision B2's function, the
same 140 ports with the same names and timing budgets, and the same register
map, including the mute bits of ``CTRL[6:4]``. Nothing differs at the ports.
``make LEVEL=divcomb_wide views`` (part of ``make signoff``) writes its views
into ``build/wide/views/wide``, with the same file names and checks as
A0's. Its routed database is ``build/wide/flow/final.odb`` and
``final.def``.

=========================  ============================  ==================================
Item                       1.6-A0                        Derivative with three 1024x64 SRAMs
=========================  ============================  ==================================
Function                   A0                            B2 (B1's changes and the mute bits)
SRAM macros                six 1024x32, 841,096 um2      three 1024x64, 791,838 um2
Die                        2048.64 x 1365.84 um          2014.56 x 1343.16 um
Fuse keep-out              455.52 x 458.64 um from       the same square, from
                           x = 1593.12 um, y = 907.20    x = 1559.04 um, y = 884.52
West pins (satellites)     y = 664 to 703 um             y = 403 to 941 um
South pins (OFDM)          x = 1,420 to 1,429 um         x = 1,639 to 1,648 um
East pins (decoder)        y = 613 to 782 um             y = 645 to 832 um
North pins                 x = 884 to 983 um, in a       x = 835 to 1,538 um, west of the
                           100 um corridor               keep-out
Supply straps (TopMetal1)  40 VDD and 40 VSS             40 VDD and 39 VSS
Ports                      140                           140, same names
=========================  ============================  ==================================

The pin positions are those of run w03. The straps keep A0's pitch of
50.4 um for each net, VDD from x = 23.68 um and VSS from x = 48.88 um,
2.2 um wide and running the full height of the core. Each macro's supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run
upright on Metal4 and are joined to the block's grid by Metal5 stripes
across the macro, so the chip connects the block's straps only. The
macros stand one north (sat0's, at the north-west corner) and two south
(sat1's at the south-west corner and ofdm's beside it), and the keep-out
allows no cells and no Metal1 to Metal3, as in A0.

The memory test connections are those of A0. Every BIST input of the
three macros (``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,
``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and
``A_BIST_BM``) is tied low inside the block and ``A_DLY`` is tied high, so
the chip cannot reach them. Unlike A0's, the 64 ``A_BM`` pins of each
macro are driven by the buffer controller, which writes one half of a row
at a time. The SRAMs are not covered by scan.

The scan view has the same ports as A0's: eight chains, 654 or 655
``clk_core`` flops in chains 0 to 6 and 54 ``clk_reg`` flops in chain 7.
Each chain input enters through a buffer of its own beside its pin. The
derivative has spare cells as A0 does (44 groups, all free), so a
metal-only change can follow it.

The static IR drop, power and timing figures of the derivative, from its
sign-off, stand in the README beside 1.6-A0's, and the release notes of
release 1.4 give what it gained and cost against 1.1-A0 (macros, die, wire
length, channel use, slack and power). The run that checked its views and
database is w16, release 1.6's release run. Its ports, pins, outline and
supply straps are those of release 1.4.
