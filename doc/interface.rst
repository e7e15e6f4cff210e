Interface
=========

``divcomb`` has three symbol inputs and a decoder output on ``clk_core``, a
register port on ``clk_reg``, a reset for each clock and the scan ports.
Function and pipeline are given in the document Diversity combiner
specification.

Ports
-----

====================  ===  =====  ==========  =======================================
Port                  Dir  Width  Clock       Meaning
====================  ===  =====  ==========  =======================================
``clk_core``          in   1                  Core clock, 104 MHz
``clk_reg``           in   1                  Register clock, 25 MHz, asynchronous
``rst_core_n``        in   1      async       Core reset, active low
``rst_reg_n``         in   1      async       Register port reset, active low
``sat0_valid``        in   1      clk_core    Symbol valid, satellite path 0
``sat0_ready``        out  1      clk_core    Symbol ready
``sat0_i``            in   4      clk_core    Soft I, two's complement
``sat0_q``            in   4      clk_core    Soft Q
``sat1_*``            \    \      clk_core    As ``sat0_*``, satellite path 1
``ofdm_*``            \    \      clk_core    As ``sat0_*``, terrestrial path
``dec_valid``         out  1      clk_core    Beat valid to the decoder
``dec_ready``         in   1      clk_core    Decoder ready
``dec_data``          out  40     clk_core    Four combined symbols
``dec_frame_start``   out  1      clk_core    First beat of a combined frame
``reg_req``           in   1      clk_reg     Request
``reg_ack``           out  1      clk_reg     Acknowledge
``reg_write``         in   1      clk_reg     1 for a write
``reg_addr``          in   8      clk_reg     Register address
``reg_wdata``         in   16     clk_reg     Write data
``reg_rdata``         out  16     clk_reg     Read data, valid with ``reg_ack``
``scan_en``           in   1      \           Scan shift enable
``scan_mode``         in   1      \           Test mode (reset bypass)
``scan_in``           in   8      \           Chain inputs
``scan_out``          out  8      \           Chain outputs (0 until stitched)
====================  ===  =====  ==========  =======================================

Symbol inputs
-------------

Each path is a valid/ready stream. A symbol is transferred at a rising edge
of ``clk_core`` at which ``valid`` and ``ready`` are both high, and the
block accepts one symbol per cycle on every path. ``ready`` comes from a
flop. It is low while the core is in reset, rises at the first edge after
the synchronized reset ends (the third ``clk_core`` edge after
``rst_core_n`` rises), and then stays high, so there is no input
back-pressure in operation. The code -8 on I or Q is taken as -7.

Decoder output
--------------

A valid/ready stream. ``dec_valid``, ``dec_data`` and ``dec_frame_start``
come from flops and hold while ``dec_valid`` is high and ``dec_ready`` is
low. A beat is transferred at an edge at which both are high. Symbol j of a
beat (0 the earliest) is ``dec_data[10j+9:10j]``, I in bits ``10j+4:10j``
and Q in bits ``10j+9:10j+5``, both 5-bit two's complement. ``dec_valid`` is
low in core reset.

Register port
-------------

The port uses a four-phase handshake on ``clk_reg``. The master raises
``reg_req`` with ``reg_addr``, ``reg_wdata`` and ``reg_write`` stable, and
holds them until ``reg_ack`` rises. The block raises ``reg_ack``, with
``reg_rdata`` valid for a read, once the access has been performed in
``clk_core``. The master then drops ``reg_req``, and the block drops
``reg_ack``. Inside, the request level passed to the core falls one
``clk_reg`` cycle after ``reg_ack`` rises, and the core performs each access
once. ``reg_ack`` falls only after ``reg_req`` has fallen and the core has
seen the request end, and a new request can start as soon as ``reg_ack`` is
low. A whole handshake takes about seven ``clk_reg`` cycles.

A request is taken on a rising edge of ``reg_req`` seen by the block, so a
request that is held high through a ``clk_reg`` reset is not taken until it
falls and rises again. Accesses are performed one at a time, in the order of
the requests. In ``STATUS`` a hardware set wins over a write of 1 in the
same ``clk_core`` cycle.

Registers
---------

Sixteen-bit registers in ``clk_core``, at word addresses. Unlisted
addresses read 0 and ignore writes. Bits not listed read 0, and software
must write them as 0, because a later revision can give them a meaning.

=======  ===============  ======  ===========  ==================================================
Address  Name             Access  Reset        Fields
=======  ===============  ======  ===========  ==================================================
0x00     ``ID``           RO      0xDC01       Block identifier
0x01     ``CTRL``         RW      0x0007       [2:0] path enable, bit p for path p
0x02     ``FRAME_LEN``    RW      0x4000       [15:2] frame length in symbols (128 to 32764), [1:0] read 0
0x03     ``CORR_THRESH``  RW      0x0118       [9:0] correlator threshold, reset 7 x ``MARKER_MATCH``
0x04     ``LOCK_CFG``     RW      0x0033       [3:0] ``ACQ_HITS``, [7:4] ``LOSS_MISSES``
0x05     ``MAX_SKEW``     RW      0x0800       [12:0] pairing window in units of 16 cycles
0x06     ``STALL_LIMIT``  RW      0x0400       [15:0] stall limit in units of 16 cycles
0x07     ``OUT_SHIFT``    RW      0x0006       [3:0] output shift, 0 to 10 (11 to 15 store 10)
0x08     ``WEIGHT_OVR0``  RW      0x0000       [6] override enable, [5:0] weight, path 0
0x09     ``WEIGHT_OVR1``  RW      0x0000       as above, path 1
0x0A     ``WEIGHT_OVR2``  RW      0x0000       as above, path 2
0x0B     ``STATUS``       RO/W1C  0x0000       [2:0] locked, [5:3] aligned, [8:6] lock lost
                                               (sticky, write 1 to clear), [11:9] reserved
                                               (read 0)
0x0C     ``WEIGHT0``      RO      0x0000       [5:0] weight in use, [13:8] last measured, path 0
0x0D     ``WEIGHT1``      RO      0x0000       as above, path 1
0x0E     ``WEIGHT2``      RO      0x0000       as above, path 2
0x0F     ``DELAY0``       RO      0x0000       [12:0] buffered symbols (four times the write
                                               count minus the read address, modulo 8192),
                                               0 when not aligned
0x10     ``DELAY1``       RO      0x0000       as above, path 1
0x11     ``DELAY2``       RO      0x0000       as above, path 2
0x12     ``PHASE``        RO      0x0000       [1:0], [3:2], [5:4] phase of the last hit, paths 0 to 2
=======  ===============  ======  ===========  ==================================================

A configuration register takes effect as follows. ``CTRL`` zeroes a
disabled path from the next beat that enters the multiply stage, and the
path leaves the aligned set at once. ``FRAME_LEN``,
``LOCK_CFG`` and ``STALL_LIMIT`` act on the next decision that reads them.
``CORR_THRESH`` acts on the next correlator output. ``OUT_SHIFT`` acts on
the next beat that is rounded. Weight overrides are loaded at the next
combined frame start. ``FRAME_LEN`` must be written only while no path is
locked, because the quality window of a locked frame depends on it.

The ``WEIGHT`` registers' weight in use is the weight loaded at the last
combined frame start (before the path enable is applied). The last measured
weight ([13:8]) is the weight last delivered by the estimator, 0 for a frame
that is not locked.

A path's lock-lost flag in ``STATUS`` is set one cycle after its locked bit
falls.

Resets
------

Both resets assert asynchronously and end synchronously, each in its own
clock domain through two flops. ``rst_core_n`` also has a synchronizer in
``clk_reg`` for the register port. In test mode (``scan_mode`` high) the
raw reset pins drive the flops directly.

``rst_core_n`` alone resets the whole datapath and the register file. Every
register returns to its reset value, the buffers' pointers, lock states,
aligned set and output queue are cleared, and ``dec_valid`` and every
``ready`` are low. SRAM contents are not cleared and are never read before
they are written again. On the register port, the ``clk_reg`` copy of
the handshake's done level is cleared by the core reset too (synchronized
into ``clk_reg``), so ``reg_ack`` never rises while the core is in reset. An
access not yet acknowledged when the core reset asserts is performed after
the reset ends, on the reset register values, and acknowledged then. An
access that was acknowledged before the reset is not performed again, and
``reg_ack`` stays high until ``reg_req`` falls. Only the ``reg_ack`` flop
takes its decision from the cleared done level. The request level and the
read data follow ``reg_ack``, and the next request waits on a registered
copy of the done level. Where the core reset asserts just
before the edge at which ``reg_ack`` would rise, the access therefore either
counts as acknowledged (with its read data) or is performed again after the
reset, never a mix of the two. ``rst_core_n`` must stay low for at least
three ``clk_core`` cycles, and for at least one ``clk_reg`` cycle less two
``clk_core`` cycles. The request level of an access acknowledged just
before the reset falls one ``clk_reg`` cycle after ``reg_ack`` rises, and a
shorter reset could end early enough for the core to see that level again
and perform the access twice.

``rst_reg_n`` alone resets the ``clk_reg`` side of the register port.
``reg_ack`` is low, the request level is dropped, and ``reg_req`` is ignored
until the reset has ended and ``reg_req`` has been seen low. A request raised
in the first ``clk_reg`` cycle after ``rst_reg_n`` rises is taken. The core side
sees the request end and finishes its half of the handshake. An access is
performed at most once: one that the core had already taken is not performed
again, and one whose request level the core had not yet seen when the reset
asserted is not performed at all, so a master reads back after a
``clk_reg`` reset. The datapath and the registers are not affected.

No port accepts a transfer while the logic behind it is in reset: symbol
inputs by ``ready``, the decoder output by ``dec_valid``, and the register
port by not taking ``reg_req`` (``clk_reg`` reset) or not raising
``reg_ack`` (core reset).

Scan
----

The block has full scan in eight chains. Chains 0 to 6 hold ``clk_core``
flops and chain 7 the ``clk_reg`` flops. With ``scan_en`` high every chain
shifts by one bit per clock edge from ``scan_in[c]`` to ``scan_out[c]``, and
the clock gates pass the clock. In functional mode ``scan_en`` and
``scan_mode`` are held low, and each ``scan_out`` follows the last flop of
its chain through a buffer. That flop has a reset, so ``scan_out`` is never
unknown once a reset has been applied. The SRAMs are not covered by scan.

Derivatives
-----------

The two derivatives have the ports, pins by edge, timing budgets and
register map described here. The compact derivative carries revision B1's
function and the derivative with three 1024x64 SRAMs revision B2's,
including the mute bits of ``CTRL[6:4]``. Nothing differs at the ports of
either. The derivative with three 1024x64 SRAMs reads one SRAM row per beat
inside, and every beat, its issue cycle and the decoder latency are those of
B2.
