Derivative with three 1024x64 SRAMs after B1's and B2's patches: one macro per path with half-row writes, one row read per beat, a carry of three symbols per path and its fill read, and a lock_phases segment in which sat0 joins another path's stream
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -5,7 +5,7 @@
     "rtl/clock_gate.sv",
     "rtl/sync_2ff.sv",
     "rtl/reset_sync.sv",
-    "rtl/sram_1024x32.sv",
+    "rtl/sram_1024x64.sv",
     "rtl/in_port.sv",
     "rtl/marker_corr.sv",
     "rtl/marker_lock.sv",
@@ -51,7 +51,7 @@
   },
   "spec": "doc/specification.rst",
   "model": "model/divcomb_model.py",
-  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist"],
+  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
   "platform": "ihp-sg13g2",
   "flow": {"config": null, "sdc": ["constraints/flow.sdc"]},
   "goal": null,
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -624,9 +624,125 @@
     # Zeroing on a loss of lock, in a segment of its own
     run.core_reset(cycle, 8)
     zeroing_segment(run, post_reset_config(run, cycle + 8, lock_cfg=0x12))
+
+    # sat0 joining a stream, in the last segment
+    sat0_join_segment(run, last_target(run) + 8)
     return run
 
 
+# Join of sat0 with its carry filled in the rejoin cycle
+#
+# A path that joins on an odd word at a non-zero offset takes its first word
+# from the carry, which is filled in the frame's last beat, or in the rejoin
+# cycle when the path writes in that beat. In every other run sat0 anchors
+# the stream and never joins. Here sat1 starts alone, sat0 leads it by 24
+# symbols and joins on word 41 with s = 1, and sat0 is moved by whole cycles
+# until its last write before the rejoin falls in the frame's last beat. A
+# decoder stall holds sat1's reads ten beats short of its second marker while
+# the stamps pair, as in the derivative's directed joins.
+
+JOIN_FRAME = 512
+JOIN_STAMP = 8 * 20 + 5
+JOIN_LEAD = 24
+JOIN_HELD = 10
+JOIN_WEIGHTS = (5, 12, 9)
+
+
+def sat0_join_segment(run, cycle):
+    run.core_reset(cycle, 8)
+    values = [(model.FRAME_LEN, JOIN_FRAME), (model.MAX_SKEW, 20), (model.LOCK_CFG, 0x11),
+              (model.STALL_LIMIT, 0x40), (model.OUT_SHIFT, 4)]
+    values += [(model.WEIGHT_OVR[p], 0x40 | weight) for p, weight in enumerate(JOIN_WEIGHTS)]
+    for k, (address, data) in enumerate(values):
+        run.write(cycle + 16 + 64 * k, address, data)
+    start = cycle + 16 + 64 * len(values) + 200
+    segment = sum(1 for kind, *_ in run.events if kind == model.EV_CORE_RESET)
+
+    period = 2
+    pad = 1
+    sat1 = Timing(period, start + JOIN_LEAD * period + 4 * pad)
+    sat1_frame_1 = pad + JOIN_FRAME + 64
+    target = sat1_frame_1 - 4 * JOIN_HELD
+    saved = (list(run.events), [list(targets) for targets in run.targets],
+             [dict(received) for received in run.received], [list(rotations) for rotations in run.rotations])
+    seed = run.rng.randrange(1 << 30)
+
+    def build(stall_start, shift):
+        run.events, run.targets = list(saved[0]), [list(targets) for targets in saved[1]]
+        run.received, run.rotations = [dict(received) for received in saved[2]], [list(rotations) for rotations in saved[3]]
+        run.rng = random.Random(seed)
+        tx = Transmitter(run.rng, JOIN_FRAME, JOIN_FRAME * 4 + 256)
+        count = len(tx.symbols)
+        run.stream(1, tx, 0, count, sat1, 5, 0.6, run.rng.randrange(4), pad=pad)
+        sat0 = Timing(period, start + 4 * pad + shift)
+        run.stream(0, tx, JOIN_FRAME + 64 - JOIN_STAMP, count, sat0, 5, 0.6, run.rng.randrange(4))
+        run.decoder_stall(stall_start, sat1.cycle(JOIN_FRAME + 63) + 80 - stall_start)
+        return replay(run)
+
+    def held_read(result):
+        stamps = result.segments[segment].paths[1].front.locked_stamps
+        stamped = next(when for when, stamp in stamps if stamp == sat1_frame_1)
+        return model.last_before(result.segments[segment].logs[0].read_changes[1], stamped + 2, None)
+
+    # The reads stop once the credits run out, about twelve beats after the stall starts
+    stall_start = sat1.cycle(target - pad) - 12 * 4 * period
+    for _ in range(24):
+        result = build(stall_start, 0)
+        read = held_read(result)
+        if read == target:
+            break
+        stall_start += max(1, abs(target - read) // 4 * 4 * period) * (1 if read < target else -1)
+    else:
+        raise model.ModelError("no decoder stall holds sat1's reads ten beats short of its second marker")
+
+    log = result.segments[segment].logs[0]
+    rejoin = next(when for when, p, _ in log.joins if p == 0)
+    shift = rejoin - 1 - max(when for when in result.segments[segment].paths[0].write_cycles if when < rejoin)
+    result = build(stall_start, shift)
+    if held_read(result) != target:
+        raise model.ModelError("moving sat0 moved sat1's reads")
+    check_sat0_join(result.segments[segment])
+
+
+def check_sat0_join(segment):
+    """sat0 joins once, on word 41 with s = 1, and writes in the frame's last beat with its join word in
+    the macro, but not in the rejoin cycle. Its first beat must change with a carry of zeros or with the
+    words of the pair load, which is what a carry left unfilled holds."""
+    log = segment.logs[0]
+    joins = [(when, read) for when, p, read in log.joins if p == 0]
+    if len(joins) != 1 or joins[0][1] != JOIN_STAMP or [p for _, p, _ in log.starts] != [1]:
+        raise model.ModelError(f"sat0 joins {joins} after starts {log.starts}, not once at {JOIN_STAMP} beside sat1")
+    rejoin, read = joins[0]
+    word = read // 4
+    writes = segment.paths[0].write_cycles
+    last_beat = rejoin - 1
+    if not any(beat.issue == last_beat for beat in log.beats):
+        raise model.ModelError(f"no beat issues in cycle {last_beat}, before the rejoin")
+    if last_beat not in writes or rejoin in writes or segment.paths[0].words_written(last_beat) <= word:
+        raise model.ModelError(f"sat0 writes in {sorted(set(writes) & {last_beat, rejoin})} of the last beat "
+                               f"{last_beat} and the rejoin, or word {word} is not yet written")
+
+    stamped = max(when for when, _ in segment.paths[0].front.locked_stamps if when <= rejoin)
+    anchor = min((abs(when - stamped), when) for when, _ in segment.paths[1].front.locked_stamps)[1]
+    pair_load = max(stamped, anchor) + 2
+    if sum(1 for beat in log.beats if pair_load <= beat.issue < rejoin) != JOIN_HELD:
+        raise model.ModelError(f"sat0's pair load in cycle {pair_load} is not {JOIN_HELD} beats ahead of its join")
+
+    beat = next(beat for beat in log.beats if beat.issue > rejoin)
+    _, weights, phases, aligned = next(load for load in log.loads if load[0] == beat.issue)
+    reads = [model.last_before(log.read_changes[p], beat.issue, 0) for p in range(3)]
+    loaded = word - JOIN_HELD
+    for source in (None, loaded, loaded | 1):
+        paths = list(segment.paths)
+        paths[0] = types.SimpleNamespace(**vars(paths[0]))
+        paths[0].words = list(paths[0].words)
+        paths[0].words[word] = paths[0].words[word] & 0xFF if source is None else paths[0].words[source]
+        if model.beat_data(paths, aligned, reads, weights, phases, segment.registers, beat.issue)[0] == beat.data:
+            raise model.ModelError(f"sat0's first beat is the same with carry {source}")
+    print(f"lock_phases: sat0 joins in cycle {rejoin} on word {word} (odd), s = {read % 4}, and writes in the "
+          f"frame's last beat, so its fill goes into the rejoin cycle")
+
+
 def lock_losses(run, start, shifts):
     """Traffic in which sat0 misses the marker of frame 4 and sat1 that of frame 8, both mid combined frame
     because the terrestrial path is the reference. shifts delays sat0 and sat1 by whole cycles."""
diff -ruN a/rtl/buf_ctrl.sv b/rtl/buf_ctrl.sv
--- a/rtl/buf_ctrl.sv
+++ b/rtl/buf_ctrl.sv
@@ -1,8 +1,10 @@
 // Buffer controller of one path. We pack four symbols into a word and
 // register its write one cycle ahead, so the tracker sees wr_now before the
-// SRAM samples the word, and wr_count advances at that edge. Reads come from
-// the tracker's registered rows and its one-cycle issue. Both banks are
-// captured beside their pins, and the next cycle picks the beat's symbols.
+// SRAM samples the word, and wr_count advances at that edge. Words are
+// written as half rows, and each beat reads the one row that the tracker
+// gives. A beat that starts inside an upper half, at a non-zero offset,
+// takes that half from the carry, which keeps the upper half of the row
+// read before it.
 module buf_ctrl (
   input  logic        clk,
   input  logic        rst_n,
@@ -12,8 +14,8 @@
   input  logic [3:0]  sym_q,
   input  logic [1:0]  sym_offset,
   input  logic        rd_issue,
-  input  logic [9:0]  rd_row_even,
-  input  logic [9:0]  rd_row_odd,
+  input  logic        rd_fill,
+  input  logic [9:0]  rd_row,
   input  logic [2:0]  rd_shift,
   output logic        wr_now,
   output logic [14:0] wr_count,
@@ -72,44 +74,33 @@
     end
   end
 
-  // SRAM ports, the write wins the address
-  logic        write_even;
-  logic        write_odd;
-  logic        enable_even;
-  logic        enable_odd;
-  logic [9:0]  addr_even;
-  logic [9:0]  addr_odd;
-  logic [31:0] rdata_even;
-  logic [31:0] rdata_odd;
-
-  assign write_even  = wr_now & ~wr_count[0];
-  assign write_odd   = wr_now & wr_count[0];
-  assign enable_even = write_even | rd_issue;
-  assign enable_odd  = write_odd | rd_issue;
-  assign addr_even   = write_even ? wr_count[10:1] : rd_row_even;
-  assign addr_odd    = write_odd ? wr_count[10:1] : rd_row_odd;
+  // SRAM port, the write wins the address. Row r holds word 2r in its
+  // lower half and word 2r+1 in its upper half.
+  logic        enable;
+  logic [9:0]  addr;
+  logic [63:0] mask;
+  logic [63:0] rdata;
+
+  assign enable = wr_now | rd_issue | rd_fill;
+  assign addr   = wr_now ? wr_count[10:1] : rd_row;
+  assign mask   = wr_count[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
 
-  sram_1024x32 u_sram_even (
+  sram_1024x64 u_sram (
     .clk    (clk),
-    .enable (enable_even),
-    .write  (write_even),
-    .addr   (addr_even),
-    .wdata  (wr_word),
-    .rdata  (rdata_even)
+    .enable (enable),
+    .write  (wr_now),
+    .addr   (addr),
+    .mask   (mask),
+    .wdata  ({wr_word, wr_word}),
+    .rdata  (rdata)
   );
 
-  sram_1024x32 u_sram_odd (
-    .clk    (clk),
-    .enable (enable_odd),
-    .write  (write_odd),
-    .addr   (addr_odd),
-    .wdata  (wr_word),
-    .rdata  (rdata_odd)
-  );
-
-  // Beat control, two cycles behind the issue
+  // Beat control, two cycles behind the issue. A fill read travels beside
+  // it and loads the carry without making a beat.
   logic       read_sampled;
   logic       read_captured;
+  logic       fill_sampled;
+  logic       fill_captured;
   logic [2:0] shift_sampled;
   logic [2:0] shift_captured;
 
@@ -117,43 +108,51 @@
     if (!rst_n) begin
       read_sampled   <= 1'b0;
       read_captured  <= 1'b0;
+      fill_sampled   <= 1'b0;
+      fill_captured  <= 1'b0;
       shift_sampled  <= 3'd0;
       shift_captured <= 3'd0;
     end else begin
       read_sampled   <= rd_issue;
       read_captured  <= read_sampled;
+      fill_sampled   <= rd_fill;
+      fill_captured  <= fill_sampled;
       shift_sampled  <= rd_shift;
       shift_captured <= shift_sampled;
     end
   end
 
-  // Read capture beside each SRAM, one gate per bank so that each sits by
-  // its own macro
-  logic        capture_even_clk;
-  logic        capture_odd_clk;
-  logic [31:0] capture_even;
-  logic [31:0] capture_odd;
+  // Read capture beside the SRAM
+  logic        capture_clk;
+  logic [63:0] capture;
 
-  clock_gate u_capture_even_gate (
+  clock_gate u_capture_gate (
     .clk         (clk),
-    .enable      (read_sampled),
+    .enable      (read_sampled | fill_sampled),
     .test_enable (scan_en),
-    .gated_clk   (capture_even_clk)
+    .gated_clk   (capture_clk)
   );
 
-  clock_gate u_capture_odd_gate (
+  always_ff @(posedge capture_clk) begin
+    capture <= rdata;
+  end
+
+  // Carry, the upper half of the last row captured. It loads at the edge at
+  // which beat_sym takes the beat, so a beat uses the row read before its own.
+  // Symbol 0 of the half is not kept, because a beat that takes its first
+  // word from the carry starts at a non-zero offset and never uses it.
+  logic        carry_clk;
+  logic [31:8] carry;
+
+  clock_gate u_carry_gate (
     .clk         (clk),
-    .enable      (read_sampled),
+    .enable      (read_captured | fill_captured),
     .test_enable (scan_en),
-    .gated_clk   (capture_odd_clk)
+    .gated_clk   (carry_clk)
   );
 
-  always_ff @(posedge capture_even_clk) begin
-    capture_even <= rdata_even;
-  end
-
-  always_ff @(posedge capture_odd_clk) begin
-    capture_odd <= rdata_odd;
+  always_ff @(posedge carry_clk) begin
+    carry <= capture[63:40];
   end
 
   // Word select and symbol alignment
@@ -162,8 +161,8 @@
   logic [63:0] word_pair;
   logic [31:0] aligned_word;
 
-  assign first_word   = shift_captured[2] ? capture_odd : capture_even;
-  assign second_word  = shift_captured[2] ? capture_even : capture_odd;
+  assign first_word   = shift_captured[2] ? ((shift_captured[1:0] == 2'd0) ? capture[63:32] : {carry, 8'd0}) : capture[31:0];
+  assign second_word  = shift_captured[2] ? capture[31:0] : capture[63:32];
   assign word_pair    = {second_word, first_word};
   assign aligned_word = word_pair[8*shift_captured[1:0] +: 32];
 
diff -ruN a/rtl/delay_tracker.sv b/rtl/delay_tracker.sv
--- a/rtl/delay_tracker.sv
+++ b/rtl/delay_tracker.sv
@@ -5,6 +5,9 @@
 // that pairs with the anchor gets its read address two cycles after the
 // stamps meet, then moves in lockstep with the others until it joins at the
 // next combined frame start. Addresses are compared as signed differences.
+// A path whose first beat after it becomes aligned takes its first word from
+// the buffer's carry gets one fill read of that word's row, and no beat
+// issues until the fill is launched.
 module delay_tracker (
   input  logic             clk,
   input  logic             rst_n,
@@ -26,8 +29,8 @@
   input  logic [2:0][14:0] wr_count,
   input  logic             credit_return,
   output logic [2:0]       rd_issue,
-  output logic [2:0][9:0]  rd_row_even,
-  output logic [2:0][9:0]  rd_row_odd,
+  output logic [2:0]       rd_fill,
+  output logic [2:0][9:0]  rd_row,
   output logic [2:0][2:0]  rd_shift,
   output logic             beat_valid,
   output logic             beat_frame_start,
@@ -41,12 +44,16 @@
 
   // Per-path state
   logic [2:0]        aligned;
+  logic [2:0]        aligned_next;
   logic [2:0]        paired;
   logic [2:0]        pair_request;
   logic [2:0]        lost;
   logic [2:0]        avail;
+  logic [2:0]        first_written;
   logic [2:0][16:0]  rd_addr;
   logic [2:0][16:0]  rd_step;
+  logic [2:0][9:0]   beat_row;
+  logic [2:0]        fill_pending;
   logic [2:0][16:0]  pair_offset;
   logic [2:0]        pair_load;
   logic [2:0]        pair_anchor;
@@ -62,15 +69,20 @@
   logic [3:0]        credits;
 
   // Issue. It decides from registers alone and drives the enable pins of
-  // all six SRAMs in the same cycle.
+  // all three SRAMs in the same cycle.
   logic running;
   logic issue;
 
   assign running = |aligned;
-  assign issue   = running & (&(avail | ~aligned)) & (credits != 4'd0) & ~(|(wr_now & aligned)) & (~frame_next | frame_ready);
+  assign issue   = running & (&(avail | ~aligned)) & (credits != 4'd0) & ~(|(wr_now & aligned)) & (~frame_next | frame_ready) & ~(|(aligned & fill_pending));
 
   assign rd_issue = {3{issue}} & aligned;
 
+  // Last beat of a frame. The next cycle is the rejoin.
+  logic last_beat;
+
+  assign last_beat = issue & ~frame_next & (beats_left == 14'd1);
+
   // Anchor and pairing window
   logic [2:0]  anchor;
   logic [16:0] anchor_stamp;
@@ -127,6 +139,7 @@
   assign drop_now     = ~cfg_enable | stalled | overrun;
   assign member       = rejoin ? ((aligned & locked & ~lost & ~drop_now) | (paired & ~aligned & locked & ~drop_now & room)) : (aligned & ~drop_now);
   assign member_final = member & ~weight_drop;
+  assign aligned_next = start ? start_set : (frame_eval ? member_final : (aligned & ~drop_now));
 
   for (genvar p = 0; p < 3; p++) begin : gen_weight
     logic [16:0] stamp_order;
@@ -152,13 +165,7 @@
       pair_anchor  <= 3'b000;
       lost         <= 3'b000;
     end else begin
-      if (start) begin
-        aligned <= start_set;
-      end else if (frame_eval) begin
-        aligned <= member_final;
-      end else begin
-        aligned <= aligned & ~drop_now;
-      end
+      aligned <= aligned_next;
       if (!running) begin
         paired <= 3'b000;
       end else begin
@@ -285,11 +292,13 @@
 
     // Read address of a new stream or a pair. The row of the even bank
     // follows in the next cycle, before the path can take part in a beat.
+    logic [16:0] pair_addr;
     logic [16:0] load_addr;
     logic [16:0] load_step;
 
     assign rd_step[p] = rd_addr[p] + 17'd4;
-    assign load_addr  = start ? stamp[p] : (pair_anchor_addr + pair_offset[p]);
+    assign pair_addr  = pair_anchor_addr + pair_offset[p];
+    assign load_addr  = start ? stamp[p] : pair_addr;
     assign load_step  = start ? stamp[p] : (pair_anchor_step + pair_offset[p]);
 
     // Offset to the anchor
@@ -318,7 +327,9 @@
       end
     end
 
-    // Address and even row, clocked on a load, the row sync or a beat
+    // Address and beat row, clocked on a load, the row sync or a beat. The
+    // beat row is the row of word w, or of word w+1 when the beat starts in
+    // odd word w at a non-zero offset and takes w from the carry.
     logic address_clk;
 
     clock_gate u_address_gate (
@@ -330,8 +341,8 @@
 
     always_ff @(posedge address_clk or negedge rst_n) begin
       if (!rst_n) begin
-        rd_addr[p]     <= 17'd0;
-        rd_row_even[p] <= 10'd0;
+        rd_addr[p]  <= 17'd0;
+        beat_row[p] <= 10'd0;
       end else begin
         if (load[p]) begin
           rd_addr[p] <= issue ? load_step : load_addr;
@@ -339,15 +350,81 @@
           rd_addr[p] <= rd_step[p];
         end
         if (row_sync[p]) begin
-          rd_row_even[p] <= issue ? (rd_step[p][12:3] + {9'd0, rd_step[p][2]}) : (rd_addr[p][12:3] + {9'd0, rd_addr[p][2]});
-        end else if (issue && !rd_addr[p][2]) begin
-          rd_row_even[p] <= rd_row_even[p] + 10'd1;
+          beat_row[p] <= issue ? (rd_step[p][12:3] + {9'd0, rd_step[p][2] & ~offset_zero}) : (rd_addr[p][12:3] + {9'd0, rd_addr[p][2] & ~offset_zero});
+        end else if (issue && (rd_addr[p][2] == offset_zero)) begin
+          beat_row[p] <= beat_row[p] + 10'd1;
         end
       end
     end
 
-    assign rd_row_odd[p] = rd_addr[p][12:3];
-    assign rd_shift[p]   = rd_addr[p][2:0];
+    assign rd_shift[p] = rd_addr[p][2:0];
+
+    // Carry fill. It reads the row of the path's first word: at a start in
+    // the start cycle with the incoming stamp, because the address loads only
+    // at its end, and at a join in the rejoin cycle for every candidate,
+    // before it is known whether the path joins. A fill yields to the path's
+    // write, and one that cannot launch is kept pending for a path that is
+    // aligned in the next cycle.
+    logic stamp_need;
+    logic stamp_written;
+    logic addr_need;
+    logic early_load;
+    logic early_need;
+    logic early_fill;
+    logic early_filled;
+    logic fill_want;
+    logic fill_free;
+
+    // A candidate's macro is idle in the frame's last beat, and its join word
+    // is the next one. Filled there, a write of the path in the rejoin cycle
+    // cannot push the fill past the frame's first issue. The join word is odd
+    // with a non-zero offset when the current word is even, and its row is
+    // that of the current word, or of the loaded one for a pair load in the
+    // last beat (never a rejoin, so pair_load stands for the load there).
+    // The fill is made before it is known whether the join word is written,
+    // so that no subtraction lies on the enable. The rejoin cycle repeats it
+    // unless first_written, set at the last beat from the stepped or loaded
+    // address, says that the word was in the macro.
+    assign early_load = pair_load[p] & ~aligned[p] & ~frame_first;
+    assign early_need = early_load ? (~pair_addr[2] & (pair_addr[1:0] != 2'd0)) : (~rd_addr[p][2] & ~offset_zero);
+    assign early_fill = last_beat & (paired[p] | pair_load[p]) & ~aligned[p] & early_need & ~wr_now[p];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        early_filled <= 1'b0;
+      end else begin
+        early_filled <= early_fill;
+      end
+    end
+
+    // The fill drives the SRAM enable, so no subtraction lies on its path. A
+    // new stamp is at most a few words behind the write count, so its word is
+    // written unless it is the word being packed. The address's word comes
+    // from a flag registered like avail, and frame_first stands for the
+    // rejoin because it is high only in a cycle that cannot issue. No pair
+    // load is taken for a path that joins in the rejoin cycle, and one taken
+    // there is for a path that stays out, whose fill is of no use. So the
+    // join fill ignores pair loads, which keeps the weight check off its path.
+    assign stamp_need    = stamp[p][2] & (stamp[p][1:0] != 2'd0);
+    assign stamp_written = (wr_count[p] != stamp[p][16:2]);
+    assign addr_need     = rd_addr[p][2] & ~offset_zero;
+    assign fill_want     = (start_set[p] & stamp_need) | (((running & frame_first & paired[p] & ~aligned[p] & ~(early_filled & first_written[p])) | fill_pending[p]) & addr_need);
+    assign fill_free     = (running ? first_written[p] : stamp_written) & ~wr_now[p];
+    assign rd_fill[p]    = (fill_want & fill_free) | early_fill;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        fill_pending[p] <= 1'b0;
+      end else begin
+        fill_pending[p] <= fill_want & ~fill_free & aligned_next[p];
+      end
+    end
+
+    // Row to read. The selects are registers, so the row is settled early:
+    // a path that can issue reads its beat row, and any other reads the row
+    // of its fill, which is the stamp's row before a stream runs.
+    assign rd_row[p] = (running & aligned[p] & ~fill_pending[p]) ? beat_row[p] :
+                       (running ? (early_load ? pair_addr[12:3] : rd_addr[p][12:3]) : stamp[p][12:3]);
 
     // Last locked stamp and its age. The age counts every cycle between
     // stamps, so it keeps the free-running clock.
@@ -378,13 +455,20 @@
       end
     end
 
-    // The beat is ready when the word holding symbol rd_addr + 3 is written.
-    // A load clears the flag for a cycle. That costs nothing, because a
-    // loaded path is evaluated at the earliest in the next cycle and issues
-    // a cycle after its evaluation, and no pair load is taken in the cycle
-    // in which its path joins.
+    // The beat is ready when the word holding symbol rd_addr + 3 is written,
+    // and the fill when the word holding rd_addr is. A load clears avail for
+    // a cycle. That costs nothing, because a loaded path is evaluated at the
+    // earliest in the next cycle and issues a cycle after its evaluation,
+    // and no pair load is taken in the cycle in which its path joins. The
+    // fill flag is set from the loaded address, so that it holds for a path
+    // paired in the frame's last beat.
+    logic [14:0] load_word;
+    logic [14:0] load_unread;
+
     assign unread      = wr_count[p] - rd_addr[p][16:2];
     assign unread_next = unread + {14'd0, wr_now[p]};
+    assign load_word   = issue ? load_step[16:2] : load_addr[16:2];
+    assign load_unread = wr_count[p] - load_word + {14'd0, wr_now[p]};
     assign offset_zero = (rd_addr[p][1:0] == 2'd0);
 
     // A paired path joins only below the overrun threshold. After an
@@ -394,13 +478,17 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        avail[p] <= 1'b0;
+        avail[p]         <= 1'b0;
+        first_written[p] <= 1'b0;
       end else if (load[p]) begin
-        avail[p] <= 1'b0;
+        avail[p]         <= 1'b0;
+        first_written[p] <= $signed(load_unread) > 15'sd0;
       end else if (issue) begin
-        avail[p] <= $signed(unread_next) > (offset_zero ? 15'sd1 : 15'sd2);
+        avail[p]         <= $signed(unread_next) > (offset_zero ? 15'sd1 : 15'sd2);
+        first_written[p] <= $signed(unread_next) > 15'sd1;
       end else begin
-        avail[p] <= $signed(unread_next) > (offset_zero ? 15'sd0 : 15'sd1);
+        avail[p]         <= $signed(unread_next) > (offset_zero ? 15'sd0 : 15'sd1);
+        first_written[p] <= $signed(unread_next) > 15'sd0;
       end
     end
 
diff -ruN a/rtl/divcomb.sv b/rtl/divcomb.sv
--- a/rtl/divcomb.sv
+++ b/rtl/divcomb.sv
@@ -158,8 +158,8 @@
   logic [2:0]       wr_now;
   logic [2:0][14:0] wr_count;
   logic [2:0]       rd_issue;
-  logic [2:0][9:0]  rd_row_even;
-  logic [2:0][9:0]  rd_row_odd;
+  logic [2:0]       rd_fill;
+  logic [2:0][9:0]  rd_row;
   logic [2:0][2:0]  rd_shift;
   logic [2:0][31:0] beat_sym;
 
@@ -259,8 +259,8 @@
     .sym_q       (sym_q[0]),
     .sym_offset  (sym_addr[0][1:0]),
     .rd_issue    (rd_issue[0]),
-    .rd_row_even (rd_row_even[0]),
-    .rd_row_odd  (rd_row_odd[0]),
+    .rd_fill     (rd_fill[0]),
+    .rd_row      (rd_row[0]),
     .rd_shift    (rd_shift[0]),
     .wr_now      (wr_now[0]),
     .wr_count    (wr_count[0]),
@@ -363,8 +363,8 @@
     .sym_q       (sym_q[1]),
     .sym_offset  (sym_addr[1][1:0]),
     .rd_issue    (rd_issue[1]),
-    .rd_row_even (rd_row_even[1]),
-    .rd_row_odd  (rd_row_odd[1]),
+    .rd_fill     (rd_fill[1]),
+    .rd_row      (rd_row[1]),
     .rd_shift    (rd_shift[1]),
     .wr_now      (wr_now[1]),
     .wr_count    (wr_count[1]),
@@ -467,8 +467,8 @@
     .sym_q       (sym_q[2]),
     .sym_offset  (sym_addr[2][1:0]),
     .rd_issue    (rd_issue[2]),
-    .rd_row_even (rd_row_even[2]),
-    .rd_row_odd  (rd_row_odd[2]),
+    .rd_fill     (rd_fill[2]),
+    .rd_row      (rd_row[2]),
     .rd_shift    (rd_shift[2]),
     .wr_now      (wr_now[2]),
     .wr_count    (wr_count[2]),
@@ -506,8 +506,8 @@
     .wr_count         (wr_count),
     .credit_return    (credit_return),
     .rd_issue         (rd_issue),
-    .rd_row_even      (rd_row_even),
-    .rd_row_odd       (rd_row_odd),
+    .rd_fill          (rd_fill),
+    .rd_row           (rd_row),
     .rd_shift         (rd_shift),
     .beat_valid       (beat_valid),
     .beat_frame_start (beat_frame_start),
diff -ruN a/rtl/sram_1024x64.sv b/rtl/sram_1024x64.sv
--- a/rtl/sram_1024x64.sv
+++ b/rtl/sram_1024x64.sv
@@ -0,0 +1,36 @@
+// 1024x64 single-port SRAM wrapper with bit mask
+module sram_1024x64 (
+  input  logic        clk,
+  input  logic        enable,
+  input  logic        write,
+  input  logic [9:0]  addr,
+  input  logic [63:0] mask,
+  input  logic [63:0] wdata,
+  output logic [63:0] rdata
+);
+
+  // The macro reads only with A_REN high, and a read with A_WEN high returns
+  // the written row. We drive A_REN from the registered write flag, so
+  // A_DOUT keeps the last row read until the next read. A write changes only
+  // the bits whose mask bit is high.
+  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (enable),
+    .A_WEN       (write),
+    .A_REN       (~write),
+    .A_ADDR      (addr),
+    .A_DIN       (wdata),
+    .A_DLY       (1'b1),
+    .A_DOUT      (rdata),
+    .A_BM        (mask),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (10'd0),
+    .A_BIST_DIN  (64'd0),
+    .A_BIST_BM   (64'd0)
+  );
+
+endmodule
diff -ruN a/tb/bench.f b/tb/bench.f
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -1,12 +1,12 @@
 +define+FUNCTIONAL
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
+$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
 tb/models/sg13g2_slgcp_1.v
 rtl/divcomb_pkg.sv
 rtl/clock_gate.sv
 rtl/sync_2ff.sv
 rtl/reset_sync.sv
-rtl/sram_1024x32.sv
+rtl/sram_1024x64.sv
 rtl/in_port.sv
 rtl/marker_corr.sv
 rtl/marker_lock.sv
