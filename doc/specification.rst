Diversity combiner specification
================================

``divcomb`` combines soft QPSK symbols from three receive paths of a
satellite radio receiver. It finds the 64-symbol frame marker in each path,
measures each path's signal quality once per frame, delays the early paths so
that all of them line up on the latest one, and sends the weighted sum of the
aligned paths to the decoder, four symbols per beat. Paths are indexed 0, 1
and 2 for ``sat0``, ``sat1`` and ``ofdm``, in that order everywhere.

The block is flat, runs on ``clk_core`` at 104 MHz (9.615 ns, sixteen times
the nominal symbol rate of 6.5 Msymbol/s) and on ``clk_reg`` at 25 MHz for
the register port. It holds six 1024x32 single-port SRAMs, two per path.
Ports, registers and resets are specified in the document Interface.

Parameter
---------

=================  =======  ==========  ==========================================
Name               Default  Range       Meaning
=================  =======  ==========  ==========================================
``MARKER_MATCH``   40       24 to 40    Marker symbols matched by each correlator
=================  =======  ==========  ==========================================

The value is the same for all three paths. It was chosen by the first
synthesis (run r00), which counted 24,325 cells at 32 and 25,614 at 40.
The hand-off sheet estimates 32,000 cells, so 40 comes nearest, and it is
also the stronger detector. The planned size is therefore about 25,600
synthesized cells. Only the correlators grow with the parameter, by about
110 cells per path for each two more matched symbols.

The specification's limits set ``cells`` to 64,000, twice the hand-off
sheet's estimate. That entry is a ceiling on the synthesized count, not the
planned size. Synthesis settings alone move the count by about half, and
the ceiling leaves room for that, while the size check sets no lower bound.
The planned size stays the 25,600 cells derived above.

Soft symbols
------------

A soft symbol is an I and a Q component, each 4-bit two's complement. The
code -8 is read as -7 at the input port, so every component lies in -7..7 and
a rotation by 90 degrees stays in range. Inside the block a symbol is stored
as one byte, I in bits 3:0 and Q in bits 7:4. A buffer word holds four
symbols, the earliest in bits 7:0.

Each path counts the symbols it accepts from reset, modulo 131072 (17 bits).
This count is the symbol address. Its word count is the symbol address
divided by four (15 bits). The buffer uses the low 11 bits of the word count
as the word address: word ``w`` is stored in bank ``w[0]`` (even or odd
SRAM) at row ``w[10:1]``. Addresses and word counts are compared as signed
differences modulo their width, so a read address can lie ahead of the
writes (a path that joins later than the others) or behind them (a backlog)
without ambiguity.

Frame marker
------------

The marker is 64 symbols ``m_k = (a_k, b_k)``, k = 0 first, with a_k and b_k
in {+1, -1}. Bit k of the constants below is 0 for +1 and 1 for -1.

====================  =======================
Constant              Value (bit 0 = symbol 0)
====================  =======================
``MARKER_A`` (a_k)    ``64'h5f2b9a278a18207f``
``MARKER_B`` (b_k)    ``64'haa6774b1bdad9238``
====================  =======================

The first symbols are therefore (-1, +1), (-1, +1), (-1, +1), (-1, -1).
A transmitter sends the marker as ``I = A a_k``, ``Q = A b_k`` (amplitude A,
typically 4 to 6), rotated by the path's unknown carrier phase.

Marker correlator
-----------------

For every accepted symbol, with N = ``MARKER_MATCH``, the correlator takes the
last N received symbols ``r_j = (I_j, Q_j)``, j = 0 oldest, and the last N
marker symbols ``m_(64-N+j)``, and forms::

    X = sum_j ( a I_j + b Q_j )
    Y = sum_j ( a Q_j - b I_j )        with (a, b) = m_(64-N+j)

The four phase hypotheses 0, 90, 180 and 270 degrees have the metrics X, Y,
-X and -Y. The hypothesis with the largest metric wins; on a tie the lower
phase number wins (order X, Y, -X, -Y). The symbol is a peak when the winning
metric is at least ``CORR_THRESH`` (unsigned). A peak at the symbol with
address n marks the frame start at address ``n + 1`` (modulo 131072), which
is the stamp. The stamp travels with the symbol through the correlator pipeline,
so it does not depend on the input rate. Until N symbols have been accepted
after reset, the missing symbols count as 0.

A correlator output exists for every accepted symbol, in order. The winning
phase number p (0 to 3) is the path's carrier phase hypothesis. Combining
de-rotates the path's symbols by -90p degrees:

=====  =================
p      de-rotated (I, Q)
=====  =================
0      (I, Q)
1      (Q, -I)
2      (-I, -Q)
3      (-Q, I)
=====  =================

Marker lock
-----------

The lock unit reads the correlator output symbol by symbol. It has three
states, ``HUNT``, ``VERIFY`` and ``LOCK``, and a counter of the symbols since
the last frame boundary. ``FRAME_LEN`` (FL) is the frame length in symbols,
marker included, a multiple of 4 from 128 to 32764.

* ``HUNT``: a peak at symbol n is a hit. The next hit is expected at symbol
  n + FL. The unit enters ``LOCK`` if ``ACQ_HITS`` is 1 or less, else
  ``VERIFY`` with one hit counted.
* ``VERIFY``: at the expected symbol, a peak is a hit. After ``ACQ_HITS``
  consecutive hits the unit enters ``LOCK``. A missing peak there returns it
  to ``HUNT``. Peaks elsewhere are ignored.
* ``LOCK``: at the expected symbol, a peak clears the miss counter and a
  missing peak increments it. When the miss counter reaches ``LOSS_MISSES``
  the unit returns to ``HUNT`` and lock is lost. Peaks elsewhere are ignored.
  The next expected symbol is always FL later, so a locked path keeps its
  frame positions through misses.
* Stall: when a path accepts no symbol for ``16 * STALL_LIMIT`` cycles, the
  unit returns to ``HUNT`` at once, and lock is lost if it was locked. With
  L = ``STALL_LIMIT``, the last symbol accepted in cycle a and none in
  cycles a+1 to a+16L, the unit is in ``HUNT`` from edge a+16L+2, and the
  tracker drops the path from the aligned set at edge a+16L+3.

Every hit in ``HUNT`` and every expected symbol seen in ``VERIFY`` (hit) or
``LOCK`` (hit or miss) is a frame boundary. The frame that ends at a boundary
is the set of symbols from the previous boundary's stamp up to and including
the boundary symbol. The frame is a locked frame when the unit has stayed in
``LOCK`` from the previous boundary up to and including this one, so a stall
between the two boundaries makes it a frame that is not locked. A frame
whose closing boundary takes the unit out of ``LOCK`` is not locked (its
weight is 0), and the frame that starts at the boundary where the unit
enters ``LOCK`` is locked. A boundary after which the unit is in ``LOCK`` is
a locked stamp. The phase of the path
is the winning phase of the last hit, and it is reported with each boundary.
``ACQ_HITS`` and ``LOSS_MISSES`` of 0 act as 1.

The expected symbol is the one at which the count of symbols since the last
boundary reaches the current ``FRAME_LEN``. The count and the stall's idle
time are compared with their limits as magnitudes, so a limit written below
what a path has already counted acts at once. With a write performed in
cycle w (the register file's write strobe high in that cycle), the register
holds the new value from edge w+1, and:

* every symbol accepted in cycle w-4 or later is decided on the new
  ``FRAME_LEN``, and a value at or below a path's count makes its next
  evaluated symbol the expected one.
* a new ``STALL_LIMIT`` L puts in ``HUNT`` from edge w+2 every path whose
  last symbol was accepted in cycle w-16L or earlier.

For example, a path in ``VERIFY`` that has counted 700 symbols when
``FRAME_LEN`` is written from 2048 to 512 tests its next symbol, returns to
``HUNT`` unless that symbol is a peak, and can then lock on the shorter
frames.

Quality and weight
------------------

The estimator measures each frame over its quality window, which is every
symbol of the frame except the 64 marker symbols that close it, so the
window holds m = FL - 64 symbols. Over the n = 2m components of the window it
sums

* ``S1 = sum(|I| + |Q|)`` and
* ``S2 = sum(I^2 + Q^2)``.

For each frame it delivers the weight::

    D = 2m S2 - S1^2
    weight = 0                              for a frame that is not locked
    weight = 63                             for a locked frame with D <= 0
    weight = min(63, floor(4 S1^2 / D))     otherwise

4 S1^2 / D is four times the estimated signal-to-noise ratio. The window
ends at the symbol that lies FL - 64 symbols after the previous boundary. If
the unit is in ``LOCK`` there, the estimator starts a sequential computation,
which takes 32 cycles. The 64 marker symbols take at least 64 cycles, so the
result is always ready when the boundary arrives, even when the marker comes
at one symbol per cycle. Every frame's weight is delivered in the cycle
after its boundary symbol leaves the lock unit (7 cycles after the boundary
symbol was accepted), with the boundary's stamp and the phase of the last
hit: the computed weight for a locked frame, 0 for any other. The estimator
holds the last delivered weight, its stamp and phase. S1 needs 19 bits, S2
22 bits and the products 38 bits at the largest FL.

The window leaves the marker out for latency's sake. A weight that waited for
the whole frame would hold the next combined frame start for the 32 cycles
of the computation whenever the latest path bursts its marker at one symbol
per cycle, which breaks the decoder latency requirement. The marker
symbols are known and of constant amplitude, so leaving them out takes no
useful measurement away. ``FRAME_LEN`` must not be written while a path is
locked, since a frame then has no defined window, and its weight is not
specified.

Buffers
-------

Each path writes every complete word of four symbols into its buffer, even
words to the even SRAM and odd words to the odd one, whether it is aligned
or not. The write is registered one cycle ahead: the word, its bank and row
are registered, the SRAM samples them at the next edge, and the path's
write count (the word count of the next word to write) advances at that
edge. Writes have priority.
One buffer holds 2048 words, 8192 symbols or 1.26 ms at the nominal rate.

Alignment and reads
-------------------

The delay tracker keeps an aligned set, a 17-bit read symbol address
``rd_p`` for every path, and a combined frame position. All read addresses
advance by four symbols with every issued beat, aligned or not.

**Start.** When no path is aligned, the first locked stamp of an enabled path
p starts a new combined stream. p becomes aligned, ``rd_p`` is set to its
stamp, and the next beat is the first of a combined frame. Every enabled
path that gives a locked stamp in that same cycle starts with it in the same
way.

**Pairing.** An enabled, locked path q that is not aligned joins at a later
combined frame. Its locked stamps are paired with those of the anchor, the
aligned path with the lowest index. Two stamps pair when they arrive at
most ``W = 16 * MAX_SKEW`` cycles apart, in either order, so stamps exactly W
cycles apart pair. With the later of the two stamps in cycle t, the pair
request is made in cycle t+1 and q's read address is loaded at the end of
cycle t+2. The anchor of the pairing is the anchor in cycle t+1. The pairing
records the offset ``S_q - S_anchor`` (modulo 131072) of that anchor's last
stamp, and the load sets ``rd_q = rd_anchor + offset`` from that same
path's read address, which has moved with every beat issued since the
request, even if another path has become the anchor in between. From then
on ``rd_q`` advances with every beat like all read addresses, and q becomes
aligned with it at the first combined frame start whose steps 1 and 2 are
taken in cycle t+3 or later.
The anchor of the pairing therefore decides ``rd_q``, even when a path with
a lower index joins at the same frame start and becomes the anchor. A later
pair of stamps replaces the pairing, and a loss of lock of q discards it.
Disabling a paired path keeps its pairing, and it joins at the first
combined frame start at which it is enabled again. A path that joins keeps
the address of the pairing it joins with. A pair load for q in the cycle of
the steps 1 and 2 that make it a member (a re-pairing whose later stamp came
two cycles earlier) is not taken, so it neither moves ``rd_q`` nor holds the
frame's first beat, which can issue in the next cycle. Such a re-pairing is
discarded, as is one whose load comes after the join. A pair load in that
cycle for a path that does not join is taken. Because both stamps are frame
starts of their own paths and every path's frames are FL long, this points q
at the frame that matches the combined frame. Pairing is unambiguous only
while W is above the differential delay in cycles and below half the
shortest time between two markers of a path (8 x ``FRAME_LEN`` cycles at the
nominal rate, less what bursts gain over it). A join into a path later than
every aligned one holds the output until that path's data arrive.

**Combined frame start.** Before the first beat of every combined frame the
tracker:

1. drops each aligned path that is disabled, not locked, or has lost lock
   since the previous combined frame start;
2. adds each paired path (step above) whose buffer holds fewer than 2040
   unread words from its new read address. A paired path at or over that
   count stays paired and waits for a later combined frame start, because
   after an overrun and a long decoder stall its read address can lie more
   than the buffer behind its writes, and its words there are overwritten;
3. compares, for every aligned path, the stamp of its last delivered weight
   with ``rd_p`` (signed). Equal: that weight is the one of the frame that
   has just ended. Older: the tracker waits (a path later than the others
   has not reached the boundary yet).
   Newer: the weight is no longer held, because the read lags the writes by
   more than a frame, and the path is dropped;
4. loads the weights (or the path's override), and the phases delivered with
   them, into the combiner, together with the frame's first beat. A path
   that is not aligned gets weight 0 and phase 0.

Steps 1 and 2 are taken once, in the cycle after the last beat of the
previous combined frame issues (at a start, in the cycle after the starting
stamp). A pairing, lock loss or enable change after that cycle takes effect
at the following combined frame start, even while this one still waits for
data or weights. Step 3 is taken again in every cycle until the frame's
first beat issues, so a path whose weight turns newer while the beat waits
for a credit or a write is dropped then.

**Drop at once.** A path that is disabled, reaches its stall limit or
overruns leaves the aligned set at once, without waiting for a combined
frame start, and contributes zeros from the next issued beat. Otherwise a
stopped input would hold the output for good. A path that loses lock through
missed markers keeps delivering symbols and is dropped at the next combined
frame start (step 1).

When the aligned set becomes empty the stream stops, pending pairings are
discarded, and the next start begins a new combined frame.

**Issue.** A beat issues in a cycle when all of the following hold:

* at least one path is aligned;
* the output queue has a free credit (twelve credits, one returned in the
  cycle after each beat leaves for the decoder, so a beat that the decoder
  takes at edge e frees its credit for issues from cycle e+1);
* for every aligned path, the word that holds symbol ``rd_p + 3`` has been
  written (the write count is ahead of that word's count, signed);
* no aligned path writes in that cycle (a beat reads both banks of every
  aligned path);
* at a combined frame start, steps 1 and 2 were taken and the weights of
  step 3 were in by the previous cycle (the frame-start decision is
  registered).

An issued beat reads, for every aligned path, the word ``w = rd_p / 4`` and
the word ``w + 1`` (one from each bank), and takes the four symbols starting
at symbol offset ``rd_p mod 4`` of those eight. A path that is not aligned
contributes zeros to the beat. The decision, the pointer increment and the
wrap are made in one cycle from registered state and drive the address, enable
and write pins of all six SRAMs directly.

**Overrun.** When an aligned path writes while 2040 or more of its words are
written and unread (write count minus the word count of ``rd_p``, signed),
the path overruns. The overrun pulse is registered, and the registered pulse
drops the path from the aligned set. With the path writing in cycle c, a
beat issued in cycle c+1 still reads it, and it is out of the aligned set
from edge c+2. The write itself holds the beat in its
cycle, and the eight spare words keep the words of the next beats intact, so
the cycle of delay does no harm. The path can join again at a later frame,
once its backlog has fallen below the overrun threshold (step 2).
The registered pulse is also the tap for the later revision's sticky
overrun flag.

**Underrun.** Reads wait for data, so a read never passes its own write
pointer. A path whose input stops holds the output until its stall limit
drops it. Until then the other paths buffer their symbols.

Combiner
--------

Each of the four lanes takes one symbol position of the beat and computes,
for I and for Q separately::

    s_p   = de-rotated component of path p (zero if not aligned in this beat)
    sum   = w_0 s_0 + w_1 s_1 + w_2 s_2                (12-bit signed)
    r     = sum                                         if OUT_SHIFT = 0
    r     = floor((sum + 2^(OUT_SHIFT-1)) / 2^OUT_SHIFT) otherwise
    out   = min(15, max(-16, r))                        (5-bit signed)

Every weight bit is ANDed with a per-path enable flop beside the weight
registers, which follows the path's enable bit in the control register each
cycle. Disabling a path therefore zeroes it from the next beat that enters
the multiply stage. ``OUT_SHIFT`` takes 0 to 10; a write of a larger value
stores 10. The worst sum is 3 x 7 x 63 = 1323, plus the rounding half of 512
at ``OUT_SHIFT`` = 10, which fits 12 bits.

Output
------

Beat k of the combined stream carries combined symbols 4k to 4k+3. Symbol j
of the beat (0 is the earliest) is in ``dec_data[10j+9:10j]``, I in the low
five bits and Q in the high five bits. ``dec_frame_start`` is high on the
first beat of each combined frame. The output queue has eleven entries and
the output register, so it holds twelve beats, one for each credit. A beat
that arrives at an empty queue passes into a free output register in the
next cycle.

Pipeline
--------

Cycle numbers count from the cycle in which an input symbol is accepted
(``valid`` and ``ready`` high). Edge e ends cycle e-1.

==================================  ===========================================
Step                                Timing
==================================  ===========================================
Symbol accepted at the input port   cycle a
Input register                      edge a+1
Correlator shift register           edge a+2
Partial sums (quarters)             edge a+3
Totals X and Y                      edge a+4
Peak, phase and stamp               edge a+5
Lock decision, boundary             edge a+6
Word complete, write registered     edge a+2 (fourth symbol of the word)
SRAM samples the write              edge a+3
Earliest issue of a beat            cycle a+3
==================================  ===========================================

==================================  ===========================================
Step                                Timing
==================================  ===========================================
Beat issued                         cycle i
SRAMs sample the read               edge i+1
Read data captured beside the SRAM  edge i+2
Words selected and aligned          edge i+3 (combiner input)
Weights times de-rotated symbols    edge i+4
Sums                                edge i+5
Round and saturate into the queue   edge i+6
Output register, ``dec_valid``      edge i+7
==================================  ===========================================

The decoder latency figure of a beat counts from the first cycle in which
``dec_ready`` is high and the beat could issue (every aligned path holds it,
the beat before it has issued, and no earlier beat waits in the output
queue) to the first cycle in which ``dec_valid`` is high with that beat,
whether or not earlier beats are still in flight.
Without write contention this is 7 cycles, against the requirement of 8. A
write of an aligned path in the issue cycle adds one cycle. The frame-start
decision (steps 1 to 3) is registered, so where it falls in the cycle in
which the first beat of the frame could issue, the beat issues one cycle
later and counts 8 cycles. This happens where the latest path sends the
closing marker and the first word of the new frame in one burst at one symbol
per cycle, because every weight reaches the tracker 7 cycles after its
boundary symbol was accepted, and that is the cycle in which the word is
ready when the boundary symbol ends a word. It also happens where the new
frame's data are ready in the cycle after the previous frame's last beat
issues, the cycle of steps 1 and 2. Otherwise the weights are in earlier and
the count is 7.

Units
-----

One module per file, in ``rtl/``. Per-path units are instantiated three
times as ``u_<unit>_<path>`` with path names ``sat0``, ``sat1`` and ``ofdm``.
Signals between units are registered at their source unless noted.

``in_port``
   Registered ready (low in reset, high from the first edge after it), input
   register for valid and symbol, -8 mapped to -7, and the 17-bit symbol
   address counter. Outputs ``sym_valid``, ``sym_i``, ``sym_q`` and
   ``sym_addr`` (17 bits). The consumers never stall, so the skid buffer of
   the plan needs no second entry.

``marker_corr``
   Shift register of N symbols (clock gated on ``sym_valid``), two adder
   trees in two stages, hypothesis choice and threshold. Outputs per
   accepted symbol: ``ev_valid``, ``ev_peak``, ``ev_phase[1:0]``,
   ``ev_stamp[16:0]``, and the symbol itself (``ev_i``, ``ev_q``), all at
   edge a+5.

``marker_lock``
   State machine, frame counter, miss counter, stall counter. Outputs
   ``locked`` (level), ``lock_lost`` (pulse), ``stalled`` (pulse when the
   stall limit is reached), ``phase[1:0]`` (last hit), the locked-stamp
   event ``stamp_valid``/``stamp[16:0]``, and per evaluated
   symbol ``q_valid``, ``q_i``, ``q_q``, ``q_boundary``, ``q_window``
   (the symbol is in the quality window of a locked frame), ``q_window_end``,
   ``q_locked_frame``, ``q_stamp``, ``q_phase`` for the estimator, at edge
   a+6.

``quality_est``
   Moment accumulators (clock gated) over the quality window, sequential
   multiply and divide started at the window's end. Every weight is
   delivered in the cycle after its boundary symbol leaves the lock unit.
   Outputs ``wt_valid`` (pulse), ``wt_value[5:0]``, ``wt_stamp[16:0]``,
   ``wt_phase[1:0]`` held after the pulse.

``buf_ctrl``
   Word packer and write registers, SRAM port muxes for its two
   ``sram_1024x32`` wrappers, read capture flops beside each SRAM, and word
   select and symbol alignment. From the tracker it takes ``rd_issue``
   (combinational, this path's share of the beat), ``rd_row_even[9:0]``,
   ``rd_row_odd[9:0]`` and ``rd_shift[2:0]`` (registered). To the tracker it
   gives ``wr_now`` (a write is sampled at the next edge) and the write
   count ``wr_count[14:0]``.
   To the combiner it gives ``beat_sym[31:0]`` at edge i+3, zero for a beat
   that this path did not read.

``delay_tracker``
   Aligned set, anchor, pairing, read addresses, availability, credits,
   frame position, issue, overrun detection, weight and phase loads. Gives
   the combiner ``beat_valid`` and ``beat_frame_start`` at edge i+3, the
   load strobe ``wt_load`` one cycle earlier, and the weights and phases to
   load.

``combiner``, ``comb_lane`` (x4)
   Weight and phase registers, per-path enable flops, de-rotation, 24
   multiplies, sums, round and saturate. Writes beats into ``out_fifo``.

``out_fifo``
   Eleven clock-gated entries and the output register, twelve beats in
   all. Returns a credit in the cycle after each beat taken by the decoder.

``reg_port``, ``reg_file``
   The ``clk_reg`` handshake and crossing, and the registers in ``clk_core``.

Wrappers
   ``sram_1024x32`` (RM_IHPSG13_1P_1024x32_c2_bm_bist, A_DLY tied to 1,
   A_BM to all ones, BIST inputs to 0), ``clock_gate`` (sg13g2_slgcp_1, test
   enable from ``scan_en``), ``sync_2ff`` and ``reset_sync`` (asynchronous
   assertion, synchronized deassertion, bypassed by ``scan_mode``).

Limits on the input
-------------------

* Differential delay between any two paths: below ``16 * MAX_SKEW`` cycles,
  below half a frame, and below 7,900 symbols. The last bound keeps the
  backlog under the overrun threshold of 2040 words with 36 words to spare
  for the queue and the pipeline.
* ``MAX_SKEW``: W = 16 x ``MAX_SKEW`` cycles, above the differential delay in
  cycles and below half the shortest time between two markers of a path
  (8 x ``FRAME_LEN`` cycles at the nominal rate, less what bursts gain over
  it).
* Decoder stalls: while a stall lasts, the earliest path's backlog grows by
  its input rate. An aligned path that reaches 2040 unread words overruns.
  A stall that, with the differential delay, exceeds one frame makes the
  read lag its writes by more than a frame, and such a path is dropped at
  the next combined frame start and joins again later.
* Input gaps: the longest gap between two symbols of a path must stay below
  ``16 * STALL_LIMIT`` cycles, or the path loses lock. ``STALL_LIMIT`` is at
  least 4.
* ``FRAME_LEN``: 128 to 32764, a multiple of 4. Other values are not
  supported.

Floorplan
---------

The outline is a 3:2 rectangle sized from the synthesized netlist so that
utilization is 53%. Utilization is the standard-cell area (with scan flops,
clock gates and spares, without fill, decap or tie cells) plus the macro
area, over the core area less the keep-out. The keep-out for the chip's
poly-fuse bank is a square of one third of the outline height at the
north-east corner. It is a hard placement blockage with routing blockages
on Metal1 to Metal3, and the rows stop at its edges.

In run r05 the outline follows from 25,614 synthesized cells:

=================================  ==========================================
Item                               Run r05
=================================  ==========================================
Standard cells with scan flops     489,806 um2, plus 9,796 um2 of spares
SRAMs                              841,096 um2
Die                                2048.64 x 1365.84 um
Core                               2028.48 x 1341.90 um
Keep-out (on the site grid)        455.52 x 458.64 um, from x = 1593.12 um
                                   and y = 907.20 um
Utilization, floorplan estimate    53.13%
Utilization, placed                53.76%
=================================  ==========================================

The placed figure includes the port buffers and the repair buffers of
placement. The RTL of run r08 (25,632 cells, after the quality window and
the rejoin check) fills the same outline to 53.02% at the floorplan and
53.62% placed.

The six SRAMs (416.64 x 336.46 um each) stand in two rows that face a
central channel about 626 um tall, one column per path, with sat0, sat1 and
ofdm from west to east. The north row holds the even words in R0
orientation (pins down), the south row the odd words in MX (pins up). The
rows are packed from the west with 20 um gaps, and a 100 um corridor
between the sat1 and ofdm columns takes the north pins. If the north row
ends less than 40 um from the keep-out, the floorplan moves the ofdm pair to
the south row. In run r05 the north row ends at x = 1399.68 um, 193 um
short of the keep-out, so no pair moved.

========================  ==================================================
Edge                      Pins
========================  ==================================================
West                      ``sat0_*``, ``sat1_*``
South                     ``ofdm_*``
East                      ``dec_*``
North, in the corridor    ``reg_*``, ``clk_*``, ``rst_*``, ``scan_*``
========================  ==================================================

Each ``buf_ctrl`` sits between its two SRAMs, and its capture flops line the
SRAM pin edges. The satellite front ends sit in the channel by their
columns, the OFDM front end in the south-east region beside its pins, the
tracker and registers at the channel's centre below the pin corridor, and
the combiner and output queue in the east region below the keep-out. The
three read buses run east along the channel.

Signals use Metal1 to Metal5. The power grid has Metal1 rails, Metal5
straps over the SRAMs that pick up their Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``), and vertical TopMetal1 straps at a 50.4 um pitch,
which are the block's supply pins. Nothing is drawn on TopMetal2.

Spare cells take 2% of the standard-cell area, in groups of 16 cells (two
scan flops, and2, nand2, nor2, or2, a21oi, o21ai, mux2, xor2, five
inverters and a buffer) spread so that every cell lies within 200 um of a
group, with extra groups beside the combiner's weight and enable registers
and the status register. Their inputs are tied, and their flops are clocked
by ``clk_core``, reset by the core reset and chained.

Clocking
--------

``clk_core`` enters in the pin corridor and is built as a balanced tree over
the channel and the east region. The SRAM clocks are scheduled about 0.4 ns
ahead of the register sinks, because the SRAM's clock-to-output of up to
7.55 ns at the slow corner leaves little of the cycle for the capture flop
beside it, while the address and data inputs have several nanoseconds to
spare. ``clk_reg`` has a small tree at the register block.

The tree aims at a clock-pin slew of 0.16 ns at the slow corner, which keeps
the pins at about 105 ps at the typical corner, within sign-off's 150 ps.
The tree builder's own aim of about 0.09 ns drove buf_8 and buf_16 cells
down to the leaves, and in release 1.0 the always running leaves alone drew
2.3 mW. Each clock gate sits at the root of its own subtree, so every buffer
below it stops with it. The leaves drive at most 8 pins, the fanout limit of
the kit's Liberty.

The core reset is planned like a clock. Its root is the multiplexer behind
the core synchronizer, and a tree of sized buffers, at most 8 pins a
buffer, reaches the 3,770 reset pins in six levels. Repair leaves the tree
alone, so the latest reset pin sees the release of the reset under 2 ns
after the synchronizer's clock edge at the slow corner, where release 1.0's
chains of small buffers took 5.2 ns. The spare flops hang on this tree by
location, like every other reset pin.

Clock gating
~~~~~~~~~~~~

Every register bank that loads only on a symbol, a beat, a frame boundary or
a register access sits behind a clock gate (``clock_gate``, one
sg13g2_slgcp_1). The gate's enable is the bank's whole load condition, that
is every condition under which the bank can change, so each register holds
exactly the value it would hold on the free-running clock. Where a bank has
several load conditions, the enable is their OR. Where the enable is the
bank's only condition, the body loads without an ``if`` of its own, since
under the gate that ``if`` could never be false. The test enable of every gate is ``scan_en``, so
scan shift clocks every flop.

The gated banks, with flops per instance, are:

==================  ===========================================  =======  ========================================
Unit                Bank                                         Flops    Enable
==================  ===========================================  =======  ========================================
``in_port``         Symbol register (``sym_i``, ``sym_q``)       8        ``in_valid`` and ``in_ready``
\                   Symbol address                               17       ``sym_valid``
``marker_corr``     Shift register and its address               337      ``sym_valid``
\                   Quarter sums and symbol                      80       ``valid_shift``
\                   Totals and symbol                            30       ``valid_quarter``
\                   Phase and symbol of the event                10       ``valid_total``
``marker_lock``     State, symbol, hit and miss counts, phase    28       ``ev_valid`` or the stall
\                   Stamp of the last boundary                   17       boundary
``quality_est``     Moment accumulators                          43       ``q_valid``
\                   Sequencer and arithmetic registers           140      window end, or sequencer not idle
\                   Weight, stamp and phase delivered            25       ``q_valid`` and ``q_boundary``
``buf_ctrl``        Packer lanes (one gate each)                 4 x 8    ``sym_valid`` with the lane's offset
\                   SRAM capture flops (one gate per bank)       2 x 32   read one cycle earlier
\                   Write count                                  15       ``wr_now``
``delay_tracker``   Weights and phases to load                   24       frame evaluation
\                   Beat count, frame position, credits          19       start, issue or returned credit
\                   Read address and even row, per path          27       load, row sync of the path, or issue
\                   Pair offset, per path                        17       pair request of the path
\                   Last locked stamp, per path                  17       locked stamp of the path
``combiner``        Weights and phases                           24       ``wt_load``
``out_fifo``        Entries (one gate each)                      11 x 41  ``comb_valid`` at the write index
\                   Indexes, count and output word               53       ``comb_valid`` or a pop
``reg_file``        Each configuration register                  3-16     write to its own address
\                   Read word except bits 11:9                   13       access
``reg_port``        Held request words (``clk_reg``)             25       start of a request
\                   Read data (``clk_reg``)                      16       each wait cycle before ``reg_ack``
==================  ===========================================  =======  ========================================

In all, 3,435 of the 4,450 synthesized flops are gated, behind 91 gates.
A gate whose bank has an asynchronous reset also opens while that reset is
asserted (``~rst_n`` in its enable). The silicon resets the flops without a
clock either way, but a two-state simulator sees no falling reset edge at
time zero, and the bank must still take its reset value at a clock edge.

The correlator's pipeline stages are gated although their D inputs follow
the stage before them in every cycle. The shift register changes only on a
symbol, so the quarter sums can change only in the cycle after that load,
when ``valid_shift`` is set, and each later stage only in the cycle after the
stage before it loaded. Every gated stage therefore holds release 1.0's value
in every cycle. The valid flags, ``ev_peak`` and the three stamps stay on the
free-running clock. The first stamp is the shift register's address plus
one, so it loads 1 in the first cycle after reset, before any symbol. A gate
on ``valid_shift`` would hold its reset value of 0 there, and the two later
stamps copy it.

Registers whose input follows another signal every cycle keep the
free-running clock. These are the pipeline stages of the lock unit, the
tracker and the combiner lanes, the tracker's aligned set, pairing and
lock-loss flags, which react to a drop or a loss of lock in any cycle, the
copy of its anchor that a pair load reads, its buffered-symbol counts for
the status registers, the synchronizers, and two
counters: the lock unit's idle counter with its stall flag and the tracker's
stamp age, which count every cycle without a symbol or a stamp. The lock
unit's gate opens on the stall as well as on a symbol, because the stall is
taken in a cycle without a symbol and must still send the path to HUNT. The
register file's sticky lock-lost flags and ``done_level`` also stay on the
free-running clock.

The flops that revision B1's metal change rewires or reads keep release
1.0's clocking. These are the combiner's per-path enable flops ``en_q``,
bits 11:9 of the register file's read word, the tracker's registered
overrun pulses and the spare flops, which are all on ``clk_core`` itself.
B1 sets ``en_q`` from the enable bit AND the lock level. A loss of lock is
no register write, so a gated enable flop would miss it. B1 ORs the status
read of its overrun flags into the D inputs of the read word's bits 11:9.
Its change was made and timed with these flops on ``clk_core`` and the
access as an enable in their D input, so they stay that way. The spare
flops that hold B1's overrun flags are set by a pulse in any cycle and must
see every edge.

Full scan uses sg13g2_sdfrbpq_1 flops in eight chains. Chains 0 to 6 are
balanced over the ``clk_core`` flops and stitched by location after global
placement, and chain 7 holds the ``clk_reg`` flops. No chain ends on a
synchronizer's first stage or on a flop without a reset, and each chain
ends on a buffer of its own at its ``scan_out`` port.

Power
-----

The block must draw at most 10.7 mW at the typical corner in functional
mode during the testbench's workload run, as sign-off measures it: the final
netlist with extracted parasitics, and the activity of the workload run
simulated on that netlist. Release 1.0 drew 15.29 mW in that run (run r11).

Most of it went to flops clocked far more often than they load. Release
1.0's 2,150 ``clk_core`` flops without a clock gate drew 8.90 mW, 4.14 uW
each, against 0.27 uW for a gated flop, and the clock tree buffers drew
4.35 mW, mostly in the always running leaves. The document Power of release
1.0 gives these figures by class, unit, gate and tree level. Release 1.1
therefore gates every bank whose load condition is rarer than every cycle
(see Clock gating), which stops the tree below each gate too, and builds the
tree with smaller buffers (see Clocking).

The budget is split by unit below. A unit's power includes its gates, its
SRAMs and its share of the clock tree above its flops, each tree buffer
shared evenly among the flops and SRAMs below it. The split is the gated
layout's own figure for each unit (run r15, 9.66 mW in all) scaled up to the
budget, which keeps about 10 % in hand in every row. The combiner, whose
lane pipeline stays on the free-running clock, carries the largest share.
Rows ending in ``_*`` hold the three paths together.

=======================================  ========  ==========
Unit                                     1.0 (mW)  Budget (mW)
=======================================  ========  ==========
``u_in_port_*``                              0.47        0.14
``u_marker_corr_*``                          3.80        2.32
``u_marker_lock_*``                          1.78        1.17
``u_quality_est_*``                          0.77        0.21
``u_buf_ctrl_*`` with the SRAMs              2.15        2.13
``u_delay_tracker``                          1.94        0.92
``u_combiner``                               2.60        2.76
``u_out_fifo``                               0.40        0.14
``u_reg_file`` and ``u_reg_port``            0.79        0.17
Spare cells and the reset synchronizer       0.55        0.70
Other logic at the top                       0.04        0.04
Total                                       15.29       10.70
=======================================  ========  ==========


Compact derivative
------------------

A derivative chip takes the block in a smaller outline. The compact
derivative is a layout of its own, signed off as the level
``divcomb_compact``, beside the released revisions 1.1-A0 and 1.1-B1, which
stay as they are. It carries B1's function in its base layers: its netlist is
synthesized from the RTL with B1's patch applied to a copy, as B1's
equivalence reference already is, so ``rtl/`` does not change. Clocks, modes,
port budgets, SRAMs, spares, supply, routing layers, power, throughput and
latency are release 1.1's. Only the floorplan differs. ``make
LEVEL=divcomb_compact`` builds it in ``build/compact/`` with the settings of
``flow/settings/compact.tcl`` over the common ones, so that a build of the
derivative never touches 1.1-A0's database.

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The outline is a 3:2 rectangle sized for a starting utilization of 65%, by
the definition under Floorplan. The fuse bank is the same bank, so the
keep-out is the same absolute square as in 1.1-A0: 455.52 x 458.64 um at the
north-east corner, which is a third of 1.1-A0's height on the site and row
grid. It does not scale with the outline. A third of the compact outline's
height would be a 413.70 um square, and rows, rails and Metal1 to Metal3
wiring would run under the bank in a band about 42 um wide. The derivative's
settings give the square's size, and the outline solve, the blockage, the
macro-row decision and the floorplan check all use it. The check's self-test
cuts the keep-out back to a third of the height on the same outline and must
fail.

The solve subtracts the keep-out's share of the core and gives the outline
below for B1's synthesized netlist (24,878 cells, runs c02 to c04). The die height
falls on the row grid so that the keep-out's lower edge does too, and the
square comes out exact.

=================================  =========================  =========================
Item                               1.1-A0 (run r16)           Compact (run c04)
=================================  =========================  =========================
Standard cells with scan flops     481,965 um2                482,493 um2
Spares, planned                    9,639 um2                  9,650 um2
SRAMs                              841,096 um2                841,096 um2
Die                                2048.64 x 1365.84 um       1861.44 x 1241.10 um
Die area                           2,798,114 um2              2,310,213 um2
Core                               2028.48 x 1341.90 um       1841.28 x 1217.16 um
Keep-out                           455.52 x 458.64 um from    455.52 x 458.64 um from
                                   x 1593.12, y 907.20        x 1405.92, y 782.46
Utilization, floorplan estimate    52.82%                     65.28%
Utilization, placed                53.72%                     66.41%
=================================  =========================  =========================

Macros
~~~~~~

The north row of release 1.1 (sat0, sat1 and ofdm even words, with the 100 um
pin corridor after sat1) ends at x = 1399.68 um. In the compact outline that
is 6.2 um short of the keep-out, against the 40 um that the floorplan keeps,
so the ofdm pair moves to the south row. Four macros stand south, in MX (pins
up): sat0 odd, sat1 odd, ofdm even and ofdm odd, from x = 29.76 to
1756.32 um. Two stand north, in R0 (pins down): sat0 even and sat1 even,
ending at x = 883.20 um.

Three macros north without the corridor would also end clear of the
keep-out, at x = 1320.00 um, but the 65 north pins would then have only the
66 um between that row's halo and the keep-out, at the block's corner, and the
OFDM front end would keep no room by its pins either way. Four south and two
north leave the north edge between x = 903 and 1,386 um to the pins, and
free a north-middle region of 0.19 mm2 for logic. The channel between the
rows is 462 um tall between the halos (release 1.1: 586 um), and the keep-out
reaches 67 um into its east end. Each path's buffer controller still sits
between its two macros: sat0 and sat1 in the channel above their south
macros and below their north ones, ofdm in the channel above its two south
macros.

Regions
~~~~~~~

The smaller outline takes most of the area east and south-east of the
columns, where release 1.1 placed the combiner, the output queue and most of
the OFDM front end. The ofdm odd macro now fills the south-east. The floorplan is therefore budgeted by region. The
table gives each region's row area and the units it is planned for, with
the cell area that placement put there (run c04, ``make LEVEL=divcomb_compact
region-report``, cells and the flow's buffers by unit name).

====================  ==================  =========  ===================================  ==========  =======
Region                Box (um)            Rows       Units                                Cells       Density
                                          (um2)                                           (um2)
====================  ==================  =========  ===================================  ==========  =======
West channel          x 10 to 903,        408,568    sat0 and sat1 front ends and ports,  212,956     52.1%
                      y 388 to 849                   their buffer controllers
Centre channel        x 903 to 1,406,     231,208    delay tracker, registers, ofdm       117,874     51.0%
                      y 388 to 849                   buffer controller, part of the
                                                     combiner
North-middle          x 903 to 1,406,     190,520    OFDM front end (correlator, lock,    96,949      50.9%
                      y 849 to 1,229                 quality)
East region           x 1,406 to 1,851,   175,227    combiner, output queue               89,992      51.4%
                      y 388 to 782
South strip           x 1,756 to 1,851,   28,189     OFDM port registers                  2,928       10.4%
                      y 11 to 388
====================  ==================  =========  ===================================  ==========  =======

The combiner and the output queue (0.10 mm2) alone fill 59% of the east
region's rows, and the OFDM front end (0.09 mm2) would take it past 100%, so
it goes to the north-middle region, beside the tracker and below the pin
corridor. Global placement holds the OFDM correlator, lock unit and quality
estimator to that region, and the OFDM port registers (``u_in_port_ofdm``)
to the south strip. The regions bind global placement only. Legalization
would treat them as fences and push spares, tree buffers and repair buffers
out of them, so they are dropped before the spare stage. The combiner
spills more than a third of its cells into the centre channel, next to
the buffer controllers whose read data it takes. Every region ends at about
51% density, which is release 1.1's centre channel.

The OFDM pins enter past the south row, in the 55 um of the south edge
between the ofdm odd macro's halo and the corner (x = 1,776 to 1,831 um). The
port registers stand there, so the 4.8 ns input budget meets a short wire,
and their registered outputs reach the front end in the north-middle (about
1.3 mm between the units' centres) and the ofdm buffer controller (about
0.5 mm) in a whole cycle. No register
is added: the skid buffer's output registers are that hop.

Timing budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of release 1.1 hold, and the derivative adds two long paths. The
table gives the worst routed setup slack at the slow corner of each class,
for 1.1-A0 and the derivative (``make budget-report``, runs r16 and c04).

====================================  ============  ============
Path class                            1.1-A0 (ns)   Compact (ns)
====================================  ============  ============
SRAM read to capture flop             +1.659        +1.637
Capture flop to combiner              +3.777        +3.506
Read issue to SRAM inputs             +4.994        +4.739
OFDM port registers to front end      +3.517        +4.372
OFDM front end to tracker             +3.890        +3.894
Correlator tree stage                 +2.987        +2.541
Quality estimator                     +1.637        +1.495
Combiner to output queue              +6.835        +6.556
Satellite ports, both ways            +4.323        +4.220
OFDM ports, both ways                 +3.255        +3.246
Decoder ports, both ways              +2.529        +1.934
====================================  ============  ============

The sat0 read data run about 1.3 mm from their capture flops to the
combiner's centre, inside the 1,500 um of that budget, and the read issue
reaches the sat0 macros over about 1,000 um of the channel, as in release
1.1. The OFDM hop of 1.3 mm has a whole cycle, and the front end's results
reach the tracker from the north-middle over about 500 um. These lengths are
between the units' cell centres in run c03, whose placement c04 keeps.

Clock and reset trees
~~~~~~~~~~~~~~~~~~~~~

The trees are built as in release 1.1. The ``clk_core`` tree is asked for
double spacing on its upper half of levels, as the core reset tree already
is, and the repair after the tree completes with the rule in place. In
1.1-A0 the tree builder had given levels 0 to 4 of ``clk_core`` the same
rule unasked. The derivative's settings ask for it, and levels 0 to 3 of its
tree carry it (22 nets, run c04), like levels 0 to 3 of its reset tree. The
router's coupling estimate is a gate of the route stage, after global
routing and before detailed routing: no net of the core reset tree may be
flagged, and no ``clk_core`` net above the leaves. A flagged net gets wider
spacing or moves to Metal5 beside a supply strap. The estimate rates only
nets ahead of set or reset pins, so the clock nets are never rated, and the
gate says so in its log. The derivative passed it in its route stage from
run c04 on (none of 566 reset tree nets flagged). On the placement of the
repaired RTL (run c13) the tree builder's root net ``reset_tree_net_0``
passed the estimate from global routing but was flagged at 0.67 of the
supply by the estimate from placement on the final database. The
derivative's upper reset tree is therefore planned to the same length
budget and driver as that of the derivative with three 1024x64 SRAMs
(its Core reset tree section): every upper net is driven by buf_16 and spans
at most 400 um. The same gate fails on A0's routed database, where it flags
``reset_tree_net_1``. The document Constraints gives the gate and the
coupling share of the guarded nets in both layouts.

Faster grades
-------------

A faster grade of this block, with ``clk_core`` above 104 MHz, is not a
grade of the same design: it needs a register-map change or larger
memories, and it changes the decoder latency. Two things bind it.

The pairing window is counted in cycles. ``MAX_SKEW`` is 13 bits in units of
16 cycles, so the window is at most 131,056 cycles. At 104 MHz that is
1.260 ms, the buffer span of 8,192 symbols at 6.5 Msymbol/s. At 125 MHz it
is 1.048 ms, so an OFDM path 7,000 symbols (1.077 ms) behind the satellites
pairs at 104 MHz and never pairs at 125 MHz. Counted per symbol instead, a
faster clock runs more cycles per symbol, and 8,192 buffered symbols span
1.05 ms at 16 cycles a symbol. Either reading needs a wider ``MAX_SKEW``
(the testbench masks it to 13 bits) or larger buffers.

The decoder latency at frame starts runs through the correlator, lock,
estimator and tracker, not only from the SRAM read. In the latency run the
OFDM path is the latest and bursts through its closing marker: its weight
reaches the tracker 7 cycles after the boundary symbol, the beat issues one
cycle later, and ``dec_valid`` rises 8 cycles after that decision. One more
register in the correlator tree, which a shorter period would need, moves
the weight, the frame start and the beat by one cycle each, and the figure
becomes 9 against the limit of 8.

Derivative with three 1024x64 SRAMs
-----------------------------------

A second derivative builds its buffers from the kit's 1024x64 single-port
macro (RM_IHPSG13_1P_1024x64_c2_bm_bist), one per path, in place of the even
and odd 1024x32 macros. It has the same capacity of 2,048 words per path and
three macros to place, power and test instead of six. It carries revision
B2's function and is signed off as the level ``divcomb_wide``. Clocks, modes,
port budgets, the register map, throughput and decoder latency are B2's.

Its RTL is B2's with a third patch, ``eco/wide.patch``, applied after
``eco/b1.patch`` and ``eco/b2.patch`` to a copy (``make wide-src``, in
``build/wide/src``), so ``rtl/`` and the released levels do not change. The
design description is ``eco/divcomb_wide.json``, with B2's cases and bench
runs. A patch keeps the change readable where it is made: it touches a few
dozen lines of the buffer controller and the tracker, while files of their
own would copy both units whole, and a later fix to either would have to be
made twice.

=========================  ==================================================
File in the third patch    Change
=========================  ==================================================
``rtl/sram_1024x64.sv``    New wrapper of the 1024x64 macro with its bit mask
``rtl/buf_ctrl.sv``        One macro, half-row writes, one row read per beat,
                           64 capture flops, the carry and the fill flag
``rtl/delay_tracker.sv``   One read row per path, the fill read and its
                           pending flag, the issue's wait for a pending fill
``rtl/divcomb.sv``         Connections
``design.json``,           The wrapper and the macro's model in place of
``tb/bench.f``             ``sram_1024x32``
=========================  ==================================================

The copy keeps ``rtl/sram_1024x32.sv``, which no file list names.

Memory organization
~~~~~~~~~~~~~~~~~~~

Row r of a path's macro holds buffer word 2r in bits 31:0 and word 2r+1 in
bits 63:32, so the base's even and odd banks become the two halves of one
row. The packer still writes once per four symbols, and a word is written as
a half row: the bit mask selects the word's half, and the other half keeps
its contents. The wrapper ties ``A_DLY`` to 1 and every BIST input to 0, and
drives ``A_REN`` with the inverse of the write, as the base's wrapper does.

============  =========================================================
Pin           Driven with
============  =========================================================
``A_MEN``     ``wr_now | rd_issue | rd_fill``
``A_WEN``     ``wr_now``
``A_ADDR``    ``wr_count[10:1]`` for a write, else ``rd_row``
``A_DIN``     The packed word in both halves
``A_BM``      Ones over bits 63:32 when ``wr_count[0]`` is 1, else over
              bits 31:0
============  =========================================================

Writes win the port exactly as in the base: the write is registered one
cycle ahead, ``wr_now`` high in cycle c writes at edge c+1, and the write
count counts the words written at edges up to c. The overrun and underrun
rules in words are unchanged.

Reads and the carry
~~~~~~~~~~~~~~~~~~~

A beat of a path with read address a starts at buffer word
w = a[12:2] and symbol offset s = a[1:0]. The base reads w and w+1, one
from each bank. The derivative reads one row per beat and takes the first
word of an odd w at a non-zero offset from a carry register:

==================  ==================  ===================  ====================
Beat                Row read            First word           Second word
==================  ==================  ===================  ====================
s = 0, w even       w / 2               bits 31:0            (not used)
s = 0, w odd        (w - 1) / 2         bits 63:32           (not used)
s > 0, w even       w / 2               bits 31:0            bits 63:32
s > 0, w odd        (w + 1) / 2         carry                bits 31:0
==================  ==================  ===================  ====================

Rows count modulo 1024. The beat is the four symbols from offset s of the
first and second word, as in the base. The tracker keeps the beat's row per
path in a register (``beat_row``) that replaces the base's even row and
steps with the read address.

The carry takes the upper half of every row captured, one cycle after the
capture, at the edge at which ``beat_sym`` takes a beat. A beat that uses
the carry therefore sees the row that the read before it captured. While a
path stays aligned at s > 0, the beat before one on odd word w is the beat
on word w-1, which read row (w-1)/2 and so captured word w. Word w was
written, because that earlier beat issued only once its second word was.
The carry keeps symbols 1 to 3 of the half (bits 63:40 of the row, 24 flops
per path), because a beat that takes its first word from it starts at an
offset of 1 to 3 and never uses symbol 0.

Take a path that joins at read address 8,198, the start of its first
combined frame. That is word 2,049 of its stream at s = 2, which the buffer
holds as word 1 in the upper half of row 0. The first beat needs symbols
8,198 to 8,201: symbols 2 and 3 of stream word 2,049, then symbols 0 and 1
of word 2,050.

======  =======  ======================  ====  ===================  ====================  ===========
Read    Address  Word (buffer word)      Row   First word           Second word           Carry after
======  =======  ======================  ====  ===================  ====================  ===========
Fill    8,198    2,049 (1), odd                                                           2,049
Beat 0  8,198    2,049 (1), odd          1     carry, 2,049         row 1 low, 2,050      2,051
Beat 1  8,202    2,050 (2), even         1     row 1 low, 2,050     row 1 high, 2,051     2,051
Beat 2  8,206    2,051 (3), odd          2     carry, 2,051         row 2 low, 2,052      2,053
======  =======  ======================  ====  ===================  ====================  ===========

The fill reads row 0 and puts word 2,049 in the carry. Beat 0 reads row 1
and combines symbols 8,198 and 8,199 from the carry with 8,200 and 8,201 from
the lower half of row 1. From then on each odd word reaches the carry with
the beat before it.

Fill
~~~~

A path's first beat after it becomes aligned has no earlier read of its own.
When that beat's word is odd and s > 0, the tracker makes one extra read of
the word's row (w - 1)/2 for the path, and the carry takes its upper half.
No other beat needs a fill. The fill must be made for the word of the first
issued beat itself: the tracker advances every path's read address with
every beat, aligned or not, but reads only the aligned paths' macros, so a
carry filled when a pair's address is loaded would hold a word from some
beats before the join.

==========  =============================  ====================  ================================
Fill        Cycle                          Row                   Paths
==========  =============================  ====================  ================================
Start       The start cycle (a locked      ``stamp[12:3]``       Every starting path
            stamp with no path aligned)
Last beat   The frame's last beat, when    ``rd_addr[12:3]``,    Every paired path that is not
            the join word is the next      or the pair load's    aligned, and a path with a pair
            word                           row                   load in that beat
Join        The rejoin cycle (the first    ``rd_addr[12:3]``     Every paired path that is not
            frame evaluation), unless the                        aligned
            early fill was made
Pending     The first later cycle in       ``rd_addr[12:3]``     An aligned path with a pending
            which it can launch                                  fill
==========  =============================  ====================  ================================

At a start the fill takes its row from the incoming stamp, because the read
address is loaded only at the end of the start cycle. At a join the fill is
made for every candidate before it is known whether the path joins, which
costs a read and nothing else, since a path that stays out is filled again
at its later join. The rejoin cycle never issues a beat.

A candidate's macro is idle while the frame's last beat issues, because the
beat reads only the aligned paths, and after that beat its read address is
the join word. So the tracker fills the carry in the last beat already when
the current word w is even at s > 0, which makes the join word w+1 odd. The
row is that of w, whose upper half is w+1. For a path whose pair load falls
in the last beat, w is the word of the loaded address before the beat's
step, and the row is taken from that address. The early fill is made before
it is known whether w+1 is written, and the written flag set at the end of
the last beat says whether it was. The fill in the rejoin cycle is skipped
when both the early fill and the flag are set. A pair load in the rejoin
cycle is not taken for a path that joins (see Pairing), so it leaves the
early fill and the written flag of that path as they are.
Without the early fill, a joining path that writes in the rejoin cycle would
push its fill to the next cycle and the frame's first beat one cycle past
the base's. A path writes at most once in four cycles, so the last beat or
the rejoin cycle is always free of its write.

A fill launches only when all of these hold:

* the word is written (the early fill excepted, see above). For a start
  the stamp's word must differ from the write count, because a new stamp
  is at most a few words behind the write count and is unwritten only
  while it is the word being packed. For the read address a flag
  registered beside the availability flag says that the write count is
  ahead of the word. A load sets it from the loaded address;
* the path does not write in that cycle (writes win the port).

A fill that cannot launch in its cycle stays pending in a flag of its path.
The flag is set only for a path that is aligned in the next cycle, that is
a starting path or a joining member. It clears when the fill launches, when
the path's word no longer needs a fill, or when the path leaves the aligned
set. No beat issues while an aligned path has a pending fill. A fill in
cycle f lets the path's first beat issue in cycle f+1: the fill is captured
at edge f+2 and loads the carry at edge f+3, and the beat issued in f+1 is
captured at edge f+3 and selected at edge f+4.

The row to read is selected by registers alone, so the address settles
early: the beat row for an aligned path without a pending fill, else, while
a stream runs, the pair load's row for a path loaded outside the rejoin
cycle and the read address's row for any other, else the stamp's row. The
fill
itself drives ``A_MEN``, so it is decided without a subtraction on its path,
and the tracker takes ``frame_first`` for the rejoin cycle because that flag
is high only in a cycle that cannot issue.

Conflicts
~~~~~~~~~

=================================  =================================================
Requests of one path in a cycle    Outcome
=================================  =================================================
Write and beat read                No beat issues while an aligned path writes,
                                   as in the base
Write and fill                     The write takes the port and the fill waits
Pair load and fill                 In the last beat the early fill reads the
                                   row of the loaded address. In the rejoin
                                   cycle a pair load
                                   is taken only for a path that stays out, and
                                   its fill, if made, reads a row that no beat
                                   uses
Fill and beat read                 Never together: a start or rejoin cycle does
                                   not issue, the issue waits for every
                                   pending fill of an aligned path, and the
                                   early fill reads a path that the last beat
                                   does not read
=================================  =================================================

Each beat issue therefore takes exactly one read per aligned path, and every
word that a beat uses was read from the macro after it was written.

Latency
~~~~~~~

The pipeline from issue to ``dec_valid`` (issue in cycle i, macro edge i+1,
capture edge i+2, selection edge i+3, ``dec_valid`` edge i+7) and the
frame-start decision are the base's. The decoder latency therefore stays at
7 cycles, and 8 at the frame starts named under Pipeline, as long as no fill
falls between the cycle in which a beat could issue and its issue.

The start cycle is the place where that matters. Take OFDM starting the
stream while it bursts at one symbol per cycle, with its frame start at
F = 7 (mod 8), so s = 3 and w is odd. Its last marker symbol is accepted in
cycle m.

=========  =================================================================
Cycle      Event
=========  =================================================================
m+1        Symbol F, the last of word w, accepted
m+3        Word w's write registered (``wr_now``)
m+6        Stamp and start, with word w written at edge m+4. The fill
           reads row (w - 1)/2, and the path does not write.
m+7        Read address loaded at the edge that opens the cycle. Frame
           evaluation, and word w+1's write registered for edge m+8.
m+8        First issue, reading row (w + 1)/2
m+11       Edge at which the beat is selected, with the carry that the fill
           loaded at edge m+9
m+15       ``dec_valid``
=========  =================================================================

The beat could issue from cycle m+8, when both its words are written, and
``dec_valid`` rises 7 cycles later, as in the base. A fill in m+7 would meet
word w+1's write, launch in m+8 and hold the first issue to m+9, one cycle
more than the base. At one symbol per cycle word w is in the macro by the
start cycle for every s > 0, and the path never writes in that cycle, so the
start's fill never waits there. At a join the fill falls in the frame's
last beat or in the rejoin cycle, at least one of which the path leaves to
its fill, and neither delays the frame's first issue, wherever the path's
pair load fell before the join.

Registers and size
~~~~~~~~~~~~~~~~~~

==================  ===========================  =============  ======================================
Unit                Register                     Flops          Clock
==================  ===========================  =============  ======================================
``buf_ctrl``        Capture flops                64             gate on a beat or fill read one cycle
                                                                earlier
\                   Carry (``carry[31:8]``)      24             gate on a capture one cycle earlier
\                   Fill flag, two stages        2              ``clk_core``
``delay_tracker``   Beat row, per path           10             the address gate (replaces the even
                                                                row)
\                   Pending fill, per path       1              ``clk_core``
\                   Early fill made, per path    1              ``clk_core``
\                   Word written, per path       1              ``clk_core``
==================  ===========================  =============  ======================================

The carry and the fill add 87 flops over B2 (26 per buffer controller, 3 per
path in the tracker). Synthesis at the slow corner (``make wide-synth``
beside ``make b2-synth``, on the third patch before the early fill, which
adds three flops and a few gates) gives:

====================  ==============  ==============  ================  ================
Unit                  B2 cells        Derivative      B2 area (um2)     Derivative
                                      cells                             area (um2)
====================  ==============  ==============  ================  ================
Buffer controllers    1,449           1,601           31,766            36,410
Delay tracker         2,512           2,592           37,969            38,813
Top level glue        200             350             1,495             3,059
Other units           20,688          20,595          346,324           345,759
All standard cells    24,849          25,138          417,554           424,041
SRAMs                 6               3               841,096           791,838
====================  ==============  ==============  ================  ================

Synthesis estimates the clock met at the slow corner with 0.19 ns to spare
(B2: 0.18 ns), on the quality estimator's divider in both. Its timing of
the read issue puts the SRAM enable 3.8 ns after the clock edge (B2: 2.1 ns)
and the address 3.2 ns (B2: 2.2 ns), with wires estimated from the area.
These figures rest on synthesis alone, before layout.

Verification
~~~~~~~~~~~~

``make wide-bench`` runs B2's bench on the derivative: the design
description's twelve runs, the seventeen directed runs and the mute run, 30
in all, and ``make wide-lint`` checks that the derivative's RTL adds no lint
warning to B2's. B2's runs start every stream at the nominal rate, so in
them every start fill waits as pending and none launches in its start
cycle, and few joins need a fill. The derivative's own directed runs
(``make wide-directed``) cover fills at starts and joins at every offset,
and the Verification plan describes them.

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The outline is a 3:2 rectangle sized for a starting utilization of 53% by
the definition under Floorplan, from the first synthesis of the derivative's
RTL (25,524 cells), and frozen in ``flow/settings/wide.tcl``. The fuse bank
is the same, so the keep-out is the compact derivative's absolute square of
455.52 x 458.64 um at the north-east corner, with no cells and no Metal1 to
Metal3. The specification's limit on the die is 2,760,000 um2.

=================================  =========================  =========================
Item                               1.1-A0 (run r16)           Derivative (run w03)
=================================  =========================  =========================
Standard cells with scan flops     481,965 um2                490,378 um2
Spares, planned                    9,639 um2                  9,808 um2
SRAMs                              841,096 um2 (six)          791,838 um2 (three)
Die                                2048.64 x 1365.84 um       2014.56 x 1343.16 um
Die area                           2,798,114 um2              2,705,877 um2
Keep-out                           455.52 x 458.64 um from    455.52 x 458.64 um from
                                   x 1593.12, y 907.20        x 1559.04, y 884.52
Utilization, floorplan estimate    52.82%                     53.12%
Utilization, placed                53.72%                     54.14%
=================================  =========================  =========================

The cells grow by about 8,400 um2 over 1.1-A0's: the carry and fill flops,
the 64-bit capture per path, and the hold padding of the now driven
``A_BM`` pins. The smaller macro area leaves the die 3% smaller at the same
utilization.

Macros and pins
~~~~~~~~~~~~~~~

Two 784.48 um macros side by side need 1,649 um with their halos, and the
north edge west of the keep-out has about 1,550 um, so one macro stands north
and two south. The released floorplan script looks for an even and an odd
macro per path and derives the north pin window from a second north macro,
so the derivative has a floorplan step of its own
(``flow/2_floorplan_wide.tcl``). It finds the macros by master and path name
and packs each row from the west with the halo between macros.

==========  ===========  ===========================  ===========================
Macro       Orientation  x (um)                       y (um)
==========  ===========  ===========================  ===========================
sat0        R0, pins     29.76 to 814.24              971.46 to 1,307.92
            down
sat1        MX, pins up  29.76 to 814.24              31.34 to 367.80
ofdm        MX, pins up  834.24 to 1,618.72           31.34 to 367.80
==========  ===========  ===========================  ===========================

The ofdm macro stands nearest its south pins and the combiner. The channel
between the rows is 604 um tall between the macros and 564 um between their
halos.

=====  ==============================  =====================================================
Edge   Window (um)                     Pins
=====  ==============================  =====================================================
North  x 834 to 1,539                  Register port, clocks, resets, scan, east of sat0's
                                       macro and west of the keep-out
West   y 388 to 951                    Satellite inputs, along the channel
South  x 1,639 to 1,984                OFDM input, east of the ofdm macro
East   y 31 to 865                     Decoder output, below the keep-out
=====  ==============================  =====================================================

Regions
~~~~~~~

The floorplan is budgeted by region. The combiner is held during global
placement to a box in the channel around x = 1,060 um, the OFDM front end
to the south-east corner beside its pins, and the output queue to the east
region beside the decoder pins. The other units place freely. The table
gives each region's rows and the cell area that placement put there (run
w03, ``make LEVEL=divcomb_wide region-report``, cells and the flow's buffers
by unit name). ``doc/regions_wide.rst`` has the area of each unit by region.

====================  ==================  =========  ===================================  ==========  =======
Region                Box (um)            Rows       Units                                Cells       Density
                                          (um2)                                           (um2)
====================  ==================  =========  ===================================  ==========  =======
West channel          x 10 to 834,        461,068    sat1 front end, delay tracker,       160,389     34.8%
                      y 388 to 951                   sat0 and sat1 buffer controllers
                                                     and ports
Centre channel        x 834 to 1,559,     407,425    combiner, ofdm buffer controller,    150,726     37.0%
                      y 388 to 951                   sat1 quality estimator, registers
North-middle          x 834 to 1,559,     273,858    sat0 correlator and quality          76,874      28.1%
                      y 951 to 1,329                 estimator, register port
East region           x 1,559 to 2,004,   221,136    output queue, OFDM lock and          77,270      34.9%
                      y 388 to 885                   quality estimator
South-east            x 1,639 to 2,004,   137,694    OFDM correlator and port             63,295      46.0%
                      y 10 to 388                    registers
====================  ==================  =========  ===================================  ==========  =======

The plan put the tracker in the north-middle. The placer put it in the west
channel between the sat0 and sat1 macros, two of the three that it
addresses, and moved the sat0 front end into the north-middle. That was kept,
because placed timing met.

Read buses and timing budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read data of each path run from the capture flops along its macro's pin
edge to the combiner in the channel. With the combiner's centre at
x = 1,083, y = 673 um (run w03), the distances along x and y from the
centre of each path's capture flops are 916 um (sat0), 925 um (sat1) and
406 um (ofdm), and 1,213 um from the farthest sat0 capture flop, inside the
budget of 1,500 um. The plan put the sat0 bus at about 1,630 um with the
combiner below the keep-out.

The budgets of release 1.1 hold. The table gives the worst routed setup
slack at the slow corner of each class for 1.1-A0 and the derivative (``make
budget-report``, runs r16 and w03).

====================================  ============  ============
Path class                            1.1-A0 (ns)   Derivative
                                                    (ns)
====================================  ============  ============
SRAM read to capture flop             +1.659        +1.615
Capture flop to combiner              +3.777        +4.289
Read issue to SRAM inputs             +4.994        +3.301
OFDM port registers to front end      +3.517        +4.239
OFDM front end to tracker             +3.890        +3.024
Correlator tree stage                 +2.987        +2.887
Quality estimator                     +1.637        +1.402
Combiner to output queue              +6.835        +6.258
====================================  ============  ============

The read issue loses 1.7 ns against 1.1-A0. The fill's terms now lie ahead
of each macro's enable, and the tracker in the west channel drives the ofdm
macro in the south-middle as well as the two west ones. The port budgets of
every interface hold with at least 2.2 ns to spare in the same report.

Core reset tree
~~~~~~~~~~~~~~~

The core reset spans the die from the synchronizer in the north-middle into
the south-east corner, and its upper nets are long. The project holds every
net of the tree to the router's coupling estimate (document Constraints,
Coupling on the reset and clock trees), and the estimate from placement
flagged upper nets of the tree builder's trees in runs w01 and w04 and in
the longest-wire trials on w01's placement. The derivative's upper tree is
therefore planned to a length budget and a driver size.

The budget comes from those trees. The table gives the flagged nets and the
longest nets that passed, each with its Steiner length in the estimate from
placement (``report_long_wires``), on the final databases of w01, w02 and
w04 and on the databases after the clock tree of the two trials.

==========================  ==================  =====  =======  =====  ===========  ===============
Layout                      Net                 Level  Driver   Loads  Length (um)  Gate
==========================  ==================  =====  =======  =====  ===========  ===============
w01                         reset_tree_net_4    3      buf_16   5      793          flagged, 0.62
w01                         reset_tree_net_1    2      buf_8    3      584          passed
w01, 300 um longest wire    reset_tree_net_5    4      buf_2    1      284          flagged, 0.65
w01, 400 um longest wire    reset_tree_net_2    3      buf_4    3      230          flagged, 0.65
w02                         reset_tree_net_8    5      buf_8    4      586          passed
w02                         reset_tree_net_22   6      buf_4    7      312          passed
w04                         reset_tree_net_2    3      buf_4    3      487          flagged, 0.65
w04                         reset_tree_net_19   6      buf_8    7      497          passed
==========================  ==================  =====  =======  =====  ===========  ===============

Nets driven by buf_2 and buf_4 were flagged from 230 um on, while every net
driven by buf_8 or buf_16 passed up to 586 um, and the one flagged net with
a large driver was 793 um long. With every upper driver of the two trials
set to buf_16 and nothing else changed, the gate passed on both. So the
driver counts on nets of a few hundred micrometres, and length on the long
ones. The plan takes both:

* Every net that feeds tree cells is driven by buf_16, the root net by the
  reset multiplexer.
* Every such net spans at most 400 um of estimated Steiner length, half the
  shortest flagged net with a large driver and about two thirds of the
  longest one that passed.

The tree builder clusters the reset pins as before (buf_2 to buf_16, at most
8 pins a buffer). A planning step then walks the tree from the root and
splits every net whose loads and driver span more than 320 um, 80% of the
budget, which leaves room for legalization and for the estimate's own
Steiner tree. The loads are grouped by location, the farthest from the
driver first, and each group that cannot stay on the net gets a buf_16
repeater. The repeater stands at the group's load nearest to the driver and
is moved from there towards the driver, along a route over the free rows
around the macros and the keep-out, by the length that its group leaves
free. A single far load is thus reached by a chain of repeaters that follows
the route from the root. Repeaters are buffers, so the coupling gate follows
them like the rest of the tree.

``make reset-budget`` prints every upper net with its level, driver, loads
and length against the budget, and fails when a net is over the budget, when
an upper net has another driver, or when the gate follows fewer reset nets
than the tree has (one for the root and one for each tree cell). On run w06
the tree has 831 nets, 45 of its 830 buffers are repeaters, and the longest
of its 166 upper nets is 305 um. The leaves, which drive reset pins only,
are at most 264 um long. The chains make the tree deeper, with nets down to
level 16 where w04's ended at level 8, and the reset release reaches the
latest pin later, which recovery has room for (document Constraints).
