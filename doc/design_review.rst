Design review
=============

Each finding below names the case that failed, how serious it was, what was
changed, and the test or run that covers the fix. Bench runs are the
``+test=NAME`` runs of the Verification plan, and runs r00 to r08 and b1c are
those of the run records.
A row whose covering run has not passed yet says so.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - sat0 and sat1 at equal delay, sat1 stamped a cycle later with its frame
       start at word offset 0 and sat0's at offset 1. Reads released by the
       reference path alone return sat0's row from 2,048 words earlier on
       every beat. A stopped reference input halts the output until the
       others overrun.
     - Serious
     - A beat issues only when every aligned path has written the word that
       holds its last symbol. Reads wait for data, so a read never passes its
       write pointer. A path silent for ``16 * STALL_LIMIT`` cycles loses
       lock and leaves the aligned set at once.
     - ``offsets``: all 16 pairs of word offsets, leads of 0 to 4 symbols,
       OFDM bursting as reference and non-reference, reference input stopped.
   * - R2
     - OFDM writes its even bank in the cycle in which a beat reads it. A
       local wait delivers OFDM one beat behind the satellites for good.
     - Serious
     - Each packer registers its write one cycle ahead, and the tracker holds
       the whole beat while any aligned path writes. Issue, increment and
       wrap drive all six SRAMs in the same cycle.
     - ``bank_conflict``: each path in turn, bursting and at the nominal rate,
       output checked against the model.
   * - R3
     - A register write done in the core just before ``rst_core_n`` asserts
       is acknowledged while the core is in reset and its effect is erased,
       or redone, depending on a 10 ns shift.
     - Serious
     - The ``clk_reg`` copy of the done level is also cleared by the core
       reset, ``reg_ack`` holds until ``reg_req`` falls, the held words have
       no reset, and an unacknowledged access is performed after the reset.
       A ``clk_reg`` reset drops the request level and ignores a request held
       through it.
     - ``reset_sweep``, ``core_reset``, ``reg_reset``.
   * - R4
     - B1's lock-to-weight AND on the metal-only net from the west column
       adds 0.9 to 1.7 ns to a weight-to-product path with 0.6 ns to spare,
       and 18 ANDs exceed the 30-gate budget.
     - Serious
     - A0 ANDs every weight bit with a per-path enable flop beside the weight
       registers. B1 rewires only that flop's D input to enable AND lock, a
       whole-cycle path, with three and2 spares and at most three buffers.
     - ``make b1-eco`` on A0's routed database uses three and2 spares, the
       farthest 205 um from its enable flop, and no buffer, with at least
       6.8 ns of setup slack on the rewired D inputs (run b1c). ``make b1-bench``,
       run ``lock_phases``.
   * - R5
     - At the plan's cell count the keep-out edge lies at 1,450 um and the
       third north macro, ending at 1,470 um, overlaps it.
     - Serious
     - The floorplan script packs the north row from the west with halo gaps
       and a 100 um pin corridor, checks at least 40 um of clearance, and
       moves one pair south before utilization would drop below 53%.
     - ``make check-floorplan`` reports the clearance (193 um in run r05,
       no pair moved).
   * - R6
     - A bursting OFDM path accepts three frame symbols during the three
       correlator stages, so a stamp taken from the write address at the peak
       is off by three.
     - Minor
     - The address of each accepted symbol travels with it down the
       correlator pipeline.
     - ``ofdm_burst``: bursts through the marker, one ending inside it.
   * - R7
     - The SRAMs cannot sample at edge 1 from flops near their pins, and an
       eight-beat queue is shorter than the credit loop.
     - Minor
     - The address comes straight from the one-cycle issue logic, the chain
       is recounted (``dec_valid`` 7 cycles after the issue cycle), the queue
       holds twelve beats with a pass-through into an empty output register,
       and the latency figure is defined in the specification.
     - ``latency`` prints ``ready_to_beat_cycles`` (8). ``workload`` checks
       that the decoder never waits on an emptied queue while data are
       buffered.
   * - R8
     - 7.55 x 1.05 + 0.30 + 0.15 is 8.38 ns, not 8.08, and the capture
       flop's setup is 0.31 ns. Hold at the SRAM inputs reaches 1.4 ns at the
       slow corner.
     - Minor
     - Corrected budgets, the early SRAM clock made a checked part of the
       budget, and hold padding counted in the area.
     - Routed timing of the SRAM capture and input paths at both corners
       in run r05 (read to capture +1.61 ns at the slow corner, input hold
       +0.09 ns at the fast corner). ``make clock-report`` fails an SRAM
       clock lead under 0.3 ns slow or 0.15 ns fast (run r03).
   * - R9
     - A bursting OFDM reference reaches its combined frame start before its
       divider has finished, so it loads the weight of frame k-1 or k-2
       depending on the burst.
     - Minor
     - The combined frame start waits until every aligned path has delivered
       the weight whose stamp is its own read address, so frame k uses the
       weights of frame k-1.
     - ``ofdm_burst``: bursting reference, weight loads compared with the
       model.
   * - R10
     - 3 x 7 x 63 = 1,323 plus the rounding half of 1,024 at ``OUT_SHIFT`` =
       11 wraps a 12-bit sum.
     - Minor
     - ``OUT_SHIFT`` is 0 to 10 (larger writes store 10), and rounding at 0
       adds nothing.
     - ``out_shift``: full scale at 0, 5 and 10, and a write of 11.
   * - R11
     - The unit table adds to about 23,200 cells, not 22,000, and only the
       correlators grow with ``MARKER_MATCH``.
     - Minor
     - Estimate restated. The first synthesis set ``MARKER_MATCH`` to 40
       and the planned size was corrected to about 25,600 cells.
     - Run r00 (first synthesis, cells by unit).
   * - R12
     - "Next combined beat" was undefined for B1: beats in the pipeline and
       up to twelve queued beats still carry the lost path.
     - Minor
     - Zeroing starts with the first beat that enters the multiply stage one
       cycle after the loss of lock is registered.
     - ``make b1-bench``, run ``lock_phases``. Beats issue at the first
       cycle that zeroes one lost path and the last that keeps another, so
       a zeroing one cycle early or late fails the run.

Findings on the specification
-----------------------------

The specification departs from the plan in six places: both banks are read
for every beat, the input port has no second skid entry, the decoder's
ready feeds the output stage directly, a stream starts with the first locked
path and the others join later, a path whose frame-start weight is gone is
dropped, and the register map and weight formula are fixed. Working cases
through these changes found the faults below, all fixed in the
specification before the RTL was finished. The estimates made then for the
issue-to-SRAM path (about 7.0 ns with derates) and the decoder ready path
(about 6.3 ns) rest on the plan's wire estimates. The routed figures are in
the document Timing constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - OFDM stops mid-frame at reset values. Its lock is lost, but the path
       stays aligned until a combined frame start that needs its data, so
       the output stops until the demapper resumes.
     - Serious
     - A stalled, disabled or overrun path leaves the aligned set at once.
     - ``offsets`` (reference input stopped), ``overrun``.
   * - D2
     - sat1 joins 1,000 symbols later than the stream's first path. Its read
       address lies in its future, its last weight is a frame older, and the
       frame-start check dropped it at every frame.
     - Serious
     - The check compares stamps by order: wait while older or pending,
       load when equal, drop only when newer.
     - ``offsets``, ``ofdm_burst``.
   * - D3
     - sat1 joins 20 symbols later at reset values. With 11-bit word
       pointers its lead reads as 2,044 unread words, a false overrun, and a
       lead of 9 to 512 words reads like a backlog.
     - Serious
     - Symbol addresses, stamps and read addresses are 17-bit counts,
       compared as signed differences. The SRAMs use the low bits.
     - ``offsets``, ``overrun``.
   * - D4
     - At the default frame of 16,384 symbols every 13-bit stamp is equal,
       so a pending weight is taken as delivered and frame k-2's weight is
       loaded.
     - Minor
     - 17-bit stamps (D3), and ``FRAME_LEN`` limited to 32,764.
     - ``registers`` checks the ``FRAME_LEN`` reset value and field.
       ``default_frame`` runs nine frames of 16,384 symbols, in which every
       path's symbol count and stamps wrap once, with two paths on the
       estimator's weights. It passes.
   * - D5
     - A decoder stall longer than a frame drops every path at the next
       frame start, which the limits did not say.
     - Minor
     - Stated in the specification's limits.
     - ``overrun``.
   * - D6
     - A path that loses lock on its last miss and hits one symbol later has
       two boundaries within one weight computation.
     - Minor
     - A frame that is not locked delivers 0 at once. Only locked frames,
       at least 128 symbols apart, start a computation.
     - ``lock_phases``.
   * - D7
     - A write of ``CTRL`` acknowledged just before a core reset was redone
       or not depending on when ``reg_req`` fell.
     - Minor
     - The request level to the core falls when ``reg_ack`` rises, so an
       access is performed once.
     - ``core_reset``, ``reset_sweep``.
   * - D8
     - The outcome of a ``clk_reg`` reset during an access that the core has
       not yet seen was not stated.
     - Minor
     - Stated: such an access is performed at most once, and the master
       reads back.
     - ``reg_reset``, ``reset_sweep``.
   * - D9
     - Nothing in A0 loaded the overrun pulse, so synthesis would remove the
       tap that B1's sticky flag needs.
     - Minor
     - The overrun pulse is registered and the register drops the path.
     - ``make b1-eco`` sets the flags from the registered pulse, and
       ``make b1-equivalence`` found B1's routed netlist equivalent to the
       patched RTL.
   * - D10
     - An OFDM burst of more than about 1,000 symbols leaves a gap over the
       default stall limit, so the path loses lock between bursts.
     - Minor
     - The limits tie the longest input gap to ``STALL_LIMIT``.
     - ``workload`` (bursts within the limit).

Findings of the second reading
------------------------------

A second reading of the plan and the requirements, after layout, raised
six cases. Each was turned into a directed run or a change of an existing
run and run on the design as it stood. Five held for the specification as
already written, and one (S4) failed and was fixed in the RTL. A seventh
fault (S7) was found while the runs for S5 were built. The directed runs
also hold the model's beats against the transmitted symbols, so that a
fault shared by the model and the RTL would still show.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - sat0 and sat1 stream, and OFDM, 3,000 symbols later, locks again
       after a blockage. Starting each path at its own stamp would send
       3,000 symbols twice under a second frame start, and starting OFDM
       alone would combine it out of step.
     - Serious
     - None needed. A pairing sets OFDM's read address from the anchor's
       and the stamp offset, so at the join the reads wait for OFDM's data
       and the satellites' symbols buffer meanwhile. Nothing is repeated.
     - ``rejoin_silent`` (OFDM silent past its stall limit) and
       ``rejoin_blanked`` (OFDM misses a marker), both at ``FRAME_LEN``
       8192. Both pass.
   * - S2
     - sat0 leads by 3,000 symbols and slips by 90 degrees 500 symbols
       before its frame ends. A phase applied as soon as the next marker
       is seen would turn the 2,500 buffered symbols before the slip.
     - Serious
     - None needed. The phase travels with the weight and its stamp and is
       loaded at the combined frame start, after the buffer read.
     - ``phase_slip``: only the symbols between the slip and the marker
       lose their signs. Passes.
   * - S3
     - sat0 (weight 40) stops mid-frame. Keeping it in the lockstep reads
       would stop the output, and dropping it with its last word held
       would add that word at full weight for the rest of the frame.
     - Serious
     - None needed. A stall drops the path at once (D1), and a path that is
       not aligned contributes zeros to every later beat. A path that loses
       lock through missed markers is read until the next combined frame
       start, as the specification states.
     - ``silent_path``: sat0 is in every beat up to its last whole word
       and in none after. Passes.
   * - S4
     - OFDM, the latest path, bursts its marker and the next frame's first
       word at one symbol per cycle. The frame start waited for the
       weight, whose division began at the boundary, and the first beat
       left about 33 cycles after its data were ready, against 8.
     - Serious
     - The quality window ends 64 symbols before the closing marker, so
       the division ends while the marker arrives and every weight leaves
       with its boundary. The pending-stamp compare went away.
     - ``latency``: eight bursting frame boundaries, all latency samples,
       six at 7 cycles and the two without a pause at 8. The RTL before the
       fix gave 33 and failed the run.
   * - S5
     - sat1 overruns but keeps lock, or sat0 with an override of 63 loses
       lock. A weight load of all three paths at the next frame start would
       give each its weight again before it is aligned.
     - Serious
     - None needed. Only a path that is aligned after steps 1 and 2 gets
       its weight or override, any other gets 0, and a path that is not
       aligned contributes zeros.
     - ``overrun_rejoin``, ``rejoin_backlog`` and ``lock_loss_override``.
       All pass.
   * - S6
     - A write of ``CTRL`` is acknowledged while ``reg_req`` stays high, and
       a short core reset follows. A request level still high after the
       reset would make the core perform the write again.
     - Minor
     - None needed. The request level falls in the cycle that raises
       ``reg_ack`` (D7), and a new request needs ``reg_ack`` and the done
       level low.
     - ``ack_reset``: 52 core resets from the request to 23 cycles after
       ``reg_ack``. No acknowledged write is repeated. Passes.
   * - S7
     - With ``FRAME_LEN`` 10240, sat1 overruns in a long decoder stall,
       pairs again and joins with 2,054 unread words. Its read address lies
       beyond the buffer, its weight still matches, and five beats carried
       overwritten words at weight 40 until its next write overran again.
     - Serious
     - A paired path joins only with fewer than 2040 unread words, and
       otherwise waits for a later combined frame start.
     - ``rejoin_beyond_buffer`` (join refused at 2,092 unread words) and
       ``rejoin_at_threshold`` (refused at exactly 2,040), both joining a
       frame later with 1,013. Both pass, and both failed on the RTL before
       the fix (7 and 10 beats of overwritten words).

Findings on the release 1.1 power plan
--------------------------------------

The plan gates every register bank that loads less often than every cycle,
places each gate at the root of its subtree, builds the clock tree for
power, enables the SRAMs only on a real access and plans the core reset
tree. Each finding below has its check, and the release runs are r16 and
b1g (record) and r17 and b1h (release).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The combiner's per-path enable flops follow ``cfg_enable`` every
       cycle. Gated on the register write, they would miss a re-enable, and
       B1's change, which sets them from enable AND lock, could no longer be
       made in metal because a loss of lock is no register write.
     - Serious
     - A gate's enable is the bank's whole load condition, and registers
       whose D follows another signal every cycle stay on the free-running
       clock. The flops that B1 rewires or reads (``en_q``, bits 11:9 of
       the read word, the overrun pulses, the spare flops) keep release
       1.0's clocking, as the specification's Clock gating section states.
     - ``make gating-equivalence``: every register, SRAM input and output
       of the gated RTL equals release 1.0's RTL. Its self-test drops the
       marker lock's stall term and must fail. B1's ECO on the new base,
       its equivalence check and its 23 bench runs (b1g, b1h).
   * - P2
     - Gated on writes, the register file would miss the one-cycle loss
       pulse of the sticky lock-lost flags, and a read would return the
       word of the last write.
     - Serious
     - Each configuration register is gated on its own decoded write, the
       read word (bits 11:9 aside) on the access. The sticky flags,
       ``done_level`` and the synchronizers stay on the free-running clock.
     - ``make gating-equivalence``, and the bench runs ``registers``,
       ``lock_phases`` and ``overrun``.
   * - P3
     - A satellite stops sending. If the lock state were gated on the
       symbol alone, the stall, taken in a cycle without a symbol, would
       never send the path to HUNT.
     - Serious
     - The lock state's gate opens on a symbol or the stall, and the idle
       counter with its stall flag stays on the free-running clock.
     - ``make gating-equivalence`` (its self-test drops exactly this term),
       and the directed runs ``silent_path``, ``rejoin_silent`` and
       ``rejoin_blanked``.
   * - P4
     - The plan raised the clock tree's leaf fanout, but the kit's Liberty
       limits every output to a fanout of 8.
     - Minor
     - Leaves keep at most 8 pins. The saving comes from gates at the roots
       of their subtrees and from a slew aim of 0.16 ns at the slow
       corner, which lets the tree use smaller buffers.
     - The power tables of release 1.0 and 1.1 by class, with tree buffers
       by level and size (``make power-table``, runs r11 and r17), and
       sign-off's electrical check (fanout 8, no miss).
   * - P5
     - The SRAM data inputs hold by +0.21 ns at the slow corner against a
       0.80 ns Liberty hold, and the new tree moves these clocks.
     - Serious
     - Hold is repaired at both corners with the SRAM inputs' wider margin
       after the new tree, and the SRAM clock lead is kept.
     - Sign-off's slack check at the slow, typical and fast corners, and
       ``make clock-report`` with the SRAM lead at both corners (r16, r17).

Findings on the release 1.2 compact derivative plan
---------------------------------------------------

The derivative lays out B1's function at 65% starting utilization in a
smaller outline, with the same fuse keep-out and four macros south. The
runs are c01 to c05 of the derivative and the release runs named in the
release notes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At 1,868 x 1,245 um the flow's keep-out is a third of the height,
       415 x 418 um from x = 1,453 um. The three-macro north row then ends
       53 um clear, the ofdm pair stays north, and a band about 40 um wide
       keeps rows and Metal1 to Metal3 wiring under the fuse bank, while the
       floorplan check measures a third of the height and passes.
     - Serious
     - The derivative's settings give the bank's own size (455.52 x
       458.64 um), and the outline solve, blockage, macro-row decision and
       floorplan check use it. The north row clears the keep-out by 6.2 um
       only, so the ofdm pair moves south.
     - ``make LEVEL=divcomb_compact check-floorplan`` on the placed
       database: the 455.52 x 458.64 um square at x = 1,405.92 um, no row,
       cell or supply wire inside, four macros south (runs c02 to c05). Its
       self-test, ``keepout-selftest``, cuts the keep-out to a third of the
       height (413.70 um) on the same outline and fails, in CI.
   * - C2
     - The derivative had no level of its own. Built in place it would
       overwrite 1.1-A0's database and move B1's ECO onto it, fail A0's
       outline goal and 53% window, and fail equivalence against the
       unpatched RTL.
     - Serious
     - A third level ``divcomb_compact`` with the locked limits, B1's
       patched design description and cases, no frozen table, its own
       build tree (``build/compact``), settings and record rows, chosen by
       ``make LEVEL=divcomb_compact``. CI runs its flow to global
       placement, its equivalence check against the patched copy and its
       early sign-off.
     - ``signoff lock``; CI; ``make signoff`` with SIGNOFF PASS on all
       three levels (record run r18, b1i and c05) and the step
       ``a0-unchanged``, which holds 1.1-A0's routed DEF and netlist to run
       r16's digests.
   * - C3
     - In the smaller outline the ofdm odd macro fills the south-east. The
       east region keeps 0.18 mm2, which the combiner and output queue fill
       to 60%, and the OFDM front end would take it past 100%, so the placer
       would spill them into the channel centre.
     - Serious
     - The specification budgets every region by area and density, and
       global placement holds the OFDM front end to the north-middle region
       and its port registers to the south strip by the pins.
     - ``make LEVEL=divcomb_compact region-report`` (each unit's cell area
       by region, every region at 51 to 52%) and ``congestion-report``
       (global-route use by layer: the channel centre and the east region at
       or below 1.1-A0's channel centre on Metal1 to Metal4), runs c04 and
       r16 (``doc/regions_compact.rst``, ``doc/regions_a0.rst``).
   * - C4
     - The core reset tree already had double spacing on its upper levels,
       and the router's estimate still flagged ``reset_tree_net_1`` open to
       coupling in release 1.1. A glitch on that net clears about 3,700
       flops.
     - Serious
     - The router's coupling estimate is a gate of the route stage, after
       global routing: no core reset tree net and no ``clk_core`` net above
       the leaves may be flagged. The ``clk_core`` tree's upper half of
       levels gets double spacing. The estimate rates no clock net, which
       the gate reports, so the clock half of the gate has nothing to
       judge.
     - ``make coupling-gate-selftest``: the gate fails on 1.1-A0's routed
       database at ``reset_tree_net_1`` (r18). The derivative's route stage
       passes the gate (566 reset tree nets, none flagged, runs c03 to c05),
       and its tree repair completes with the rule. ``make coupling-share`` gives the
       coupling share of the guarded nets for both layouts (document
       Constraints).

Findings on the release 1.3 revision B2 plan
--------------------------------------------

Revision B2 adds a mute bit per path in ``CTRL[6:4]`` as a metal-only respin
of 1.1-B1. The runs are B2's ECO runs and the release runs named in the
release notes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Mute bits in ``CTRL``'s gated bank load the unreset write data at the
       edge on which the core reset synchronizer releases, because the gate
       is open during reset, while the spare flops that hold them in the
       netlist stay 0. The next ``CTRL`` read differs in bit 4, and the
       decoder data through the enable flop.
     - Serious
     - In the second patch's RTL the mute bits are a bank of their own on
       the free-running ``clk_core``, reset by the core reset, with the
       ``CTRL`` write strobe as an enable. The specification lists them
       beside B1's ungated flops.
     - ``make b2-equivalence`` and sign-off's equivalence check on B2's
       routed netlist against the RTL with both patches (runs b2b and b2c).
   * - M2
     - The host mutes sat1 and its demodulator stops. Beats wait for every
       aligned path, so the output stops within about 64 cycles, and after
       ``STALL_LIMIT`` sat1 is dropped and must pair again. A noisy muted
       path that misses its markers is dropped at the next frame start.
     - Minor
     - None in the logic. The specification and the Interface document
       (Path mute) and the integration notes state that the mute keeps a
       path aligned only while it delivers symbols and keeps lock, and that
       a path whose input will stop must be disabled.
     - The ``mute`` run: sat0 muted with ``STALL_LIMIT`` 0x10 and its input
       stopped holds the output from the beat of cycle 27,674 to the stall
       drop at 27,855, with the issue cycles on both sides checked, and a
       muted sat1 that misses two markers is dropped at the next combined
       frame start (``make b2-bench``).
   * - M3
     - The model does not know the ``clk_core`` cycle in which a register
       write is performed, so every beat near a mute write has two allowed
       values, and a mute one or more cycles late still passes a case
       checked against the model alone.
     - Serious
     - The ``mute`` run's testbench records the cycle of each ``CTRL``
       write from the register file's write strobe (compiled with
       ``MUTE_PROBE``), and the model gives both values of every beat that
       the write decides with the last cycle that still reaches it. The case
       makes beats issue in every cycle of each write's window, so the last
       old and the first new beat are compared on both sides of the rule.
     - ``make b2-mute-late``: the ``mute`` run passes on the RTL and fails
       on a copy whose mute reaches the enable flop a cycle late (beat 161,
       8 errors). A copy whose mute acts a cycle early, tried once outside
       make, failed it too (beat 160, 9 errors).
   * - M4
     - B1's patch edits the model line and the specification paragraph that
       the mute must change and applies with no fuzz, so edits in the main
       tree stop B1's and the derivative's builds, and a mute-aware model
       makes A0's ``registers`` case expect 0x0070 after a write of 0xFFF8.
     - Serious
     - Every source change of B2 (RTL, testbench copy, model, case
       generator, cases, specification, Interface and Verification
       documents) is the second patch ``eco/b2.patch``, applied after B1's
       to a copy. ``rtl/``, the model, the locked testbench and A0's and B1's
       cases do not change.
     - ``make signoff`` (runs r20, b1k, b2c and c07): the steps ``a0-unchanged``,
       ``b1-unchanged`` and ``compact-unchanged`` find 1.1-A0's, 1.1-B1's and
       the derivative's routed DEF and netlist equal to those of r16, b1g and
       c04.
   * - M5
     - The register map said only that unlisted bits read 0, and the
       ``registers`` case writes 0xFFF8 to ``CTRL``. On B2 such a write mutes
       every path, every beat is zero, and ``ID`` cannot tell B2 from B1.
     - Serious
     - The Interface document states on every revision that unlisted bits
       are written as 0, and under the second patch that ``CTRL[15:7]`` and
       ``CTRL[3]`` are written as 0 and bits 6:4 mean mute on B2 (read 0 on
       A0 and B1). The integration notes repeat it.
     - B2's ``registers`` run writes ``CTRL`` by the rule, reads the mute
       bits back and mutes sat1 in traffic (sign-off's bench on B2).

Findings on the release 1.4 derivative plan
-------------------------------------------

The plan of the derivative with three 1024x64 SRAMs (one row read per
beat with a 32-bit carry, 53% starting utilization, one macro north and
two south) was read against the released RTL, specification and
floorplan script and the kit's views of both macros.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - ``FRAME_LEN`` 16,384, sat0 aligned alone, ofdm stamped at 8,198
       (offset 2 in word 2,049). The pair load comes 40 beats before the
       combined frame start and sets ofdm's read address to 8,038 (word
       2,009). A carry filled there holds word 2,009, and the first beat
       after the join combines symbols 8,038 and 8,039 in place of 8,198
       and 8,199, with a non-zero weight. About 3 joins in 8 are hit.
     - Serious
     - The carry is filled for the word of the path's first issued beat:
       at a join in the frame evaluation cycle, which never issues, or as
       soon as that word is written, and the path's first issue waits for
       the fill.
     - ``make wide-directed`` (joins on odd words with offsets 1 to 3 after
       pair loads on odd and even words, checked against the model) and
       ``make wide-carry-stale``, which must see a copy whose carry is
       filled at the pair load fail.
   * - W2
     - OFDM bursts at one symbol per cycle and its frame starts at
       F = 7 (mod 8), so the offset is 3 and the word odd. A fill made one
       cycle after the start meets the write of the next word, and the
       first issue comes two cycles later: 9 or 10 cycles from ready to
       beat against the limit of 8.
     - Serious
     - The start's fill is launched in the start cycle, with the row taken
       from the incoming stamp. The word is in the macro then for every
       offset above 0, and the path does not write in that cycle.
     - ``make wide-directed``: burst starts at every value of F mod 8, each
       with its latency figure.
   * - W3
     - The released floorplan script looks for an even and an odd macro of
       each path and stops on a macro without either in its name. With one
       north macro it derives the north pin window from a second north
       macro that does not exist, and the window comes out reversed.
     - Serious
     - The derivative has a floorplan step of its own, and the released
       script does not change.
     - The derivative's floorplan check, and ``make signoff``, whose steps
       ``a0-unchanged``, ``b1-unchanged``, ``b2-unchanged`` and
       ``compact-unchanged`` find the released routed DEF and netlist
       equal to r16's, b1g's, b2c's and c04's.
   * - W4
     - Found by the derivative's directed runs, not by the review. Two
       paths join with s = 1 and s = 3 on odd words, and both write in the
       rejoin cycle. Their fills wait a cycle for the writes, and the
       combined frame's first beat issues one cycle after the base's, so a
       waiting decoder would see 9 cycles.
     - Serious
     - A joining candidate is also filled in the frame's last beat, when
       its macro is idle and its join word is written. A path writes at
       most once in four cycles, so the last beat or the rejoin cycle is
       free of its write.
     - ``make wide-directed`` checks the issue cycle of every beat against
       the model, and ``make wide-fill-late-join`` must see a copy without
       the last-beat fill fail ``wide_fill`` (beat 194 issued in cycle
       13,785 against 13,784).

Findings on the release 1.4.1 reset tree and mutant plan
--------------------------------------------------------

Release 1.4.1 takes up two targets that the derivative missed in release
1.4: the coupling gate on its final database and its mutant score. The plan
(an upper reset tree planned to a length budget, and a test or proof for
each of the four fill-logic survivors) was read against the released flow
scripts, the run records of w01 to w04 and sign-off's mutant rules.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The detailed-placement stage read the derivative's settings and then
       the common reset settings, so a value of the derivative's for the
       tree's buffers, root buffer or cluster size was set back before the
       tree was built. Changing the common file instead moves 1.1-A0's and
       the compact derivative's trees.
     - Serious
     - The stage reads the common reset settings first and the derivative's
       file after them. The planned tree is a step that runs only where a
       level sets a length target, which only the derivative does.
     - The stage log of w06 (``reset plan: 831 nets, 45 repeaters, 118
       upper drivers set to sg13g2_buf_16, target 320 um``), and ``make
       signoff``'s steps ``a0-unchanged`` and ``compact-unchanged``, which
       found 1.1-A0 and the compact derivative equal to r16 and c04 in the
       record run (r24, c11).
   * - T2
     - The 500 um cap between tree cells passed on two placements of w01's
       netlist, and the same setting on w03's netlist gave w04's flag at
       0.65. The gate prints no figure for a net it does not flag.
     - Serious
     - The plan is accepted only when the gate passes on the final
       database and on at least three placements, one of them from another
       netlist, and every upper net is within its budget by a check of its
       own.
     - Run record w06: w06, w07 (the combiner's region 80 um east) and w08
       (w02's netlist) pass the gate in the route stage and on the final
       database, and ``make reset-budget`` on the placed and final
       databases, longest upper net 296 to 305 um against 400 um.
   * - T3
     - Driver size was taken to be no lever, because on 1.1-A0's 1,595 um
       net buf_16, buf_8 and buf_4 gave 0.71, 0.72 and 0.74. A buffer at a
       region's centre can also lengthen a net.
     - Serious
     - Partly confirmed. On the long nets the driver moves the estimate
       little, but the flagged nets of w04 and of the 300 and 400 um caps
       were driven by buf_4 and buf_2 and were 230 to 487 um long, and with
       every upper driver set to buf_16 both cap placements passed. The
       specification therefore derives a budget of 400 um for nets that
       buf_16 drives, and the plan places repeaters along the route from
       the driver to each group of loads. The check fails on an upper net
       over the budget, an upper net not driven by buf_16, or a gate count
       below the tree's own.
     - ``make reset-budget`` and ``make reset-budget-selftest`` (an upper
       net moved 600 um and a buffer turned into an inverter pair both
       fail), in the derivative's sign-off steps.
   * - T4
     - Plain induction on the RTL against a mutant copy fails: with the
       decoder's credits at 0, a differing carry or an unread macro row
       stays unread for any number of cycles, and the beat differs when the
       credit returns.
     - Minor
     - One macro model per path for both copies, with a read port each,
       and relational invariants proved before the outputs. The
       derivative's own ``lock_phases`` case has a segment in which sat0
       joins while it writes in the frame's last beat.
     - ``make wide-survivor-proofs`` (three proofs PASS under the written
       assumptions) and its self-test (``sat0_join_fill`` and
       ``carry_stale`` do not prove). Sign-off's mutant step catches
       ``sat0_join_fill`` in ``lock_phases``. The first proof attempt found
       a missed fill at a pair load in the rejoin cycle. The tracker no
       longer takes that load for a path that joins, and the proofs no
       longer assume anything about pairing.

Findings on release 1.4
-----------------------

Three findings from reading release 1.4's repository and records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Some merge commit messages name the machine's working folders, and
       one says that a person did the work.
     - Minor
     - From release 1.4.1 on, a merge message says what the merge brings
       and names no folder, machine path or person. The old messages stay,
       because the record and release runs name commits in that history.
     - The commit history from release 1.4.1 on.
   * - F2
     - The longest-wire sweep of w01 (300 to 800 um) chose a setting because
       it passed on one placement.
     - Serious
     - Replaced by the planned tree of T1 to T3. The derivative's settings
       no longer set a longest wire.
     - T2 and T3.

Findings on release 1.2
-----------------------

Two findings from reading release 1.2's repository, its records and its
pictures. No flow was run to find them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The derivative's placed picture was titled with the base level's
       name and drawn from run c03, not from the signed-off layout.
     - Minor
     - The picture takes the level's name, and it is drawn from run c06's
       placed DEF, which is c04's layout.
     - ``doc/layout_compact_placed.png``.
   * - E2
     - The router's extraction puts about 62% of the guarded nets'
       capacitance into coupling, sign-off's 16% (reset) and about 1%
       (``clk_core``), and the documents left it there.
     - Minor
     - Traced: the kit's pattern rules, which sign-off's extraction uses,
       couple only to a neighbour at the smallest spacing, and the guarded
       nets are double-spaced, so sign-off puts their coupling to ground.
       Sign-off's timing reads its own extraction, whose totals are within
       2% of the router's. A glitch estimate on ``reset_tree_net_1`` stays
       at or below 35% of a receiver's switching dip in its driven forms.
       No crosstalk analysis was run, which stays listed.
     - ``make coupling-compare`` (and its self-test) on r19's layout,
       document Constraints.

Findings on release 1.3
-----------------------

Two findings from reading revision B2's records against its layouts. Both
were answered from the record run's DEFs and SPEFs, without a new layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E3
     - Sign-off's frozen check counts 43 nets rerouted by B2 against B1,
       the ECO script 35 touched and 5 moved, and three nets were not
       traced.
     - Minor
     - Traced: they are the output nets of the three mute flops
       (``spare_21_0_q``, ``spare_20_0_q``, ``spare_8_0_q``), which the ECO
       renames to ``u_reg_file.cfg_mute[0]`` to ``[2]`` and reroutes as
       touched nets. A comparison by name counts each under both names. No
       net was moved beyond the five that the log names, each by at most
       1.5 um where a touched net's new wire took its place. B1's 53 are 48
       touched, three renamed and two moved nets that its log does not name.
     - ``make eco-reroutes`` and its self-test, in B2's sign-off steps
       (run b2e on b2c's layout).
   * - E4
     - The reset leaves ``reset_tree_net_512`` and ``reset_tree_net_543``
       were moved by B2's incremental route, and their coupling was not
       looked at again.
     - Minor
     - Compared: coupling rose by at most 0.64 fF, to 79.9% and 69.9% of
       the wire capacitance in the router's extraction and 45.1% and 31.7%
       in sign-off's. The new neighbours are register port nets of
       change 3. With the flops' reset pins, the charge-sharing bound is at
       most 22.7% of the supply. No crosstalk analysis was run, and the
       flops' reset threshold was not measured, which stays listed.
     - ``make coupling-compare`` on b1k's and b2c's SPEFs (run b2e),
       document Constraints.

Findings on a withdrawn 125 MHz grade
-------------------------------------

A second speed grade at 8.0 ns on the same layout was withdrawn for two
functional faults. No work follows, and the specification's Faster grades
section says why a faster grade needs a register-map change or larger
memories.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The ``latency`` run, OFDM latest and bursting through its closing
       marker: one more correlator register moves the weight, the frame
       start and the beat by a cycle each, and the ready-to-beat figure
       becomes 9 against the limit of 8.
     - Serious
     - None: the grade is withdrawn.
     - Specification, Faster grades.
   * - G2
     - ``MAX_SKEW`` counts 13 bits of 16 cycles, so the pairing window is
       1.048 ms at 8.0 ns, and OFDM 7,000 symbols late pairs at 104 MHz but
       never at 125 MHz.
     - Serious
     - None: a faster grade needs a wider ``MAX_SKEW`` or larger buffers.
     - Specification, Faster grades.
