Verification plan
=================

The top-level testbench ``tb/divcomb_tb.sv`` drives all ports of ``divcomb``
from case files that the reference model writes, and checks every beat that
reaches the decoder against the model, in order.

Reference model
---------------

``model/divcomb_model.py`` implements the specification at the level of
symbols, frames and beats. Its time base is the ``clk_core`` cycle in which
each input symbol is accepted, which it takes from the stimulus. It predicts
the combined beats, their frame-start flags, the stamps, lock states,
weights and phases, and for each beat the first cycle in which the beat
could issue. ``model/make_cases.py`` builds the stimulus of every run from a
fixed seed, runs the model, and writes the case files. The generated files
are committed and say so in their first line; ``make cases`` writes them
again.

The model refuses (raises an error) where the outcome would hang on a few
cycles of timing that the specification leaves open, such as a register
write in flight near a decision, so every committed case has one outcome.
Pairing and joining follow the specification's cycle rules exactly: the
model steps the pair request, the offset, the pair load and steps 1 to 3
of every combined frame start cycle by cycle, with the aligned set as
registered in each cycle, so a pairing next to a combined frame start, or
at the window's edge, has one outcome too. A loss of lock of the path in
the request cycle or in the load cycle discards its pending request, so no
load follows. The model still refuses a locked stamp in the cycle in which
the stream stops.
``model/test_model.py`` checks the model itself (run it with pytest or
directly).

The generator takes ``--marker-match N`` (24 to 40). Its default is 40, the
value of the RTL. The twelve runs take about 532,000 ``clk_core`` cycles
together and the largest case is about 640 kB.

What the model covers
~~~~~~~~~~~~~~~~~~~~~

The model is exact for the data the testbench compares: every combined beat,
its frame-start flag, and the value of every register read it keeps. Inside,
it follows each path's correlator, lock unit and estimator symbol by symbol
at the pipeline offsets of the specification (peak at edge a+5, lock decision
at edge a+6, ``HUNT`` from edge a+16L+2 after a stall), and then steps the
delay tracker, the buffers, the issue conditions, the credits and the output
register cycle by cycle. Stamps, lock states, weights, phases, joins, drops,
overruns and weight loads all come out of that replay.

Every weight reaches the tracker 7 cycles after its boundary symbol was
accepted, as the specification fixes it. Where the specification leaves a
latency open, the model brackets it. A register write may take effect anywhere in its 40 cycles plus a margin of
32 on either side, and every decision or beat in that span must come out the
same for the old and the new value. The model also refuses a read whose value
changes within 32 cycles before or 72 cycles after its start, and the
generator leaves such reads out.

Two writes to the lock unit's limits are bracketed by their outcome instead.
A ``FRAME_LEN`` written at or below the count of a path in ``VERIFY`` returns
the path to ``HUNT`` somewhere in that span, and the model refuses a peak of
the path within it. A ``STALL_LIMIT`` written at or below the idle time of a
stopped path stalls the path somewhere in the span. The model then drops the
path at the end of the span, and refuses any beat that issues with the path
aligned from 32 cycles before the span on, a combined frame start in the span
while the path is aligned or paired, and a read of ``STATUS``, a weight or a
delay within 32 cycles of it.

The earliest cycle e of a beat is the first cycle in which every aligned
path holds its words and the beat before it has issued. The frame-start
decision is registered, so the model issues the first beat of a combined
frame no sooner than the cycle after the one in which the frame began (the
cycle after the previous frame's last issue) and every weight was in. A beat
is a latency sample when all of the following hold:

* it is in the first segment;
* the model issues it in cycle e, or, at a combined frame start whose
  decision falls in cycle e, in cycle e+1;
* no aligned path writes in cycle e;
* the beat before it is a latency sample itself or issued 9 or more cycles
  before cycle e (after a path is dropped at once the design can issue a few
  cycles later than the model, so e must not rest on an unchecked issue);
* the beat before it leaves the output register at edge e+7 or earlier, so
  the output is free for this beat although earlier beats may still be in
  flight;
* the decoder is ready from cycle e-16 to cycle e+16.

Its count runs from cycle e to the first cycle in which ``dec_valid`` is
high with that beat, so a late issue shows as a late ``dec_valid``. The
model predicts 7 cycles, or 8 where the frame-start decision falls in
cycle e.

The model does not cover the register port's handshake timing, the clock
domain crossing or the exact cycle in which an access is performed. It
places every access within a 72-cycle span and leaves the handshake itself
to the testbench's own checks (for example, ``reg_ack`` never rising during
a core reset). It also does not cover SRAM contents that were never written,
scan, or the B1 revision's immediate zeroing on a loss of lock. It assumes
``ready`` rises 3 cycles after ``rst_core_n`` is released, and so gives no
latency samples after a core reset. Cycle-exact issue times are predicted
but only checked through the latency samples.

Case files
----------

Each run ``NAME`` has a folder ``tests/cases/NAME/`` of ``$readmemh`` files.
Lines are hexadecimal words, the first line of each file is a ``//``
comment, and a word of all ones ends a list.

==============  =====  =========================================================
File            Width  Content
==============  =====  =========================================================
``regs.hex``    24     Register writes before the stimulus: address [23:16],
                       data [15:0]
``sat0.hex``    32     Path 0 symbols in order: [31:8] idle cycles before the
``sat1.hex``           symbol is presented, [7:0] the symbol (Q [7:4], I [3:0])
``ofdm.hex``
``expect.hex``  80     Expected beats in order: [79:48] earliest issue cycle
                       (all ones where the beat is not a latency sample),
                       [41] the count is 8 cycles rather than 7,
                       [40] frame start, [39:0] data
``events.hex``  64     Timed actions in cycle order: [63:56] kind, [55:24]
                       cycle, [23:0] argument (kinds below)
==============  =====  =========================================================

Cycle 0 is the first ``clk_core`` cycle of the stimulus, after the register
writes of ``regs.hex`` have been acknowledged. The symbols of a path are
presented one after another. A symbol is presented (``valid`` high) from the
cycle after the previous symbol of the path was accepted, plus its idle
cycles, and stays presented until it is accepted. The first symbol counts its
idle cycles from cycle 0. ``dec_ready`` is high except where an event pulls it
low, or where a run's plusarg ``+stall_percent=N`` adds random stalls of one
to four cycles, starting in N percent of the cycles (no run does by
default).

============  ==========================================================
Event kind    Action at the event's cycle c
============  ==========================================================
0x01          Register write. The handshake starts in cycle c with
              address [23:16] and data [15:0]. The write takes effect
              within 40 cycles.
0x02          Register read, same layout. [15:0] is the expected
              ``reg_rdata``.
0x04          ``rst_core_n`` low from cycle c for ``arg`` cycles.
0x05          ``rst_reg_n`` low from cycle c for ``arg`` ``clk_core``
              cycles.
0x06          ``dec_ready`` low from cycle c for ``arg`` cycles.
0x07          End of run. Every expected beat of the last segment must
              have been received by cycle c.
============  ==========================================================

Register accesses are at least 64 cycles apart, except in the reset runs.
When an access is still in progress at the cycle of the next one, the
testbench starts the next one as soon as ``reg_ack`` is low. An access that a
``rst_reg_n`` pulse cuts is given up by the testbench (``reg_req`` falls) and
its read value is not compared. The model gives such an access, and any write
whose 40-cycle window holds a core reset, no effect on the outcome (it writes
the value the register holds either way).

A line of ``expect.hex`` whose bits [47:44] are 0xF is a segment mark, with
the cycle of its core reset in [79:48], and the end word is the only
all-ones line. The first segment starts at the top
of the file, and every core reset event opens a new segment behind its own
mark, in order. The testbench compares every beat that it receives, in
order, with the current segment. At a core reset it discards the rest of the
current segment and compares from the next mark. Beats that were issued but
not yet received when the reset asserts are lost, so a segment may be
received only in part, but never out of order. In the model, ``ready`` is
high again from cycle c + ``arg`` + 3 after a core reset, and no beat after
a core reset is a latency sample.

Runs
----

There are at most twelve runs, which must finish within 40 seconds
together. Each prints ``BENCH PASS`` as its last line, or ``BENCH FAIL``
with the reason. Every run with latency samples prints
``FIGURE ready_to_beat_cycles``, the largest over its samples.

=================  ============================================================
Run                Purpose
=================  ============================================================
``workload``       All three paths at the nominal rate plus 1 %, OFDM in bursts
                   of one symbol per cycle, decoder stalls. Prints
                   ``FIGURE cycles_per_symbol``. Gives the activity for power.
``latency``        Decoder always ready. The paths run at the nominal rate for
                   14 frames, then OFDM, the latest path, bursts at one symbol
                   per cycle across eight frame boundaries, each burst holding
                   the closing marker and the next frame's first words. Gives
                   the ``ready_to_beat_cycles`` figure.
``offsets``        Equal delays over all 16 pairs of word offsets, leads of 0
                   to 4 symbols, OFDM bursting as reference and as
                   non-reference, and the reference path's input stopping
                   (design review R1). Each path as the anchor beside a path
                   whose stamps fall outside the window on both sides and
                   never pair, and two pairings 12 and 13 cycles inside the
                   window's edge.
``bank_conflict``  Writes and reads forced onto the same bank on each path in
                   turn, bursting and nominal (R2).
``core_reset``     ``rst_core_n`` alone in mid-traffic and during register
                   accesses, a symbol and an access in the first cycle after
                   it ends (R3).
``reg_reset``      ``rst_reg_n`` alone in mid-traffic and during register
                   accesses, an access in the first cycle after it ends (R3).
``reset_sweep``    Each reset swept across one ``clk_reg`` period at each of the
                   four handshake phases (R3).
``ofdm_burst``     OFDM bursting through its marker, including a burst that
                   ends inside the marker, and as the reference with weight
                   loads checked (R6, R9).
``out_shift``      Full-scale inputs at ``OUT_SHIFT`` 0, 5 and 10, and a write
                   of 11 or more (R10).
``lock_phases``    Lock acquisition and loss in all four phases, stall limit,
                   path enable and weight override. A segment of noise-free
                   symbols turned 45 degrees off the phase hypotheses, so that
                   X and Y of every marker are equal in magnitude and each path
                   takes all three outcomes of the tie rule. A segment with
                   ``LOSS_MISSES`` 3 in which each path in turn misses two
                   markers in a row and stays locked. Then every path in every
                   phase with a noise-free marker whose peak metric equals
                   ``CORR_THRESH`` (all paths lock) and is one below it (none
                   locks), so a metric that is off by any amount changes the
                   lock.
``overrun``        A decoder stall long enough to overrun, the path's drop and
                   later join, and a path whose input stops (underrun held off).
``registers``      Every register: reset values, read and write, write 1 to
                   clear, and all 256 addresses read during traffic, when
                   the status registers are nonzero.
=================  ============================================================

The last beat of a combined frame needs the word that holds the boundary
symbol, and the first beat of the next frame needs a word only four symbols
later. In a burst at one symbol per cycle that first beat follows the last
one by 4 cycles. OFDM starts 4 symbols into the frame, so its boundary
symbol ends a word. Six of the eight bursts of the ``latency`` run pause for
5 to 12 cycles after that word. The other two run straight through, so the
weight reaches the tracker in the cycle in which the data are ready. All
eight frame starts are latency samples without write contention, and the
generator fails if one is not or if the two unbroken bursts lose their
weight timing. A weight that came about 40 cycles after the boundary would
hold a paused frame start long enough to fail the testbench's check that the
decoder never waits on an empty output.

Directed runs outside the sign-off bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second list of runs covers joins, drops and resets that need long frames
or long stalls, and writes of the lock unit's limits. ``make review-bench``
runs them, and ``make bench`` and ``make ci`` call it. They use the same
testbench and case files, each finishes within about a second in the
simulator (about 8 seconds for the list), and a run that passes two minutes
fails. The paths run at one symbol per 2 or 4 cycles to keep the runs short,
except in the two runs of the limits, at one symbol per cycle and per 1.25
cycles. Every weight is set by its override, so that the combined values do
not depend on the estimator, except in ``default_frame``, which checks the
estimator's weights too.

=========================  ============================================================
Run                        Purpose
=========================  ============================================================
``rejoin_silent``          ``FRAME_LEN`` 8192, OFDM 3,000 symbols behind sat0 and sat1
                           (``MAX_SKEW`` 440). OFDM joins at the second combined
                           frame, stops for 1,000 symbols past the stall limit, is
                           dropped at once, locks again and joins at a later combined
                           frame start, and the output holds until its data arrive.
``rejoin_blanked``         As ``rejoin_silent``, but OFDM loses lock on a blanked
                           marker and is dropped at the next combined frame start. A
                           decoder stall over that marker puts the loss of lock well
                           ahead of the frame start.
``phase_slip``             ``FRAME_LEN`` 8192, sat0 leads by 3,000 symbols with weight
                           override 40 and slips by 90 degrees 500 symbols before its
                           frame ends. Only the symbols between the slip and the next
                           marker may lose their signs.
``silent_path``            sat0 (override 40) stops mid-frame with half a word sent.
                           It is dropped at its stall limit, the output resumes, and
                           no later beat carries sat0.
``overrun_rejoin``         ``FRAME_LEN`` 8192, sat1 earliest with override 40. A
                           decoder stall overruns sat1, which keeps its lock, stays
                           out of the next combined frame and rejoins the one after.
``rejoin_backlog``         As ``overrun_rejoin`` with a second stall, so that sat1
                           rejoins with 2,032 unread words, the most for which the
                           model has one outcome.
``rejoin_beyond_buffer``   ``FRAME_LEN`` 10240, longer than the buffer, with sat1
                           (override 40) 4,000 symbols ahead of sat0 and OFDM
                           (``MAX_SKEW`` 560). A long decoder stall overruns sat1,
                           which keeps its lock and pairs again while the reads are
                           still in the frame before. At the next combined frame
                           start sat1 has 2,092 unread words and its weight is still
                           held, but its join is refused. It joins one frame later
                           with 1,013. The generator checks the refusal and the join.
``rejoin_at_threshold``    As ``rejoin_beyond_buffer`` with a shorter stall, so that
                           sat1 is refused with exactly 2,040 unread words.
``lock_loss_override``     sat0 leads with override 63 and misses two markers. It is
                           zero from the next combined frame start, although its
                           override is set, and returns with its override after it
                           locks again.
``ack_reset``              A short case, then the held-request sweep described below.
``default_frame``          ``FRAME_LEN`` at its reset value of 16,384 (the generator
                           fails if the run writes it), sat1 300 and OFDM 3,000 symbols
                           behind sat0 (``MAX_SKEW`` 440). Both pair with sat0 and join
                           at the second combined frame. Only sat0 has an override
                           (63). sat1 and OFDM take the estimator's weights (48, and 30
                           or 31) over windows of 16,320 symbols, which the generator
                           computes from the received symbols, requires between 5 and
                           60 and equal to the model's, and uses to check the
                           properties below frame by frame. ``FRAME_LEN`` and the
                           weights are read back in every frame. Each path sends nine
                           frames (147,456 symbols), so its 17-bit symbol count and
                           its stamps wrap once, and the output covers eight whole
                           combined frames and most of a ninth.
``frame_len_in_verify``    ``FRAME_LEN`` 2,048, ``LOCK_CFG`` 0x23 and all paths at one
                           symbol per cycle, OFDM 100 symbols behind sat0. Every path
                           is in ``VERIFY`` after the first marker when ``FRAME_LEN``
                           is written 512, 700 to 800 symbols later, and the
                           transmission changes to 512-symbol frames at symbol 1,024.
                           Each path must return to ``HUNT`` as the write acts and
                           lock at the third marker of the new frames, which the
                           generator checks in the model. The output starts at cycle
                           2,161.
``stall_limit_lowered``    ``FRAME_LEN`` 256, ``LOCK_CFG`` 0x31 and the paths aligned
                           at one symbol per 1.25 cycles. OFDM, the latest, stops 16
                           symbols into a combined frame, and 320 cycles later
                           ``STALL_LIMIT`` is written from 0x0400 to 4. OFDM must be
                           dropped as the write acts, ``STATUS`` reads 0x011b 200
                           cycles after the write, and the output goes on with sat0
                           and sat1 in the same combined frame.
``anchor_change``          ``FRAME_LEN`` 256 and ``MAX_SKEW`` 4 at one symbol per
                           cycle. OFDM starts alone. sat1 arrives with it, two symbols
                           short, is enabled after OFDM's first boundary and pairs at
                           the second. sat0, two cycles ahead and one symbol short, is
                           enabled after the second. At the third boundary sat0's pair
                           request falls in the cycle in which sat1 joins and becomes
                           the anchor, and sat0 must join one frame later on OFDM's
                           read address less one (sat1's would put it two symbols
                           early). The generator checks these cycles and the address.
``pair_load_join``         ``FRAME_LEN`` 128 and ``MAX_SKEW`` 2 at one symbol per
                           cycle, OFDM the latest path. sat1 misses every sixth marker,
                           relocks, pairs, and joins in the cycle in which its next pair
                           load against sat0 lands, while OFDM misses that frame's
                           marker and is dropped. The generator checks that the load is
                           discarded and that the frame's first beat issues in the next
                           cycle, a latency sample of 8 cycles (four times).
``pair_load_beat``         ``FRAME_LEN`` 256 and ``MAX_SKEW`` 4 at one symbol per
                           cycle, sat0 three cycles behind OFDM. sat0 pairs against
                           OFDM alone, and OFDM, disabled during a decoder stall and
                           enabled again, pairs against sat0. The generator checks
                           that each join takes a pair load made in a cycle in which
                           a beat issues, so the load takes the anchor's address
                           after that beat (see Survivors of the repaired RTL).
``lock_loss_in_request``   ``FRAME_LEN`` 256, ``MAX_SKEW`` 7 (112 cycles) and
                           ``STALL_LIMIT`` 4 at one symbol per cycle, sat1 95 cycles
                           ahead of sat0, which is aligned alone until sat1 is
                           enabled just after one of sat0's stamps. sat1 then
                           stops, so that its stall takes it out of ``LOCK`` in the
                           request cycle of its pairing at sat0's next stamp, and
                           resumes 104 symbols later. The generator checks that the loss
                           falls in that cycle and discards the pairing, that sat1
                           relocks, pairs again at sat0's following stamp (load two
                           cycles after it) and joins at the frame start after the
                           load, one frame after the one it would have joined with
                           the old pairing, and that this frame's first beat is a
                           latency sample issued as at the frame start before.
                           ``STATUS`` is read between the two frame starts. The
                           tracker before its mend kept the pairing: sat1 joined one
                           frame early with its old offset, ahead of its data, the
                           frame's first beat reached the decoder 169 cycles after
                           its earliest cycle instead of 8, and ``STATUS`` read
                           0x009b for 0x008b.
=========================  ============================================================

The model follows the same rules as the RTL, so it could repeat a fault in
them. For every run of this list except ``ack_reset``, the generator
therefore also holds the model's beats against the transmitted symbols and
stops with an error when one of these fails:

* The first beat starts a combined frame, and frame starts come exactly
  ``FRAME_LEN / 4`` beats apart. The first frame fixes which transmitted
  frame the stream starts at, and beat k then carries the symbols sent four
  times k later, so no symbol can appear twice or be lost.
* Every beat is the rounded, weighted sum of some set of paths, each taken at
  the same transmitted position and de-rotated by the phase of the marker
  that opened its frame.
* A path enters that set only at a frame start, and leaves between frame
  starts only where the run allows (a stall or an overrun). Each run also
  names the frames in which a path must be in or out of the set.
* The signs of every combined I and Q equal those of the transmitted symbol,
  outside the windows that the run names (a phase slip, or markers blanked
  on the dominant path).
* The stream reaches the last symbols that every path sent.

The ``ack_reset`` run writes ``CTRL`` = 6 and keeps ``reg_req`` high after
``reg_ack`` rises. A core reset of four cycles starts at each ``clk_core``
offset from 0 to 27 after the request rises, and from 0 to 23 after
``reg_ack`` rises. The request stays high through the reset and falls eight
``clk_reg`` cycles after the access is acknowledged. ``CTRL`` is then read
back. A write acknowledged before the reset asserted must read 0x0007, and
one not yet acknowledged must have been performed after the reset and read
0x0006. The handshake checks below apply throughout, so ``reg_ack`` must
also stay high over the reset while the request is held.

Testbench checks
----------------

Besides comparing the beats, the testbench checks the rules of the interface
document directly in every run:

* Every ``ready`` is low during a core reset, is first high in the cycle
  after the third ``clk_core`` edge that follows the release of
  ``rst_core_n``, and stays high.
* ``dec_valid`` is low during a core reset, and a stalled beat keeps
  ``dec_valid``, ``dec_data`` and ``dec_frame_start``.
* ``reg_ack`` never rises during either reset or without a request, never
  falls while ``reg_req`` is high, falls within 32 ``clk_reg`` cycles after
  ``reg_req`` falls, and rises within 64 ``clk_reg`` cycles of a request
  outside a core reset.
* A core reset loses at most twelve beats, the number of output credits.
* The decoder never waits on an empty output while a latency sample has been
  able to issue for 9 cycles or more.

Every run reads all registers and six unmapped addresses at their reset
values before the stimulus (``CORR_THRESH`` must be 7 times a value from 24
to 40). After every reset, the testbench starts a register access in the
first ``clk_reg`` cycle after the reset pin is released: the next queued
access, or a read of ``ID`` when the case has no access due within 64
cycles.

After their case files, the reset runs apply resets during a write of
``MAX_SKEW`` at each of the four handshake phases (request waiting,
acknowledged with the request high, request dropped with the acknowledge
high, both low) and read the register back in the first ``clk_reg`` cycle
after the reset. ``core_reset`` and ``reg_reset`` do this once per phase
with their own reset, and ``reset_sweep`` with both resets at eight instants
across one ``clk_reg`` period. After a core reset, a write acknowledged
before it reads back the reset value and any other write its new value.
After a ``clk_reg`` reset, a write that the reset cut reads back the old or
the new value, and an acknowledged one the new value. The ``registers`` run
then writes every register with four patterns and every ``OUT_SHIFT`` value
on a quiet core, checks masks, clipping, read-only registers and unmapped
addresses, and checks every reset value again after a core reset. It reads
all 256 addresses twice on the quiet core, at the reset values and after a
pattern has been written to every read-write register, so that an unmapped
address decoded as a mapped one is seen.

``ready_to_beat_cycles`` is the count of the latency sample rule, taken at
every sample. The testbench keeps a flag per beat, starts the count in the
beat's earliest cycle and ends it when that beat, known by the order of
arrival, is first presented with ``dec_valid``. It fails when a count
differs from the model's, or when a sample's beat is presented by its
earliest cycle, and prints every count above 7. Under random decoder stalls
a sample whose decoder is not ready throughout is left out.
``cycles_per_symbol`` is counted between the second and the last combined
frame start of the workload run. A watchdog fails a run that has not ended
about 30,000 cycles after its end event.

``tb/bench.f`` lists the sources for the simulator, with the PDK's SRAM model
(``FUNCTIONAL`` defined) and a behavioural model of the clock gate cell in
``tb/models/``.

Gate-level checks
-----------------

Two short simulations run on the gate-level netlist with the kit's cell
models and the SRAM's functional model, in four states and without timing.
``make scan-sim`` and ``make xprop-sim`` take the placed netlist, and
``GATE_NETLIST`` names another (the routed ``build/flow/final.v``). Each
takes a few seconds.

The scan shift run holds ``scan_en`` and ``scan_mode`` high and both resets
released, runs both clocks at 40 ns, and shifts a pseudo-random sequence into
every chain. The chain lengths are traced in the netlist from ``scan_in[c]``
through the scan inputs, buffers and inverter pairs to ``scan_out[c]``. The
trace fails when a chain does not reach its own ``scan_out`` or a scan flop
is in no chain or in two. Once a chain has filled, its ``scan_out`` must
repeat its ``scan_in`` exactly one chain length later, with no unknown bit,
for 201 edges.

The four-state run starts from an unknown state in functional mode, with
both resets asserted from time 0. After their release it makes the register
writes of the ``latency`` case and presents its three symbol streams, for
30,000 ``clk_core`` cycles. From the fifth cycle after each reset ends,
every ``ready``, ``dec_valid``, ``dec_frame_start`` and ``scan_out`` is judged
in every ``clk_core`` cycle and ``reg_ack`` in every ``clk_reg`` cycle, and
none may be unknown or undriven. ``dec_data`` must be known whenever
``dec_valid`` is high, and ``reg_rdata`` at every read's ``reg_ack``. The run
must see at least one beat.

``make scan-sim-selftest`` and ``make xprop-sim-selftest`` pass only when the
check passes on the netlist and fails on a copy with a known fault. For scan
these are a scan input left open and two scan inputs swapped, and each copy
must fail both the trace and the shift against the intact chain lengths. For
the four-state run the root of the largest reset tree loses its driver.

Checks of later changes
-----------------------

The correlator's shift register and quarter sums became packed arrays after
RTL freeze, so that sign-off's RTL check pairs their registers by name.
``make packed-equivalence`` proves the new ``marker_corr`` equal to the one
before (commit ``08feea2``) at a ``MARKER_MATCH`` of 40, register by register
and output by output, with the old flat bit names mapped to the new index.
The earlier RTL numbers element 0 from the top of the flat vector and the new
one from the bottom, so a proof without that map fails. In
``make packed-equivalence-selftest`` a copy of the new RTL with one sign cast
dropped must fail the proof. Both run in ``make signoff``. The whole bench
and the directed runs passed on the new RTL, and the flow's equivalence
check proved the stitched netlist equal to it (run r10).

``make views`` compares B1's abstract with A0's (``scripts/compare_lef.py``).
Pin names, directions, uses, every pin shape with its layer, and the SIZE,
CLASS, FOREIGN, ORIGIN, SYMMETRY and SITE lines must agree, and the
obstructions may differ. ``make views-lef-selftest`` feeds it three faulty
copies of B1's abstract (a pin shape moved, a pin removed, the size changed),
and each must fail.

``make eco-reroutes`` compares an ECO's start and final DEF net by net
(``scripts/eco_reroutes.py``, by default B2's). A net that is gone by name
and shares a pin with exactly one new net counts as renamed, because the ECO
gives a spare flop's output net the RTL register's name. The nets whose pins
changed must match the log's count of touched nets, and every net whose
wires alone changed must be named in the log's list of moved nets. It
prints the moved nets that drive reset or clock pins, whose coupling must
then be compared. ``make eco-reroutes-selftest`` passes only when the check
fails on a log without its last moved net, on a final DEF with one more net
moved by a track and on an empty DEF. B1's ECO log lists no moved nets, so
the check runs on B2 only.

Clock gates of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 puts register banks behind clock gates and keeps each bank's
``always_ff`` body. ``make gating-equivalence`` proves that every register of
the RTL of release 1.4.1 (commit ``c9d0c19``, the last before the repair
release changed the tracker, the lock unit and the register port) holds the
same value as the register of the same name in release 1.0 (commit
``3531b18``, its own file list) in every cycle, so a gated bank may load only
in cycles in which the release 1.0 register would change. The registers that
the repair changed or added rest on the bench, not on this proof.
Both designs are flattened with Yosys, with the SRAM macro and ``clock_gate``
kept as black boxes, and paired by register name (``equiv_make``,
``equiv_simple``, ``equiv_induct``). The script is
``scripts/gating_equivalence.py``.

Before the pairing, every register clocked by a gate's ``gated_clk`` becomes an
enable register on the gate's ``clk``, with ``enable | test_enable`` as its
enable, and the gates are removed. Where one gate clocks another, the
enables are ANDed. The transform is exact because ``sg13g2_slgcp_1`` holds
its enable in a latch through the high phase of the clock. A rising edge
reaches the register when the enable sampled at that edge is 1, as in an
enable flop. Both designs go through the same transform, since release 1.0
already has 40 gates. A gated clock that reaches anything but the rising edge
of a register (an SRAM clock, logic, a port) stops the proof.

``scan_en`` and ``scan_mode`` are tied to 0 in both designs, so the proof
covers functional mode only. Scan is left to the gate-level scan shift run.

The compared points are the following:

=================  ===============  ================================================
Point              Count            Pairing
=================  ===============  ================================================
Register bits      4,446            By flattened name. A register of either design
                                    without a partner fails the proof.
SRAM input pins    6 x 158          Each macro is one cell shared by both designs,
                                    and its read data is one free input to both.
Outputs            70 bits          By port name.
=================  ===============  ================================================

The induction runs at depth 1 and then at depth 4 for the points left over.
A bank gated on the valid flag of the stage before it equals a free-running
one only with the cycle before in view, as in the correlator's quarter sums.
The proof passes only when every point is proven. An unpaired register, an
unproven point, a Yosys error, an unreadable result or a run longer than
3,600 s fails it. Release 1.0 against itself proves 10,740 points in about
5 minutes, and the gated RTL with the correlator stages needed about 22.

``make gating-equivalence-selftest`` copies the RTL, drops the stall term
from the enable of the marker lock's state gate (``u_state_gate``), and
passes only when the proof fails with the lock's ``state`` among the unproven
registers. Without that term a stall no longer returns a silent path to
HUNT.

Other checks of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-table`` writes the power of a sign-off run by class, unit, clock
gate and tree level from sign-off's own power report, its activity and the
final netlist (``scripts/power_table.py``). The classes must add up to the
report's total within 0.1 %, and every instance of the report must be in the
netlist and the reverse. ``make power-table-selftest`` feeds it a report with
one flop row removed, a total raised by 1 % and an activity file without one
clock pin, and passes only when each of the three fails.

``make final-floorplan`` runs the floorplan check on the final database as a
step of ``make signoff``, because the clock and reset trees and repair add
cells after placement. Fill, decap and tap cells are left out of the spare
reach, and the check says how many. It also traces every spare flop's reset
through buffers to the core synchronizer. ``make final-floorplan-selftest``
moves one logic inverter to the row spot farthest from every spare group
(398 um) and passes only when the check fails there.

``make sram-accesses`` counts the reads and writes of each SRAM in the
workload run, with a counter bound into the SRAM wrapper, for release 1.0's
RTL and the current one. Both give the same counts, per path 1,711 to 1,775
reads and 927 to 928 writes of each macro in 119,568 cycles, because the
chip enable was already raised only for a write or an issued read.

Directed runs of the derivative with three 1024x64 SRAMs
--------------------------------------------------------

The derivative reads one 64-bit row per beat. A beat that starts in an odd
word w at a non-zero symbol offset s takes w from a 32-bit carry, the upper
half of the row that the path read before, so a path's first beat after it
becomes aligned needs a fill read of its own (review W1 and W2). Five runs
are written for the fill, the carry and the half-row writes, and two for pair
loads next to a join, one in the cycle in which the path joins and one in the
two cycles before it. They run on the derivative's copy and on B2's copy,
which has the same function, and every beat and its issue cycle are compared
with the model by the copy's testbench.

Their cases come from ``scripts/wide_cases.py``, which imports the model and
the case helpers of the copy that it is given and writes the case folders
into that copy's ``tests/cases``. The model needs no change for the
derivative, so a generator of its own keeps the runs apart from the released
cases and from the three patches, which a fourth patch to the copy's
``make_cases.py`` would not. The generator also checks that each case shows
what it is written for, and stops with an error otherwise. These checks are
listed with each run below.

=======================  =================================================================
Run                      Purpose
=======================  =================================================================
``wide_join``            Joins on odd words with s = 1, 2 and 3 after pair loads on odd
                         and on even words, and as controls a join on an even word and
                         one with s = 0 (``FRAME_LEN`` 512). sat0 starts alone, and the
                         joining paths lead it by 18 to 40 symbols, so their first
                         marker is that of frame 1. A decoder stall holds sat0's reads
                         10 to 13 beats short of frame 1 while the stamps pair, so each
                         pair load lies exactly that many beats ahead of its join. One
                         path lags by 100 symbols instead and joins a frame after its
                         pairing, before its join word is written, so its fill waits
                         for the write. The last segment is review W1's case:
                         ``FRAME_LEN`` 16,384, sat0 alone, ofdm stamps 8,198 (s = 2,
                         word 2,049) and its pair load, 40 beats ahead, sets word 2,009.
``wide_start``           OFDM alone starts a stream eight times in the first segment,
                         once at each value of F mod 8 (F the frame start), bursting at
                         one symbol per cycle from 16 symbols before its marker end to
                         16 after it. Its input then stops and the stall limit ends the
                         stream. A second segment starts all three paths in one cycle,
                         on odd words with s = 1, 2 and 3.
``wide_fill``            Fills that meet a write. Three starts of OFDM (s = 1, 2, 3 on
                         odd words) whose path writes its start word in the start
                         cycle, because the frame's first symbols arrive after a pause,
                         so the fill waits one cycle. Three starts of sat0 at 16 cycles
                         per symbol, whose start word is written 13 to 45 cycles after
                         the start, so the fill waits for it. Then three joins whose
                         path writes in the rejoin cycle with its join word long
                         written.
``wide_span``            All three paths start together and run for 3.2 times the
                         buffer, so every row read at the write pointer holds a word
                         written 2,048 words earlier in its other half. OFDM pauses for
                         600 cycles after an even word and after an odd word, and the
                         beats wait for the upper half of one row and the lower half of
                         the next. A second segment (``FRAME_LEN`` 8,192) overruns sat1
                         with 2,040 unread words under a decoder stall, while sat0 holds
                         2,020, and sat1 joins again at a later combined frame start.
``wide_lead``            sat0 joins on odd words with s = 1, 2 and 3 after pair loads on
                         odd and on even words, while sat1 or OFDM is the anchor
                         (``FRAME_LEN`` 512, six segments). sat0 receives from the middle
                         of frame 0 and leads the anchor by 18 to 40 symbols, and a
                         decoder stall places the pair load as in ``wide_join``. In the
                         first three segments sat0 is moved by whole cycles until it
                         writes in the frame's last beat, which stops the early fill
                         there, so the fill is made in the rejoin cycle. In the other
                         three sat0 writes neither in the last beat nor in the rejoin
                         cycle, and the early fill can launch.
``wide_pair_load_join``  The traffic of ``pair_load_join`` with the overrides of these
                         runs (``FRAME_LEN`` 128, ``MAX_SKEW`` 2). sat1 joins four
                         times in the cycle in which its pair load against sat0 lands,
                         and OFDM is dropped there, so the load must leave sat1's
                         address, availability and fill as they are, and the frame's
                         first beat issues in the next cycle.
``wide_pair_load_late``  Pair loads in the cycle before the frame's last beat and in
                         the last beat itself, each for sat1 and for OFDM as the
                         joiner (``FRAME_LEN`` 128, ``MAX_SKEW`` 2, four segments). The
                         three paths run at one symbol per cycle, the joiner two
                         cycles ahead of sat0 and the third path two cycles behind
                         it. The third path misses every other marker and the joiner
                         every third, so the joiner relocks, pairs against sat0 and
                         joins at the frame start at which the third path is
                         dropped, on an odd word with s = 2 or 3. The joiner writes
                         in the rejoin cycle, so the frame's first beat issues in the
                         next cycle only if the carry was filled in the last beat.
=======================  =================================================================

The generator fails unless every join lands on the word and offset planned,
every pair load lies the planned number of beats ahead with no beat within
two cycles of it, and a carry filled at the pair load (with the loaded word,
or the upper half of its row) would change the first beat of every join on
an odd word with s > 0. In ``wide_start`` each first beat must be a latency
sample of at most 8 cycles, after a burst from the marker end on, and on an
odd word with s > 0 the start word must be written and the path must not
write in the start cycle. In ``wide_fill`` the write must fall in the start or
rejoin cycle, or the start word must be written after the start. In
``wide_span`` each paused beat must wait for the word after the pause, the
overrun must come at exactly 2,040 words and the rejoin must follow. In
``wide_lead`` the segment must start with the anchor alone, sat0's join word
must be written by the frame's last beat, and sat0 must write in that beat
exactly in the first three segments and never in the rejoin cycle. In
``wide_pair_load_join`` each of the four loads must be discarded at sat1's
join with OFDM dropped, and the frame's first beat must issue in the next
cycle as a latency sample of 8 cycles. In ``wide_pair_load_late`` each segment
must hold exactly one join whose pair load lies the planned one or two cycles
before the rejoin, after a last beat in the cycle before it. That join must be
the planned path's, on an odd word with s > 0 that is written by the last
beat, the path must write in the rejoin cycle and not in the last beat, no
path aligned after the join may write in the next cycle, and the model must
issue the frame's first beat in that cycle.

``make wide-directed`` writes the cases and runs the seven on the derivative's
copy, and ``make wide-directed-b2`` does the same on B2's copy. Each run is
judged by its last line, and one that hangs (120 s) or cannot be built fails.
Writing the cases takes about 30 s, the runs about 3 s together.

=======================  =======  ======  ========  ========================  ===========  ===========
Run                      Cycles   Beats   Segments  ``ready_to_beat_cycles``  Derivative   B2's copy
=======================  =======  ======  ========  ========================  ===========  ===========
``wide_join``             88,787  10,475         5  7                         BENCH PASS   BENCH PASS
``wide_start``             9,200     101         2  8                         BENCH PASS   BENCH PASS
``wide_fill``             26,977     928         3  7                         BENCH PASS   BENCH PASS
``wide_span``            138,749  16,914         2  7                         BENCH PASS   BENCH PASS
``wide_lead``             32,565   3,354         6  7                         BENCH PASS   BENCH PASS
``wide_pair_load_join``    3,738     815         1  8                         BENCH PASS   BENCH PASS
``wide_pair_load_late``    5,454     572         4  7                         BENCH PASS   BENCH PASS
=======================  =======  ======  ========  ========================  ===========  ===========

The joins of ``wide_join``, with the pair load's word:

=======  ====  ===========  =  ==============  ===========  =========================
Segment  Path  Join word    s  Pair load word  Beats ahead  Note
=======  ====  ===========  =  ==============  ===========  =========================
0        sat1  41 (odd)     1  31 (odd)        10
0        ofdm  47 (odd)     3  37 (odd)        10
1        sat1  43 (odd)     3  32 (even)       11
1        ofdm  39 (odd)     1  28 (even)       11
2        sat1  45 (odd)     2  32 (even)       13
2        ofdm  49 (odd)     0  36 (even)       13           no fill
3        sat1  40 (even)    2  28 (even)       12           no fill
3        ofdm  179 (odd)    2  76 (even)       103          join word not yet written
4        ofdm  2,049 (odd)  2  2,009 (odd)     40           review W1's case
=======  ====  ===========  =  ==============  ===========  =========================

The joins of ``wide_lead``, all of sat0:

=======  ======  =========  =  ==============  ===========  ==========================
Segment  Anchor  Join word  s  Pair load word  Beats ahead  Fill
=======  ======  =========  =  ==============  ===========  ==========================
0        sat1    41 (odd)   1  31 (odd)        10           Rejoin cycle
1        ofdm    45 (odd)   2  34 (even)       11           Rejoin cycle
2        sat1    47 (odd)   3  35 (odd)        12           Rejoin cycle
3        ofdm    43 (odd)   1  30 (even)       13           Last beat
4        sat1    49 (odd)   2  39 (odd)        10           Last beat
5        ofdm    53 (odd)   3  42 (even)       11           Last beat
=======  ======  =========  =  ==============  ===========  ==========================

Latency at a burst start
~~~~~~~~~~~~~~~~~~~~~~~~

In ``wide_start`` the last marker symbol is accepted in cycle m, the stamp
and the start come in m+6, and the count runs from the beat's earliest cycle
to ``dec_valid``, as in the ``latency`` run. The testbench fails a sample whose
count differs from the model's, so the run passing means that the design
gave each count below. It prints the two counts of 8 itself (beats 11 and
56). With F mod 8 = 7 the fill goes in m+6, while the write of word w+1 takes
the port in m+7, and the first beat still issues in m+8.

=========  =====  ======  =====  =====  ===============  =========  =======
F mod 8    F      Word    s      Fill   Earliest cycle   Issue      Count
=========  =====  ======  =====  =====  ===============  =========  =======
7          79     odd     3      yes    m+8              m+8        7
0          200    even    0      no     m+7              m+8        8
1          321    even    1      no     m+10             m+10       7
2          442    even    2      no     m+9              m+9        7
3          563    even    3      no     m+8              m+8        7
4          684    odd     0      no     m+7              m+8        8
5          805    odd     1      yes    m+10             m+10       7
6          926    odd     2      yes    m+9              m+9        7
=========  =====  ======  =====  =====  ===============  =========  =======

The counts of 8 come with s = 0, where the beat's word is complete in m+7,
the cycle of the registered frame-start decision, as in the base.

Carry filled at the pair load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make wide-carry-stale`` builds a copy of the derivative's RTL whose carry is
filled in the pair-load cycle from the loaded address instead of in the
rejoin cycle (``scripts/mutant_copy.py``, ``carry_stale``), and runs
``wide_join`` and ``wide_fill`` on the RTL and on the copy. It fails unless
both pass on the RTL and at least one fails on the copy. Both fail on the
copy::

    wide_join  beat 128 (segment 0 beat 128) at cycle 1436: expected data
               0xcdd38c6718 frame start 1, got 0xcdXxxxxxxx frame start 1
    wide_join  beat 6332 (segment 4 beat 4096) at cycle 55466: expected data
               0x2f0a4e13bc frame start 1, got 0x2f0a4df821 frame start 1
    wide_fill  beat 194 (segment 1 beat 128) at cycle 13792: expected data
               0xbdf0846118 frame start 1, got 0xbdf0846385 frame start 1

The first beat of every combined frame that a path joins on an odd word
with s > 0 fails on the copy, in all five segments of ``wide_join`` and both
join segments of ``wide_fill``. The carry has no reset, so where the copy
does not fill at all (a pair load on an even word, or one that meets the
path's write, as sat1's in segment 0) the first beat after a core reset is
unknown rather than stale. Review W1's case fails as the review describes
it, with word 2,009 in the carry. With ``WIDE_JOIN_RUNS=wide_span``, whose
only rejoin is on an even word, the copy passes and the target fails, as it
must.

Issue cycle of every beat
~~~~~~~~~~~~~~~~~~~~~~~~~

A fill that comes late delays a beat without changing its data, and the
model counts no latency sample at a join whose path writes in the beat's
earliest cycle. The directed runs therefore also compare the cycle in which
the tracker issues each beat with the model's issue cycle. The model is exact
there for the derivative in all seven runs, so every beat is checked, the
first beat of each combined frame among them. ``scripts/wide_cases.py``
writes the issue cycles into each case (``issue.hex``, beside a
``probe.hex`` without CTRL write windows), and the runs are built with
``MUTE_PROBE``, the testbench's probe of the tracker's ``issue`` that B2's
``mute`` run uses. Without the define these cases fail at once. The
testbench prints its count of checked issue cycles only for a case with CTRL
writes, so the logs do not show it. Every received beat is checked, though,
and a run passes only once every beat has been received.

``make wide-directed`` passes on the derivative's copy and ``make
wide-directed-b2`` on B2's copy, each with all 33,159 issue cycles equal to
the model's. ``make wide-carry-stale`` still catches its copy in both runs.

``make wide-fill-late-join`` runs ``wide_join`` and ``wide_fill`` on the RTL
and on a copy without the fill in the frame's last beat
(``scripts/mutant_copy.py``, ``fill_late_join``), which behaves as the
tracker of the third patch did before that fill was added. It fails unless
both runs pass on the RTL and at least one fails on the copy on an issue
cycle. ``wide_fill`` fails on the copy at its first join whose paths write in
the rejoin cycle (segment 1, J = 13,783, sat1 with s = 1 on word 41 and ofdm
with s = 3 on word 47)::

    wide_fill  beat 194 was issued in cycle 13785, expected 13784 to 13784

The combined frame's first beat issues in J+2 instead of J+1, and the
frame's next beats follow one cycle late, so the run stops after ten errors,
before the second such join (segment 2, J = 21,904). ``wide_join``, whose
joins meet no write, passes on both. The earlier third patch itself, applied
by hand in place of the current one, fails ``wide_fill`` with the same first
error. With ``WIDE_JOIN_RUNS=wide_join`` the copy passes and the target
fails, as it must.

Pair loads just before the join
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The early fill in the frame's last beat first needed the availability flag
and no pair load in that beat. A pair load that ended the cycle before the
last beat cleared the flag, and a load in the last beat blocked the fill. A
joiner on an odd word with s > 0 that wrote in the rejoin cycle J then kept
its join fill pending into J+1. No beat issues while an aligned path has a
pending fill, so the frame's first beat came later than in the base. ``wide_pair_load_late`` reaches both
loads with ordinary traffic at one symbol per cycle and no decoder stall.
The generator prints each join (cycles of the case):

=======  ======  ==============  ============  =========  =========  ======  =========  =  ==========
Segment  Joiner  Joiner's stamp  sat0's stamp  Pair load  Last beat  Rejoin  Join word  s  First beat
=======  ======  ==============  ============  =========  =========  ======  =========  =  ==========
0        sat1    551             553           555        556        557     113 (odd)  2  558
1        sat1    2,020           2,022         2,024      2,024      2,025   113 (odd)  3  2,026
2        ofdm    3,489           3,491         3,493      3,494      3,495   113 (odd)  2  3,496
3        ofdm    4,958           4,960         4,962      4,962      4,963   113 (odd)  3  4,964
=======  ======  ==============  ============  =========  =========  ======  =========  =  ==========

sat0 is the anchor in every segment, the pair request comes in the cycle
before the load, and the third path is dropped at the rejoin. The first beat
column is the model's issue cycle, so ``dec_valid`` is due 8 cycles after the
rejoin. ``make wide-directed`` on the derivative with the third patch before
the mend of its early fill fails the run in all four segments::

    wide_pair_load_late  beat 96 was issued in cycle 560, expected 558 to 558
    wide_pair_load_late  beat 239 was issued in cycle 2028, expected 2026 to 2026
    wide_pair_load_late  beat 382 was issued in cycle 3498, expected 3496 to 3496
    wide_pair_load_late  beat 525 was issued in cycle 4966, expected 4964 to 4964

The fill launched in J+1, and sat0's write in J+2 held the beat for one more
cycle, so each first beat came in J+3 and the beat after it two cycles late
too (eight errors). The other six runs passed there. The mended tracker and
B2's copy pass all seven runs, and ``make wide-bench``, ``make
wide-fill-late-join`` and ``make wide-fill-mutants`` pass on the mended
tracker. ``wide_pair_load_late`` is not one of the runs of ``make
wide-fill-late-join``, but the ``fill_late_join`` copy fails it in all four
segments with the same errors. The copy ``load_fill_offset``
(``scripts/mutant_copy.py``), which takes ofdm's early fill for a load in the
last beat at s = 0 instead of s > 0, fails it in segment 3 alone::

    wide_pair_load_late  beat 525 was issued in cycle 4966, expected 4964 to 4964

and passes the other six runs. ``make wide-fill-mutants`` requires that
copy to fail one of the directed runs.

What these runs do not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The testbench sees no fill, only beats and their timing, so a fill shows
  only where it delays a beat past the model's issue cycle. A fill that is
  made early or twice is not seen. We looked at the fill cycles with a print
  in a scratch copy of the tracker that no target builds. Every start fill in
  ``wide_start`` came in the start cycle. In ``wide_fill`` the burst starts'
  fills could not launch in the start cycle and came from the pending flag in
  the next cycle, and the nominal-rate starts filled 45, 29 and 13 cycles
  after the start, in the cycle after their word's write.
  These start fills delayed no beat, because the beat's second word came
  later. On the current RTL the join fills of both ``wide_fill`` join
  segments came in the frame's last beat (J-1), for sat1 and ofdm alike. In
  ``wide_join`` they came in the frame's last beat too, except ofdm's in
  segment 0, which came in the rejoin cycle, and that of the lagging join,
  which stayed pending until its word was written. With the earlier third
  patch the join fills that met a write came in J+1, and a waiting decoder
  saw 9 cycles rather than 8 at that frame start. The issue check above now
  fails on that.
* Backlogs of 2,032 to 2,039 words without an overrun are not run, because
  the model refuses them. ``wide_span`` reaches 2,040 on the overrunning
  path and 2,020 on the one beside it.
* A pair load in the frame's last beat is reached only with the pairing's
  stamps placed just before that beat. The way by a decoder stall (beats
  held back, then issued one per cycle up to the load) was looked for in
  generated cases and not found, and no run takes it.
* The latency by offset is measured at burst starts only. Frame starts
  within a stream keep the base's timing, which the ``latency`` run covers on
  the derivative's copy.

Surviving mutants of the fill logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant sample on the derivative (its design, bench, coverage and
mutant steps) left four survivors in the fill logic of
``rtl/delay_tracker.sv``. One is now caught by a segment of sign-off's own
bench, and the other three are proved equal to the RTL. ``make
wide-fill-mutants`` writes a copy of the derivative's RTL with each of them,
on the one path that sign-off mutated (``scripts/mutant_copy.py``), and runs
every directed run on the RTL and on each copy. It fails unless the RTL
passes every run and ``sat0_join_fill`` fails at least one, and also when a
run neither passes nor fails on the beats. With ``WIDE_DIRECTED_RUNS`` set to
the four runs before ``wide_lead`` it fails, as it must.

**sat0's join fill** (``sat0_join_fill``, ``running`` stuck at 0 in
``running & frame_first`` of ``fill_want``, path 0). sat0 then gets no
fill in the rejoin cycle and no pending one after it. Every released run has
sat0 as the anchor, so sat0 never joins there. Even where it joins, the early
fill in the frame's last beat covers for the missing one, so only a join
whose early fill cannot launch shows it. ``wide_lead`` catches it in
segments 0 to 2, where sat0 writes in the last beat, and not in segments 3
to 5::

    wide_lead  beat 128 (segment 0 beat 128) at cycle 1404: expected data
               0xd9b652ef65 frame start 1, got 0xd9Xxxxxxxx frame start 1

``wide_pair_load_late`` catches it too, at the first frame start of each
segment, where sat0 joins the joiner's stream (in segment 0 in cycle 295 on
word 49, odd, with s = 2)::

    wide_pair_load_late  beat 32 (segment 0 beat 32) at cycle 311: expected
                         data 0xbe10845d18 frame start 1, got 0xbe108xxxxx
                         frame start 1

Sign-off's bench holds the twelve runs of the design description and no
directed run, so the derivative's generator (its part of the third patch)
adds the same case to ``lock_phases`` as a last segment of its own, behind a
core reset, as release 1.1 did for two survivors. ``FRAME_LEN`` is 512,
sat1 starts alone, and sat0 leads it by 24 symbols and joins on word 41
(odd) with s = 1. A decoder stall holds sat1's reads so that sat0's pair load
lies ten beats ahead of the join, and sat0 is moved by whole cycles until
its last write before the rejoin falls in the frame's last beat. Every
weight is an override (5, 12 and 9). The generator stops with an error
unless sat0 joins once on stamp 165 beside sat1 alone, writes in the last
beat with its join word in the macro and not in the rejoin cycle, its pair
load lies ten beats ahead, and its first beat changes with a carry of zeros
and with either word of the pair load, which is what a carry left unfilled
can hold. ``lock_phases`` grows from 65,153 to 70,547 cycles and from 2,200
to 2,759 beats, and takes about a second in the simulator. Of the
derivative's case files only ``lock_phases``'s ``events.hex``,
``expect.hex``, ``sat0.hex`` and ``sat1.hex`` change. B2's copy and the
released levels build their cases from files that the change does not
touch, so their cases stay as they were.

``make wide-bench`` passes all 24 runs on the derivative's copy with the new
cases. The ``sat0_join_fill`` copy passes eleven of sign-off's twelve runs
and fails ``lock_phases`` in the new segment::

    lock_phases  beat 2328 (segment 12 beat 128) at cycle 66884: expected data
                 0xd6f47294bb frame start 1, got 0xd6f44114be frame start 1

The copy's carry holds the upper half of the last row that sat0 read in an
earlier segment, so the beat is stale rather than unknown.

Sign-off's own steps on the derivative with these cases (``signoff run
signoff/divcomb_wide.toml --only design,bench,coverage,mutants``, no layout
needed) pass design, bench and coverage (lines 762 of 764, branches 347 of
349) and give these mutant figures:

=========  ===========  ================  =========================================
Sample     Caught       Release 1.4       Survivors
=========  ===========  ================  =========================================
All        28 of 30     28 of 30          ``fill_every_cycle``, ``early_fill_aligned``
Control    16 of 20     15 of 20          ``stamp_need_offset`` and the three of B2
=========  ===========  ================  =========================================

``sat0_join_fill`` is caught by ``test=lock_phases``. The three of B2 are
those listed under Mutants that no test reaches. B2's 30 of 30 and 17 of 20
are therefore not reached by tests, and the three fill survivors left stand
on the proofs below, which sign-off does not read.

**Fill in every cycle** (``fill_every_cycle``, ``running & frame_first``
stuck at 1 in the join term of ``fill_want``, path 0). The term still needs
a paired path that is not aligned, so the extra fills read sat0's macro only
while sat0 issues no beat. Each lands in the carry and never makes a beat,
because ``beat_sym`` takes only a beat's capture, and the RTL's own fill
before sat0's first beat after a join comes after every extra one. The
pending flag differs only in the cycle after a start, for a start word that
needs no fill, and that cycle never issues.

**Early fill of an aligned path** (``early_fill_aligned``, ``aligned``
stuck at 0 in ``~aligned[p]`` of ``early_fill``, path 2). The extra fill
comes only in the frame's last beat, in which the aligned path reads the
same row for its beat, so the capture and the carry load alike. Only
``early_filled`` differs, and it acts in the rejoin cycle on a path that is
not aligned, that is one dropped in the last beat. Such a path cannot be a
member in the rejoin cycle: a disable holds for more than one cycle, a stall
drops the lock with it, and an overrun leaves 2,040 words unread.

**Fill for s = 0 at a start** (``stamp_need_offset``, ``stamp[p][1:0] !=
2'd0`` stuck at 1 in ``stamp_need``, path 1). sat1 then also fills at a
start on an odd word with s = 0. A beat at s = 0 never takes the carry, and
s stays the same while the path is aligned, so the fill loads a carry that
nothing reads. A fill that cannot launch holds the pending flag for the
cycle after the start, which never issues.

Proofs of the three equivalent survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make wide-survivor-proofs`` proves each of the three copies equal to the
RTL with Yosys (``read_slang``) and SBY (``smtbmc`` with Yices, k-induction
at depth 4). The scope is the tracker and the three buffer controllers
(``formal/fill_scope.sv``), wired as in ``divcomb``, because ``beat_sym``
loads only on a capture and every register that the mutants touch lies
there. ``formal/survivor_proof.py`` elaborates the RTL and the copy, turns
each clock-gated register into an enable register on the free clock (the
gate's latch holds its enable through the high phase), and brings every
register out by name. The target fails unless both steps of every proof end
PASS, so a bounded or undecided result, a missing tool or a time-out fails
it.

Plain induction cannot close on the two copies side by side, because a
decoder stall of any length keeps a differing carry or macro row unread.
Each path therefore has one macro model for both copies, with a read port
per copy. Its read data is free in every cycle and equal for both ports
whenever both read the same row in that cycle. The model does not hold the
rows at all, which is sound because a real macro is one choice of that free
data, and because the two copies write alike (an invariant below), so that
one memory stands for both copies' macros.

The invariants are proved first, with these input assumptions:

* ``scan_en`` is low, and the core reset is asserted in the first cycle;
* both copies start in the same state, also in the registers without reset;
* for ``early_fill_aligned`` only, a path's enable bit holds for at least
  two cycles after it changes (a ``CTRL`` write takes a whole handshake), and
  a path is not locked in the cycle in which ``stalled`` is high or the one
  after it (the stall resets the lock to HUNT at the same edge).

Without the last assumption the proof of ``early_fill_aligned`` ends with a
failed induction step at depth 4. Nothing is assumed about pairing. A pair
load is not taken for a path that joins in the same cycle, so no load moves
a joining path's word after its fill is decided, and a pair load in the
frame's last beat gives the early fill the loaded address's row, with the
written flag set from that address. The invariants, 111 per proof, are:

* every register of the scope is equal in both copies, except on the mutated
  path the carry, the capture, the two fill flags of the beat pipeline and
  the tracker's ``fill_pending`` (``early_filled`` for ``early_fill_aligned``);
* both copies write every macro alike (enable, row, mask and data), and the
  read data of the unmutated paths are equal;
* on the mutated path, the read data and the capture of a beat in flight are
  equal, and so is the carry that a captured or sampled beat will take when
  its word is odd with s > 0;
* the carry that the next beat of an aligned path will take (the carry, or
  the capture or read data about to load it) is equal whenever its word is
  odd with s > 0 and no fill is pending, and also in the cycle after an
  early fill made by both copies;
* ``fill_pending`` differs only in a cycle with the frame-start decision not
  yet in and a word that needs no fill, and ``early_filled`` only in the
  cycle after a last beat in which the path was aligned.

The second step assumes the invariants and proves every output port of the
scope equal in both copies: ``beat_sym`` of each path, ``beat_valid``,
``beat_frame_start``, ``wt_load``, ``ld_weight``, ``ld_phase``, ``overrun``,
``st_aligned`` and ``st_delay``. In the release run w16 the log of
``fill_every_cycle`` ends::

    survivor-proof: fill_every_cycle: 111 invariants, 9 output ports compared,
      mutated path 0, assumptions: scan_en low, reset in the first cycle, same
      power-up state
    survivor-proof: fill_every_cycle: invariants: PASS 0 11 after 10 s (sby exit 0)
    survivor-proof: fill_every_cycle: outputs: PASS 0 1 after 1 s (sby exit 0)
    survivor-proof: fill_every_cycle: PASS

The times of the three proofs in that run:

======================  ====  ==========  =======  =======
Mutant                  Path  Invariants  Outputs  Time
======================  ====  ==========  =======  =======
``fill_every_cycle``    0     PASS        PASS     11 s
``early_fill_aligned``  2     PASS        PASS     11 s
``stamp_need_offset``   1     PASS        PASS     12 s
======================  ====  ==========  =======  =======

``make wide-survivor-proofs-selftest`` runs the same proof on
``sat0_join_fill`` and ``carry_stale``, which the directed runs catch, and
passes only when both end with the invariants not proved. In w16 both ended
at the induction step (``UNKNOWN``), in 4 s each.

Mutants that no test reaches
----------------------------

These mutants survive every run, and we know of no test within the
specification that could catch them. They are a weakness of the design or
of its specification, not a waiver.

* The combiner's phase registers without reset. They load in the same cycle
  as the weights, which reset to zero, and no beat issues before a stream's
  first load, so a phase kept through a reset only multiplies a weight of 0.
* The request synchronizer's output stuck at 0 in the clearing of
  ``done_level``. The core then performs an access several times within its
  handshake. Only a write of 1 to ``STATUS`` or a read of a changing status
  register could show it, and both land within the 40 cycles that the
  specification leaves open for an access.
* A write strobe (``wr_now``) of a buffer without reset. Every ready is low in
  a core reset, so the strobe clears at the first clock edge of the reset.
  At most it writes word 0 during the reset, which is written again before
  any read.

Sign-off draws its mutants from the RTL, so the gated RTL of release 1.1
gets another sample than release 1.0. In release 1.1's record run it caught
28 of 30 and 17 of 20 (release 1.0: 29 and 18). Beside the two above that
still survive, three were new. Two of them are now caught by segments of the
``lock_phases`` run, described in the next section. The third remains a
listed miss:

* The estimator's ``start`` stuck at 1 where the length factor loads
  (``u_quality_est_sat1``). The length factor is then reloaded from
  ``FRAME_LEN`` in every step of a computation rather than once at its
  start. The 23 multiply steps after the window's end use it, so a weight
  changes only when ``FRAME_LEN`` changes within them. The window ends only
  while the path is in ``LOCK``, and the path cannot leave ``LOCK`` within
  those steps: its next boundary is 64 symbols away, a stall needs 64 cycles
  without a symbol at the smallest ``STALL_LIMIT`` of 4, and a core reset
  clears the estimator. Even a stall there, with a ``STALL_LIMIT`` below 4,
  would make the frame one that is not locked, whose weight is 0 whatever
  the computation gives. The specification forbids a write of ``FRAME_LEN``
  while a path is locked and leaves that frame's weight unspecified, and the
  model refuses such a write. No case within the specification can therefore
  tell this mutant from the RTL.

Runs for the surviving mutants of release 1.1
---------------------------------------------

Two segments of ``lock_phases`` were written for two mutants that survived
release 1.1's draw. Sign-off takes twelve bench runs at most, and the bench
already has twelve, so they joined an existing run, each after a core reset
of its own. Sign-off mutated one instance each, and both segments reach every
path, so the same change on another path is caught too. The generator
replays each segment in the model with the mutant's rule and stops with an
error unless the beats change.

**Tie of the phase choice** (``marker_corr``, line 243, in
``u_marker_corr_sat1``). The mutant inverts bit 0 of the phase chosen when X
and Y are equal in magnitude, so a tie goes to phase 1, 0 or 3 instead of 0, 1
or 2. No earlier run ties at a peak, because a clean marker in any of the four
phases gives X or Y near 0. In the tie segment every symbol is noise-free and
turned 45 degrees onto the axes (components of 0 and 7 in magnitude), so every
marker gives X and Y of magnitude 7 x ``MARKER_MATCH``, which equals the
threshold at its reset value. Each path slips by 90 degrees twice and so takes
all three outcomes of the tie. The weights come out at 4 and ``OUT_SHIFT`` is
3, so a wrong phase changes the combined symbols, and ``PHASE`` is read in
three frames. The generator requires every peak of the segment to be a tie,
every path to take phases 0, 1 and 2, and the beats to change when any one
path inverts bit 0 of its tie choice.

**Loss count** (``marker_lock``, line 81, in ``u_marker_lock_ofdm``). Bit 0
of ``miss_count + 1`` stuck at 1 loses lock at the second missed marker
instead of the third when ``LOSS_MISSES`` is 3. In the miss segment
``LOCK_CFG`` is 0x32 (``LOSS_MISSES`` 3), and sat0, sat1 and OFDM in turn
miss two markers in a row (frames 2 and 3, 6 and 7, 10 and 11) and stay
locked. A loss at the second miss would drop the path at the next combined
frame start, and its lost flag would show in a read of ``STATUS`` at the end
of the segment. OFDM is the latest path, so its loss would fall within a
few cycles of the combined frame start, where the model has no single
outcome. A decoder stall over its second missed marker moves the frame start
well after it. The generator replays the segment with ``LOSS_MISSES`` 2, which
acts as the mutant does for a count of 3, and requires every path to lose
lock and be dropped there, and the beats to change.

``make mutant-cases`` writes a copy of the RTL with each mutant
(``scripts/mutant_copy.py``). The mutant is a parameter of its module that
only the instance that sign-off mutated sets. The target runs ``lock_phases``
on the RTL and on the copy, and fails unless the RTL passes and the copy
fails (a hang or a copy that does not build fails the target too). Run
with the case files of commit ``1a33f09``, before the two segments, both
mutants pass.

==========  =======================  ==================  =========================
Mutant      ``lock_phases`` before   RTL, now            Mutant, now
==========  =======================  ==================  =========================
corr_tie    BENCH PASS               BENCH PASS          BENCH FAIL, beat 815
lock_loss   BENCH PASS               BENCH PASS          BENCH FAIL, beat 1374
==========  =======================  ==================  =========================

The first check to fire on each copy::

    corr_tie   beat 815 (segment 1 beat 32) at cycle 15210: expected data 0x02d60b0160
               frame start 1, got 0x21cfdc90fd frame start 1 (10 errors)
    lock_loss  beat 1374 (segment 2 beat 320) at cycle 25526: expected data 0x839ef84271
               frame start 1, got 0xaa96aadaf7 frame start 1 (10 errors)

The tie copy fails at the first beat that carries the weights, the first of
the second combined frame of the segment. The loss copy fails at the first
combined frame start after OFDM's second miss, from which OFDM is left out.
With ``MUTANT_RUNS="corr_tie:workload lock_loss:overrun"``, runs that do not
reach the mutants, both copies pass and the target fails, as it must.

Sign-off's bench and mutants groups were then run on these cases (``signoff
run signoff/divcomb.toml --only bench,mutants -j 4 --out build/so_mutants``).
The bench passed, and the draw held the same 30 and 20 mutants as release
1.1's record run. It caught 30 of 30 and 17 of 20, both mutants above by
``test=lock_phases``. The three survivors are the two of the first list and
the estimator's ``start``.

Survivors of the repaired RTL
-----------------------------

Sign-off's draw on the repaired RTL (``signoff run signoff/LEVEL.toml --only
mutants,coverage``) left new survivors. A0, B1, B2 and the compact
derivative share the files concerned, so their draws give the same numbers,
except #23, which only A0 draws. The derivative with three 1024x64 SRAMs
draws its own numbers. The numbers are those of release 1.6's record run
r30, b1u, b2n, c17 and w15, whose draws on A0, B1, B2 and the compact
derivative give the survivors of release 1.5's. On the derivative the
mended early fill gives new numbers to the join fill survivor (#29) and
adds control #103. Each survivor that a run can reach has a copy in
``scripts/mutant_copy.py``, made on the instance that sign-off mutated.
``make mutant-cases`` runs A0's copies against the runs in the table, and
``make wide-mutant-cases`` runs the derivative's copy against the case that
the derivative's own generator writes. B1, B2 and the derivatives build the
same directed runs from their own generators and run them in their benches,
so A0's copies stand for B1, B2 and the compact derivative.

===============  ======================  =================================  ==============================
Draw             Copy                    Change                             Caught by, or reason
===============  ======================  =================================  ==============================
All #1           ``hunt_hit_sat0``       A HUNT peak of sat0 is a hit only  ``phase_slip``, beat 0
                                         at a count of ``FRAME_LEN`` or
                                         more
Control #105     ``hunt_hit_sat1``       The same on sat1                   ``default_frame``, ``PHASE``
                                                                            read 0x0031 for 0x0039
All #12          none                    Read data also taken in the cycle  Equivalent, see below
                                         after ``reg_ack`` rises
All #23 (A0)     ``pair_step_bit3``      Bit 3 of the anchor's next         ``pair_load_beat``, beat 448
                                         address set in OFDM's pair load
All #30,         ``anchor_step_bit9``    Bit 9 of OFDM's next address       ``pair_load_beat``, beat 256
derivative #32                           cleared in a pair load against it
Derivative #29   ``fill_every_cycle``    Join term of sat0's fill in every  Proved equal to the RTL
                                         cycle
Derivative #33   ``early_fill_aligned``  OFDM's early fill also while it    Proved equal to the RTL
                                         is aligned
Derivative       ``stamp_need_offset``   sat1 fills at a start with s = 0   Proved equal to the RTL
control #93
Derivative       ``load_fill_offset``    OFDM's early fill for a pair load  ``wide_pair_load_late``, beat
control #103                             in the last beat made at s = 0     525 issued in cycle 4966 for
                                         in place of s > 0                  4964
Control #92,     none                    As in Mutants that no test         Reasons there, still true
#102, #106                               reaches
===============  ======================  =================================  ==============================

**HUNT hits** (#1 and #105). Sign-off names #1 by line 106 and #105 by
line 99 of ``rtl/marker_lock.sv``, but both change the match of a case item
in the multiplexer of ``hit`` alone. With the VERIFY match inverted, a HUNT
symbol takes the VERIFY arm, and with the HUNT match stuck at 0 it takes the
LOCK arm. Both arms give ``expected & ev_peak``, so a HUNT peak is a hit only
where the count since the last boundary has reached ``FRAME_LEN``. The state
and the boundary are unchanged. What is lost is the phase of the acquiring
peak after a reset, a stall or a loss, which is taken at the next hit
instead. With ``ACQ_HITS`` above 1 that hit comes in VERIFY, before the path
locks, and the twelve runs of sign-off's bench see no difference. With
``LOCK_CFG`` 0x11 the path locks on the acquiring peak and combines its first
frame with phase 0. ``phase_slip`` gives sat0 a weight override of 40 and
phase 1, so its first beat is wrong on the copy. ``default_frame`` reads
``PHASE`` in the first frame, in which sat1 shows phase 0 instead of 2::

    hunt_hit_sat0  phase_slip     beat 0 (segment 0 beat 0) at cycle 188: expected data
                                  0xa51b1a2a94 frame start 1, got 0xa36345368d frame start 1
    hunt_hit_sat1  default_frame  read of register 0x12 returned 0x0031, expected 0x0039

On the derivative the draw's #1 is caught by ``lock_phases`` in its own
last segment.

**Read data after the acknowledge** (#12, ``~reg_ack`` stuck at 1 in the
enable of the read-data gate of ``rtl/reg_port.sv``). The copy also clocks
``reg_rdata`` at the edge that ends the one ``clk_reg`` cycle after
``reg_ack`` rises, in which the request level is still high. It takes the
core's held read word, which changes only when the core performs an access.
In that cycle the core's done level is high and stays high until the core
sees the request level fall, so the core performs no access unless a core
reset clears the done level. After a core reset the core needs two
``clk_core`` edges to leave reset, two for the request synchronizer and one
to take the word. The word can therefore change before that edge only if
the reset ends within 40 - 4 x 9.615 = 1.5 ns of the edge at which
``reg_ack`` rose. A reset that ends within about 20 ns of that edge would let
the core see the request level again and perform the acknowledged access
twice in the RTL itself, which is why the Interface asks for a core reset of
at least three ``clk_core`` cycles. For every core reset that keeps that
rule, the held word is the one already captured and both copies give the
same ``reg_rdata``. The testbench drives
core resets of four ``clk_core`` cycles or more. No proof was made, because
it needs both clocks and a bound on the reset's length.

**Pair loads in an issue cycle** (#23 and #30, ``rtl/delay_tracker.sv``
lines 293 and 109). A pair load in a cycle in which a beat issues takes the
anchor's next address (``pair_anchor_step``). #23 sets bit 3 of it in
OFDM's load, and #30 clears bit 9 of it where OFDM is the anchor. Loads are
made again at every pairing, so only the last load before a join decides
the join address, and in the other runs no such load meets both conditions.
``pair_load_beat`` (``FRAME_LEN`` 256, ``LOCK_CFG`` 0x31, ``MAX_SKEW`` 4)
starts with OFDM alone and sat0 three cycles behind it. At its pads the
frame's first beat issues in the cycle of each pair load. sat0 is enabled
after OFDM's third boundary, pairs against OFDM with a load in cycle 882,
where OFDM's next address is 0x0034c (bit 9 set), and joins in cycle 1131.
OFDM is then disabled while a decoder stall holds the beats, enabled again,
pairs against sat0 with a load in cycle 1906, where sat0's next address is
0x006b0 (bit 3 clear), and joins in cycle 1956. The generator stops with an
error unless both joins come from such loads. The model logs each pair load
with its anchor for that check. The copies fail at the first beat after
each join::

    anchor_step_bit9  beat 256 (segment 0 beat 256) at cycle 1142: expected data
                      0xe149ce1085 frame start 1, got 0xf085ef0441 frame start 1
    pair_step_bit3    beat 448 (segment 0 beat 448) at cycle 2166: expected data
                      0xef39b2ec9b frame start 1, got 0xf77bd1f47d frame start 1

The derivative's copy fails ``pair_load_beat`` at the same beat in ``make
wide-mutant-cases``. With runs that do not reach the mutants
(``MUTANT_RUNS`` pairing the four new copies with ``anchor_change``,
``pair_load_join`` and ``lock_phases``, and ``WIDE_MUTANT_RUNS`` with
``anchor_change``) every copy passes and both targets fail, as they must.
On the RTL of each level the run passes with the rest of its bench: ``make
bench`` 28 of 28, ``make b1-bench`` 28 of 28, and ``make b2-bench`` and
``make wide-bench`` 29 of 29.

**The derivative's fill survivors** (#29 and control #93) are the copies
``fill_every_cycle`` and ``stamp_need_offset``. Line 411 of the derivative's
``delay_tracker.sv`` is the join term of ``fill_want`` on path 0, and line
408 the ``stamp_need`` of path 1. ``make wide-survivor-proofs`` proves both
equal to the repaired RTL, as described under Proofs of the three equivalent
survivors, with the invariants in 10 and 11 s in the release run w16.

**OFDM's early fill for a pair load** (control #103, ``pair_addr[1:0] !=
2'd0`` inverted in ``early_need``, path 2, line 389 of the derivative's
``delay_tracker.sv``). The copy ``load_fill_offset`` makes OFDM's early fill
for a pair load in the frame's last beat at s = 0, where no fill is needed,
and leaves it out at s > 0. A join of OFDM on such a load then meets its
write in the rejoin cycle, and the frame's first beat issues late. The
fourth segment of ``wide_pair_load_late`` is that join, and ``make
wide-fill-mutants`` requires the copy to fail one of the directed runs::

    wide_pair_load_late  beat 525 was issued in cycle 4966, expected 4964 to 4964

Sign-off's bench, B2's twelve runs, has no such join, so the survivor
stands in sign-off's figure.

**The older survivors** (#92, #102 and #106, on the derivative #92, #101 and
#106) keep the reasons given under Mutants that no test reaches. The
estimator and the buffer controllers are unchanged. The register file's
repeated accesses now run until one ``clk_reg`` cycle after ``reg_ack``
rises, because the request level falls then, and still end within the 40
cycles of an access. The lock unit's stall is now a magnitude compare, but
a stall within the 23 multiply steps after the window's end still needs a
``STALL_LIMIT`` below 4, and that frame is still one that is not locked.

Mutants of the compact derivative
---------------------------------

The compact derivative is signed off on B1's patched RTL with B1's cases, so
sign-off draws its sample from that RTL. In the record run of release 1.2 its
draw held the same 30 and 20 mutants as 1.1-A0's, at the same places, and
both levels caught 30 of 30 and 17 of 20 (runs r18 and c05). The two
``lock_phases`` segments above reach B1's copy too, because B1's generator
writes them into its own cases. The derivative's three survivors are those
of 1.1-A0: the request synchronizer's output in the clearing of
``done_level`` and the buffer write strobe without reset, both in the first
list of this section, and the estimator's ``start``, which no case within
the specification can reach. No further run was written for them.
