Revision B1 against the A0 sources: the path enable flop takes enable AND lock, sticky overrun flags in STATUS[11:9]
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -79,6 +79,11 @@
 the requests. In ``STATUS`` a hardware set wins over a write of 1 in the
 same ``clk_core`` cycle.
 
+The status register's sticky flags are set by a loss of lock (bits 8:6) and
+by a buffer overrun of an aligned path (bits 11:9). A flag stays set until a
+write of 1 to its own bit. Writing 0 to a bit leaves it as it is, so one
+write can clear any set of flags.
+
 Registers
 ---------
 
@@ -101,8 +106,8 @@
 0x09     ``WEIGHT_OVR1``  RW      0x0000       as above, path 1
 0x0A     ``WEIGHT_OVR2``  RW      0x0000       as above, path 2
 0x0B     ``STATUS``       RO/W1C  0x0000       [2:0] locked, [5:3] aligned, [8:6] lock lost
-                                               (sticky, write 1 to clear), [11:9] reserved
-                                               (read 0)
+                                               (sticky, write 1 to clear), [11:9] buffer
+                                               overrun (sticky, write 1 to clear)
 0x0C     ``WEIGHT0``      RO      0x0000       [5:0] weight in use, [13:8] last measured, path 0
 0x0D     ``WEIGHT1``      RO      0x0000       as above, path 1
 0x0E     ``WEIGHT2``      RO      0x0000       as above, path 2
@@ -116,7 +121,11 @@
 
 A configuration register takes effect as follows. ``CTRL`` zeroes a
 disabled path from the next beat that enters the multiply stage, and the
-path leaves the aligned set at once. ``FRAME_LEN``,
+path leaves the aligned set at once. A path that loses lock is zeroed in the
+same way, from the first beat that enters the multiply stage one cycle after
+the loss of lock is registered (the beat issued two cycles before the lock
+level falls, see the specification's pipeline), while beats already further
+on are sent unchanged. ``FRAME_LEN``,
 ``LOCK_CFG`` and ``STALL_LIMIT`` act on the next decision that reads them.
 ``CORR_THRESH`` acts on the next correlator output. ``OUT_SHIFT`` acts on
 the next beat that is rounded. Weight overrides are loaded at the next
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -286,7 +286,9 @@
 frame start, and contributes zeros from the next issued beat. Otherwise a
 stopped input would hold the output for good. A path that loses lock through
 missed markers keeps delivering symbols and is dropped at the next combined
-frame start (step 1).
+frame start (step 1). Its weight is zeroed long before that by the
+combiner's enable flop (see Combiner), so the beats in between carry no
+noise from it.
 
 When the aligned set becomes empty the stream stops, pending pairings are
 discarded, and the next start begins a new combined frame.
@@ -321,8 +323,8 @@
 cycle, and the eight spare words keep the words of the next beats intact, so
 the cycle of delay does no harm. The path can join again at a later frame,
 once its backlog has fallen below the overrun threshold (step 2).
-The registered pulse is also the tap for the later revision's sticky
-overrun flag.
+The registered pulse also sets the path's sticky overrun flag in the status
+register.
 
 **Underrun.** Reads wait for data, so a read never passes its own write
 pointer. A path whose input stops holds the output until its stall limit
@@ -341,9 +343,16 @@
     out   = min(15, max(-16, r))                        (5-bit signed)
 
 Every weight bit is ANDed with a per-path enable flop beside the weight
-registers, which follows the path's enable bit in the control register each
-cycle. Disabling a path therefore zeroes it from the next beat that enters
-the multiply stage. ``OUT_SHIFT`` takes 0 to 10; a write of a larger value
+registers. Each cycle the flop takes the path's enable bit in the control
+register ANDed with the path's lock level from ``marker_lock``. Disabling a
+path therefore zeroes it from the next beat that enters the multiply stage.
+A path that loses lock is zeroed from the first beat that enters the
+multiply stage one cycle after the loss is registered: with the loss
+registered at edge e, a beat issued in cycle i is zeroed when i + 3 >= e + 1,
+that is from the beat issued in cycle e - 2 on. Beats already past the
+multiply stage or in the output queue are sent unchanged. The lock level
+has a whole cycle to reach the flop, because ``marker_lock`` can lie far
+from the combiner. ``OUT_SHIFT`` takes 0 to 10; a write of a larger value
 stores 10. The worst sum is 3 x 7 x 63 = 1323, plus the rounding half of 512
 at ``OUT_SHIFT`` = 10, which fits 12 bits.
 
diff -ruN a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -32,7 +32,7 @@
 directly).
 
 The generator takes ``--marker-match N`` (24 to 40). Its default is 40, the
-value of the RTL. The twelve runs take about 532,000 ``clk_core`` cycles
+value of the RTL. The twelve runs take about 539,000 ``clk_core`` cycles
 together and the largest case is about 640 kB.
 
 What the model covers
@@ -94,7 +94,8 @@
 places every access within a 72-cycle span and leaves the handshake itself
 to the testbench's own checks (for example, ``reg_ack`` never rising during
 a core reset). It also does not cover SRAM contents that were never written,
-scan, or the B1 revision's immediate zeroing on a loss of lock. It assumes
+or scan. Lock levels are exact to the cycle, so the model zeroes a path that
+loses lock from the exact beat whose enable flop samples the loss. It assumes
 ``ready`` rises 3 cycles after ``rst_core_n`` is released, and so gives no
 latency samples after a core reset. Cycle-exact issue times are predicted
 but only checked through the latency samples.
@@ -102,7 +103,8 @@
 Case files
 ----------
 
-Each run ``NAME`` has a folder ``tests/cases/NAME/`` of ``$readmemh`` files.
+Each run ``NAME`` has a folder ``tests/cases/NAME/`` of ``$readmemh`` files
+(the plusarg ``+cases=DIR/`` takes them from ``DIR/NAME/`` instead).
 Lines are hexadecimal words, the first line of each file is a ``//``
 comment, and a word of all ones ends a list.
 
@@ -116,6 +118,7 @@
 ``ofdm.hex``
 ``expect.hex``  80     Expected beats in order: [79:48] earliest issue cycle
                        (all ones where the beat is not a latency sample),
+                       [42] first beat zeroed after a loss of lock,
                        [41] the count is 8 cycles rather than 7,
                        [40] frame start, [39:0] data
 ``events.hex``  64     Timed actions in cycle order: [63:56] kind, [55:24]
@@ -218,9 +221,14 @@
                    phase with a noise-free marker whose peak metric equals
                    ``CORR_THRESH`` (all paths lock) and is one below it (none
                    locks), so a metric that is off by any amount changes the
-                   lock.
+                   lock. A last segment has sat0 and sat1 lose lock mid-frame,
+                   timed so that a beat issues in the first cycle whose enable
+                   flop sees sat0's loss and another in the last cycle before
+                   sat1's (R12).
 ``overrun``        A decoder stall long enough to overrun, the path's drop and
                    later join, and a path whose input stops (underrun held off).
+                   The overrun flag is read set, held, kept by writes of 0 and
+                   of the other flags' bits, and cleared by a write of 1.
 ``registers``      Every register: reset values, read and write, write 1 to
                    clear, and all 256 addresses read during traffic, when
                    the status registers are nonzero.
@@ -393,6 +401,8 @@
   ``reg_req`` falls, and rises within 64 ``clk_reg`` cycles of a request
   outside a core reset.
 * A core reset loses at most twelve beats, the number of output credits.
+* Every beat marked as the first one zeroed after a loss of lock is
+  received and compared, unless a core reset took it.
 * The decoder never waits on an empty output while a latency sample has been
   able to issue for 9 cycles or more.
 
diff -ruN a/model/divcomb_model.py b/model/divcomb_model.py
--- a/model/divcomb_model.py
+++ b/model/divcomb_model.py
@@ -19,6 +19,8 @@
 CREDITS = 12
 HUNT, VERIFY, LOCK = "HUNT", "VERIFY", "LOCK"
 WEIGHT_LATENCY = 7
+# the enable flop of a beat issued in cycle i samples the lock level of cycle i + LOCK_SAMPLE
+LOCK_SAMPLE = 2
 ISSUE_TO_OUTPUT = 7
 
 # event kinds
@@ -369,6 +371,7 @@
     data: int
     sample: bool
     leave: int = 0
+    unlocked: frozenset = frozenset()
 
 
 @dataclass
@@ -621,7 +624,7 @@
         earliest = max(earliest, state["last_issue"] + 1)
         for p in aligned:
             check_read(paths[p], read[p], cycle, p)
-        data = beat_data(paths, aligned, read, weights, phases, registers, cycle)
+        data, unlocked = beat_data(paths, aligned, read, weights, phases, registers, cycle)
         # Earlier beats may still be in flight, but must leave the output register in time. The
         # previous issue bounds this one, so it must have been checked too or lie well before.
         registered = frame_start and state["decided"] == earliest and cycle == earliest + 1
@@ -630,7 +633,7 @@
                   and state["leave_edge"] <= earliest + ISSUE_TO_OUTPUT
                   and not any(earliest in paths[p].write_cycles for p in aligned)
                   and all(decoder_ready(c) for c in range(earliest - 16, earliest + 17)))
-        beat = Beat(cycle, earliest, frame_start, data, sample)
+        beat = Beat(cycle, earliest, frame_start, data, sample, unlocked=unlocked)
         taken = first_ready(max(cycle + ISSUE_TO_OUTPUT, state["leave_edge"]))
         beat.leave = taken + 1
         state["leave_edge"] = taken + 1
@@ -779,10 +782,16 @@
         raise ModelError(f"path {p} reads an overwritten word at cycle {cycle}")
 
 
+def locked_at(front, cycle):
+    return last_before(sorted((when, level) for when, level, _ in front.lock_changes), cycle, False)
+
+
 def beat_data(paths, aligned, read, weights, phases, registers, cycle):
+    """The beat's data, and the aligned paths whose enable flop holds them at zero for lost lock."""
     # enable flops feed the multiply stage (edge i+4), the shift feeds rounding (edge i+6)
     enables = registers.possible(CTRL, cycle + 2, cycle + 3)
     shifts = registers.possible(OUT_SHIFT, cycle + 5, cycle + 5)
+    unlocked = frozenset(p for p in aligned if not locked_at(paths[p].front, cycle + LOCK_SAMPLE))
     results = set()
     for bits in enables:
         for shift in shifts:
@@ -794,12 +803,12 @@
             combined = []
             for lane in range(4):
                 symbols = [lanes[p][lane] if p in aligned else None for p in range(3)]
-                lane_weights = [weights[p] if bits >> p & 1 else 0 for p in range(3)]
+                lane_weights = [weights[p] if bits >> p & 1 and p not in unlocked else 0 for p in range(3)]
                 combined.append(combine_symbol(symbols, lane_weights, phases, shift))
             results.add(pack_beat(combined))
     if len(results) != 1:
         raise ModelError(f"beat issued at cycle {cycle} depends on a register write in flight")
-    return results.pop()
+    return results.pop(), unlocked
 
 
 # cases, segments and register accesses
@@ -912,9 +921,13 @@
         segment.logs = [log]
         if number > 0:
             expect.append(("mark", core_resets[number - 1][0]))
+        unlocked = frozenset()
         for beat in log.beats:
+            first_zeroed = bool(beat.unlocked - unlocked)
+            unlocked = beat.unlocked
             count = beat.issue - beat.earliest + ISSUE_TO_OUTPUT
-            expect.append(("beat", beat.earliest if beat.sample else None, beat.frame_start, beat.data, count))
+            expect.append(("beat", beat.earliest if beat.sample else None, beat.frame_start, beat.data, count,
+                           first_zeroed))
         if number == len(segments) - 1:
             if log.beats and log.beats[-1].leave > run_end - MARGIN:
                 raise ModelError(f"last beat leaves at {log.beats[-1].leave}, too close to the end at {run_end}")
@@ -987,10 +1000,13 @@
         value = 0
         for p, path in enumerate(segment.paths):
             level = last_before([(when, level) for when, level, _ in path.front.lock_changes], cycle, False)
-            sticky = lost_sticky(registers, path.front, p, cycle)
-            if sticky < 0:
+            losses = [when for when, level, _ in path.front.lock_changes if not level]
+            lost = sticky(registers, losses, 6 + p, cycle)
+            # the registered overrun pulse follows the write by a cycle and sets the flag at the next edge
+            overrun = sticky(registers, [when + 2 for when, q in log.overruns if q == p], 9 + p, cycle)
+            if lost < 0 or overrun < 0:
                 return -1
-            value |= level << p | (p in aligned) << (3 + p) | sticky << (6 + p)
+            value |= level << p | (p in aligned) << (3 + p) | lost << (6 + p) | overrun << (9 + p)
         return value
     if address in WEIGHT:
         p = WEIGHT.index(address)
@@ -1012,18 +1028,19 @@
     return 0
 
 
-def lost_sticky(registers, front, p, cycle):
-    losses = [when for when, level, _ in front.lock_changes if not level and when <= cycle]
-    clears = [(start, end) for start, end, data in registers.status_clears if data >> (6 + p) & 1]
+def sticky(registers, sets, bit, cycle):
+    """A status flag set in the given cycles and cleared by a write of 1 to its bit; -1 where a write may meet a set."""
+    done = [when for when in sorted(sets) if when <= cycle]
+    clears = [(start, end) for start, end, data in registers.status_clears if data >> bit & 1]
     value = 0
-    for when in losses:
+    for when in done:
         for start, end in clears:
             if start - MARGIN <= when <= end + MARGIN:
                 return -1
     for start, end in clears:
-        if start <= cycle < end and losses and losses[-1] < start:
+        if start <= cycle < end and done and done[-1] < start:
             return -1
-    if losses:
-        cleared_after = [end for start, end in clears if losses[-1] < start and end <= cycle]
+    if done:
+        cleared_after = [end for start, end in clears if done[-1] < start and end <= cycle]
         value = 0 if cleared_after else 1
     return value
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -618,9 +618,65 @@
             traffic(run, start, 9 if above == 0 else 5, phases=[(p + rotation) % 4 for p in range(3)],
                     amplitude=5, noise=0.0)
             cycle = last_target(run) + 8
+
+    # Zeroing on a loss of lock, in a segment of its own
+    run.core_reset(cycle, 8)
+    zeroing_segment(run, post_reset_config(run, cycle + 8, lock_cfg=0x12))
     return run
 
 
+def lock_losses(run, start, shifts):
+    """Traffic in which sat0 misses the marker of frame 4 and sat1 that of frame 8, both mid combined frame
+    because the terrestrial path is the reference. shifts delays sat0 and sat1 by whole cycles."""
+    delays = (shifts[0] / 4, 12 + shifts[1] / 4, 30)
+    return traffic(run, start, 12, delays=delays, phases=(2, 0, 1), blank={0: (4,), 1: (8,)})
+
+
+def zeroing_segment(run, start):
+    """Two losses of lock with a beat issued exactly at the edge of the zeroing: the first beat that
+    zeroes sat0 issues in the first cycle that can see its loss, and the last beat that keeps sat1 in
+    the cycle before. A zeroing one cycle early or late then changes a beat."""
+    base = (list(run.events), [list(targets) for targets in run.targets])
+
+    def attempt(shifts):
+        run.events, run.targets = list(base[0]), [list(targets) for targets in base[1]]
+        lock_losses(run, start, shifts)
+        probe = Run(run.name, 0, run.marker_match, run.frame_len)
+        probe.registers, probe.targets, probe.events = run.registers, run.targets, list(run.events)
+        probe.end(last_target(run) + 3000)
+        result = model.run(probe.case(), skip_unsure_reads=True)
+        segment = result.segments[-1]
+        found = []
+        for p, lag in ((0, model.LOCK_SAMPLE), (1, model.LOCK_SAMPLE + 1)):
+            losses = [when for when, level, _ in segment.paths[p].front.lock_changes if not level]
+            issues = {beat.issue for beat in segment.logs[0].beats}
+            found.append(bool(losses) and losses[0] - lag in issues)
+        return found, [item[3] for item in result.expect if item[0] == "beat"]
+
+    shifts = [0, 0]
+    for p in (0, 1):
+        for shift in range(16):
+            shifts[p] = shift
+            if attempt(shifts)[0][p]:
+                break
+        else:
+            raise model.ModelError(f"no beat meets the loss of lock of path {p}")
+    found, beats = attempt(shifts)
+    if not all(found):
+        raise model.ModelError("the zeroing beats moved with the second shift")
+
+    # the case must tell the lock sample cycle from its neighbours
+    sample = model.LOCK_SAMPLE
+    for lag in (sample - 1, sample + 1):
+        model.LOCK_SAMPLE = lag
+        try:
+            if attempt(shifts)[1] == beats:
+                raise model.ModelError(f"zeroing from lock sample cycle i+{lag} gives the same beats")
+        finally:
+            model.LOCK_SAMPLE = sample
+    attempt(shifts)
+
+
 def run_overrun(args):
     run = Run("overrun", 111, args.marker_match, 256)
     run.registers = run.configure(frame_len=256, max_skew=25, lock_cfg=0x22, stall_limit=0x20)
@@ -639,6 +695,16 @@
     overrun = min(cycle for cycle, p in result.segments[0].logs[0].overruns)
     run.decoder_stall(stall_start, overrun + 40 - stall_start)
     run.read(overrun + 2000, model.STATUS)
+
+    # sticky overrun flag: held, kept by a write of 0, cleared by a write of 1 to its own bit only
+    path = min((cycle, p) for cycle, p in result.segments[0].logs[0].overruns)[1]
+    run.read(overrun + 2400, model.STATUS)
+    run.write(overrun + 2600, model.STATUS, 0x0000)
+    run.read(overrun + 2800, model.STATUS)
+    run.write(overrun + 3000, model.STATUS, 0x0E00 & ~(0x0200 << path))
+    run.read(overrun + 3200, model.STATUS)
+    run.write(overrun + 3400, model.STATUS, 0x0200 << path)
+    run.read(overrun + 3600, model.STATUS)
     return run
 
 
@@ -909,9 +975,11 @@
     # the combined frame start.
     run.stream(2, tx, 0, count, ofdm, 5, 0.6, 1, blank=(3,))
     run.decoder_stall(ofdm.cycle(3 * 8192 + 63) - 200, 400)
+    # B1 zeroes OFDM from the beat after its loss of lock, inside the backlog of the stall
     review = Review(tx, (6, 5, 20), 4,
-                    inside={0: [span(run, 0, 8)], 1: [span(run, 1, 8)], 2: [span(run, 1, 3), span(run, 5, 8)]},
-                    outside={1: [span(run, 0, 1)], 2: [span(run, 0, 1), span(run, 3, 5)]},
+                    inside={0: [span(run, 0, 8)], 1: [span(run, 1, 8)],
+                            2: [(span(run, 1, 3)[0], 3 * 8192 - 256), span(run, 5, 8)]},
+                    outside={1: [span(run, 0, 1)], 2: [span(run, 0, 1), span(run, 3, 5)]}, leave=(2,),
                     sign_skip=[(3 * 8192, 3 * 8192 + 64)], reach=count - 8)
     return run, review
 
@@ -1076,9 +1144,11 @@
     run.stream(0, tx, 0, count, Timing(4, start), 5, 0.6, 3, blank=(5, 6))
     run.stream(1, tx, 0, count, Timing(4, start + 40 * 4), 5, 0.6, 0)
     run.stream(2, tx, 0, count, Timing(4, start + 60 * 4, burst=16), 5, 0.6, 2)
+    # B1 zeroes sat0 from the beat after its loss of lock, which lies inside its lead
     review = Review(tx, (63, 6, 5), 5,
-                    inside={0: [span(run, 0, 5), span(run, 7, 12)], 1: [span(run, 1, 12)], 2: [span(run, 1, 12)]},
-                    outside={0: [span(run, 5, 7)], 1: [span(run, 0, 1)], 2: [span(run, 0, 1)]},
+                    inside={0: [(span(run, 0, 5)[0], 5 * 512 - 128), span(run, 7, 12)], 1: [span(run, 1, 12)],
+                            2: [span(run, 1, 12)]},
+                    outside={0: [span(run, 5, 7)], 1: [span(run, 0, 1)], 2: [span(run, 0, 1)]}, leave=(0,),
                     sign_skip=[(5 * 512, 5 * 512 + 64)], reach=count - 8)
     return run, review
 
@@ -1480,12 +1550,12 @@
         if item[0] == "mark":
             lines.append(0xF << 44 | (item[1] & 0xFFFFFFFF) << 48)
         else:
-            _, earliest, frame_start, data, count = item
+            _, earliest, frame_start, data, count, first_zeroed = item
             added = 0 if earliest is None else count - model.ISSUE_TO_OUTPUT
             if added not in (0, 1):
                 raise model.ModelError(f"latency sample at cycle {earliest} counts {count} cycles")
             earliest = 0xFFFFFFFF if earliest is None else earliest
-            lines.append(earliest << 48 | added << 41 | int(frame_start) << 40 | data)
+            lines.append(earliest << 48 | int(first_zeroed) << 42 | added << 41 | int(frame_start) << 40 | data)
     emit("expect.hex", 80, lines)
     emit("events.hex", 64, [kind << 56 | cycle << 24 | arg for kind, cycle, arg in result.events])
 
diff -ruN a/rtl/combiner.sv b/rtl/combiner.sv
--- a/rtl/combiner.sv
+++ b/rtl/combiner.sv
@@ -1,12 +1,14 @@
 // Combiner. We load the weights and phases with the frame-start beat and
-// AND every weight bit with its path's enable flop, then four lanes weight,
-// sum, round and saturate the beat. Valid and frame start follow the lanes'
-// three stages to the output queue.
+// AND every weight bit with its path's enable flop, which follows the enable
+// bit and the lock level, then four lanes weight, sum, round and saturate the
+// beat. Valid and frame start follow the lanes' three stages to the output
+// queue.
 module combiner (
   input  logic             clk,
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic [2:0]       cfg_enable,
+  input  logic [2:0]       locked,
   input  logic [3:0]       cfg_out_shift,
   input  logic             beat_valid,
   input  logic             beat_frame_start,
@@ -43,8 +45,9 @@
     end
   end
 
-  // Path enable flops. Each is its own flop beside the weights, so that a
-  // later revision can rewire its D input alone.
+  // Path enable flops. A path that loses lock is zeroed from the beat that
+  // enters the multiply stage one cycle after the loss, because the lock
+  // level comes from far away and gets a whole cycle here.
   logic [2:0]      en_q;
   logic [2:0][5:0] weight_enabled;
 
@@ -53,7 +56,7 @@
       if (!rst_n) begin
         en_q[p] <= 1'b0;
       end else begin
-        en_q[p] <= cfg_enable[p];
+        en_q[p] <= cfg_enable[p] & locked[p];
       end
     end
 
diff -ruN a/rtl/divcomb.sv b/rtl/divcomb.sv
--- a/rtl/divcomb.sv
+++ b/rtl/divcomb.sv
@@ -116,6 +116,7 @@
     .st_locked       (locked),
     .st_aligned      (aligned),
     .st_lock_lost    (lock_lost),
+    .st_overrun      (overrun),
     .st_weight_used  (weight_used),
     .st_weight_meas  (meas_weight),
     .st_delay        (delay),
@@ -472,14 +473,15 @@
     .beat_sym    (beat_sym[2])
   );
 
-  // Delay tracker. Its overrun pulses drop the path inside the tracker and
-  // stay unconnected here until the status register takes them.
+  // Delay tracker. Its overrun pulses also set the status register's sticky
+  // overrun flags.
   logic             beat_valid;
   logic             beat_frame_start;
   logic             wt_load;
   logic [2:0][5:0]  ld_weight;
   logic [2:0][1:0]  ld_phase;
   logic             credit_return;
+  logic [2:0]       overrun;
 
   delay_tracker u_delay_tracker (
     .clk              (clk_core),
@@ -510,7 +512,7 @@
     .wt_load          (wt_load),
     .ld_weight        (ld_weight),
     .ld_phase         (ld_phase),
-    .overrun          (),
+    .overrun          (overrun),
     .st_aligned       (aligned),
     .st_delay         (delay)
   );
@@ -525,6 +527,7 @@
     .rst_n            (rst_n),
     .scan_en          (scan_en),
     .cfg_enable       (cfg_enable),
+    .locked           (locked),
     .cfg_out_shift    (cfg_out_shift),
     .beat_valid       (beat_valid),
     .beat_frame_start (beat_frame_start),
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -26,6 +26,7 @@
   input  logic [2:0]  st_locked,
   input  logic [2:0]  st_aligned,
   input  logic [2:0]  st_lock_lost,
+  input  logic [2:0]  st_overrun,
   input  logic [17:0] st_weight_used,
   input  logic [17:0] st_weight_meas,
   input  logic [38:0] st_delay,
@@ -166,6 +167,21 @@
     end
   end
 
+  // Sticky overrun flags, set by the registered overrun pulse like the
+  // lock-lost flags
+  logic [2:0] overrun_flags;
+  logic [2:0] overrun_clear;
+
+  assign overrun_clear = (write && req_addr == ADDR_STATUS) ? req_wdata[11:9] : 3'b000;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun_flags <= 3'b000;
+    end else begin
+      overrun_flags <= st_overrun | (overrun_flags & ~overrun_clear);
+    end
+  end
+
   // Read multiplexer
   logic [15:0] read_value;
 
@@ -182,7 +198,7 @@
       ADDR_WEIGHT_OVR0: read_value = {9'd0, cfg_ovr_en[0], cfg_ovr_weight[5:0]};
       ADDR_WEIGHT_OVR1: read_value = {9'd0, cfg_ovr_en[1], cfg_ovr_weight[11:6]};
       ADDR_WEIGHT_OVR2: read_value = {9'd0, cfg_ovr_en[2], cfg_ovr_weight[17:12]};
-      ADDR_STATUS:      read_value = {7'd0, lock_lost_flags, st_aligned, st_locked};
+      ADDR_STATUS:      read_value = {4'd0, overrun_flags, lock_lost_flags, st_aligned, st_locked};
       ADDR_WEIGHT0:     read_value = {2'd0, st_weight_meas[5:0], 2'd0, st_weight_used[5:0]};
       ADDR_WEIGHT1:     read_value = {2'd0, st_weight_meas[11:6], 2'd0, st_weight_used[11:6]};
       ADDR_WEIGHT2:     read_value = {2'd0, st_weight_meas[17:12], 2'd0, st_weight_used[17:12]};
diff -ruN a/tb/divcomb_tb.sv b/tb/divcomb_tb.sv
--- a/tb/divcomb_tb.sv
+++ b/tb/divcomb_tb.sv
@@ -147,6 +147,8 @@
   int beat_total = 0;
   int core_reset_events = 0;
   int end_cycle = -1;
+  int zeroed_total = 0;
+  int zeroed_checked = 0;
 
   // Verdict
   int    error_count = 0;
@@ -256,6 +258,12 @@
              beats_received, beat_total, beats_lost, accesses_done, accesses_given_up);
     $display("accesses started in the first clk_reg cycle after a reset %0d, core resets of the case ended with a symbol presented %0d of %0d",
              accesses_after_reset, symbols_after_reset, core_resets_seen);
+    if (zeroed_total > 0) begin
+      $display("first beats zeroed after a loss of lock %0d of %0d received", zeroed_checked, zeroed_total);
+      if (zeroed_checked + beats_lost < zeroed_total) begin
+        fail("a beat that starts the zeroing after a loss of lock was not received");
+      end
+    end
     if (latency_samples > 0) begin
       $display("latency samples %0d, smallest %0d, largest %0d cycles", latency_samples, latency_min,
                latency_max);
@@ -411,6 +419,7 @@
         mark_count++;
       end else begin
         beat_total++;
+        zeroed_total += int'(expect_list[k][42]);
       end
     end
     for (int k = 0; k < event_count; k++) begin
@@ -442,7 +451,10 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
-    case_folder = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases/";
+    end
+    case_folder = {case_folder, test_name, "/"};
     case (test_name)
       "workload": measure_throughput = 1'b1;
       "latency": latency_required = 1'b1;
@@ -741,6 +753,7 @@
         steady_last_beat = beats_received;
       end
     end
+    zeroed_checked += int'(expected[42]);
     beat_ptr++;
     beats_received++;
   endfunction
