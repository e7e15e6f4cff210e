// Delay tracker. We keep the aligned set, a 17-bit read address per path
// and the combined frame position, and issue a beat for all aligned paths at
// once when each has the beat's words written, no aligned path writes, a
// credit is free and, at a combined frame start, the weights are in. A path
// that pairs with the anchor gets its read address two cycles after the
// stamps meet, then moves in lockstep with the others until it joins at the
// next combined frame start. Addresses are compared as signed differences.
module delay_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       cfg_enable,
  input  logic [13:0]      frame_words,
  input  logic [12:0]      cfg_max_skew,
  input  logic [2:0]       cfg_ovr_en,
  input  logic [2:0][5:0]  cfg_ovr_weight,
  input  logic [2:0]       locked,
  input  logic [2:0]       lock_lost,
  input  logic [2:0]       stalled,
  input  logic [2:0]       stamp_valid,
  input  logic [2:0][16:0] stamp,
  input  logic [2:0][5:0]  wt_value,
  input  logic [2:0][16:0] wt_stamp,
  input  logic [2:0][1:0]  wt_phase,
  input  logic [2:0]       wr_now,
  input  logic [2:0][14:0] wr_count,
  input  logic             credit_return,
  output logic [2:0]       rd_issue,
  output logic [2:0][9:0]  rd_row_even,
  output logic [2:0][9:0]  rd_row_odd,
  output logic [2:0][2:0]  rd_shift,
  output logic             beat_valid,
  output logic             beat_frame_start,
  output logic             wt_load,
  output logic [2:0][5:0]  ld_weight,
  output logic [2:0][1:0]  ld_phase,
  output logic [2:0]       overrun,
  output logic [2:0]       st_aligned,
  output logic [2:0][12:0] st_delay
);

  // Per-path state
  logic [2:0]        aligned;
  logic [2:0]        paired;
  logic [2:0]        pair_request;
  logic [2:0]        lost;
  logic [2:0]        avail;
  logic [2:0][16:0]  rd_addr;
  logic [2:0][16:0]  rd_step;
  logic [2:0][16:0]  pair_offset;
  logic [2:0]        pair_load;
  logic [2:0]        pair_anchor;
  logic [2:0]        row_sync;
  logic [2:0]        room;
  logic [2:0][16:0]  last_stamp;
  logic [2:0][16:0]  age;

  // Stream state
  logic              frame_next;
  logic              frame_ready;
  logic [13:0]       beats_left;
  logic [3:0]        credits;

  // Issue. It decides from registers alone and drives the enable pins of
  // all six SRAMs in the same cycle.
  logic running;
  logic issue;

  assign running = |aligned;
  assign issue   = running & (&(avail | ~aligned)) & (credits != 4'd0) & ~(|(wr_now & aligned)) & (~frame_next | frame_ready);

  assign rd_issue = {3{issue}} & aligned;

  // Anchor and pairing window
  logic [2:0]  anchor;
  logic [16:0] anchor_stamp;
  logic [16:0] window;
  logic [2:0]  in_window;
  logic        anchor_stamped;
  logic        anchor_near;

  assign anchor         = aligned & ~(aligned - 3'd1);
  assign anchor_stamp   = ({17{anchor[0]}} & last_stamp[0]) | ({17{anchor[1]}} & last_stamp[1]) | ({17{anchor[2]}} & last_stamp[2]);
  assign window         = {cfg_max_skew, 4'd0};
  assign anchor_stamped = |(anchor & stamp_valid);
  assign anchor_near    = |(anchor & in_window);

  for (genvar p = 0; p < 3; p++) begin : gen_window
    assign in_window[p] = (age[p] < window);
  end

  // Stream start and read address loads. A pair request takes the offset
  // of the two stamps against the anchor of its own cycle, and the load adds
  // it to that same path's address in the next cycle, also when another
  // path has become the anchor in between. A pair load is not taken for a
  // path that joins in the same cycle, which keeps the address it joins with,
  // nor after a loss of lock in the request cycle.
  logic [2:0]  start_set;
  logic        start;
  logic [2:0]  joining;
  logic [2:0]  load;
  logic [16:0] pair_anchor_addr;
  logic [16:0] pair_anchor_step;

  assign start_set        = running ? 3'b000 : (stamp_valid & cfg_enable & locked);
  assign start            = |start_set;
  assign load             = running ? (pair_load & ~aligned & ~joining) : start_set;
  assign pair_anchor_addr = ({17{pair_anchor[0]}} & rd_addr[0]) | ({17{pair_anchor[1]}} & rd_addr[1]) | ({17{pair_anchor[2]}} & rd_addr[2]);
  assign pair_anchor_step = ({17{pair_anchor[0]}} & rd_step[0]) | ({17{pair_anchor[1]}} & rd_step[1]) | ({17{pair_anchor[2]}} & rd_step[2]);

  // Combined frame start. Steps 1 and 2 are taken once, in the first cycle
  // after the frame's last beat (or after the start), and step 3 waits on
  // the weights until the first beat issues. Disabled, stalled and overrun
  // paths leave at once.
  logic       frame_eval;
  logic       frame_first;
  logic       rejoin;
  logic [2:0] drop_now;
  logic [2:0] member;
  logic [2:0] weight_wait;
  logic [2:0] weight_newer;
  logic [2:0] weight_drop;
  logic [2:0] member_final;

  assign frame_eval   = running & frame_next & ~issue;
  assign rejoin       = frame_eval & frame_first;
  assign drop_now     = ~cfg_enable | stalled | overrun;
  assign member       = rejoin ? ((aligned & locked & ~lost & ~drop_now) | (paired & ~aligned & locked & ~drop_now & room)) : (aligned & ~drop_now);
  assign member_final = member & ~weight_drop;

  for (genvar p = 0; p < 3; p++) begin : gen_weight
    logic [16:0] stamp_order;

    assign stamp_order     = wt_stamp[p] - rd_addr[p];
    assign weight_newer[p] = ~stamp_order[16] & (stamp_order != 17'd0);
    assign weight_wait[p]  = member[p] & stamp_order[16];
    assign weight_drop[p]  = member[p] & weight_newer[p];
  end

  // Paired paths that join in this cycle (member_final of a path not
  // aligned). frame_first stands for the rejoin because it is high only in a
  // cycle that cannot issue, which keeps the issue off the load enables.
  assign joining = {3{frame_first}} & paired & ~aligned & locked & ~drop_now & room & ~weight_newer;

  // Aligned set, pairs and lock losses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned      <= 3'b000;
      paired       <= 3'b000;
      pair_request <= 3'b000;
      pair_load    <= 3'b000;
      pair_anchor  <= 3'b000;
      lost         <= 3'b000;
    end else begin
      if (start) begin
        aligned <= start_set;
      end else if (frame_eval) begin
        aligned <= member_final;
      end else begin
        aligned <= aligned & ~drop_now;
      end
      if (!running) begin
        paired <= 3'b000;
      end else begin
        paired <= ((paired & ~({3{rejoin}} & member)) | load) & ~lock_lost;
      end
      pair_request <= {3{running}} & ~aligned & cfg_enable & locked & ((stamp_valid & {3{anchor_near | anchor_stamped}}) | ({3{anchor_stamped}} & in_window));
      pair_load    <= pair_request & {3{running}} & ~lock_lost;
      pair_anchor  <= anchor;
      if (start | rejoin) begin
        lost <= lock_lost;
      end else begin
        lost <= lost | lock_lost;
      end
    end
  end

  // Frame position and weight readiness
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_first <= 1'b0;
      frame_ready <= 1'b0;
    end else begin
      frame_ready <= frame_eval & (|member_final) & ~(|weight_wait);
      if (start) begin
        frame_first <= 1'b1;
      end else if (issue) begin
        frame_first <= ~frame_next & (beats_left == 14'd1);
      end else begin
        frame_first <= 1'b0;
      end
    end
  end

  // Stream registers that move with a beat, and the credits, which also
  // move with a returned one
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (start | issue | credit_return | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_next <= 1'b0;
      beats_left <= 14'd0;
    end else begin
      if (start) begin
        frame_next <= 1'b1;
      end else if (issue) begin
        frame_next <= ~frame_next & (beats_left == 14'd1);
      end
      if (issue) begin
        beats_left <= frame_next ? (frame_words - 14'd1) : (beats_left - 14'd1);
      end
    end
  end

  // Credits of the output queue
  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'd12;
    end else begin
      credits <= credits - {3'd0, issue} + {3'd0, credit_return};
    end
  end

  // Weights and phases to load. They hold from the last evaluation until
  // the combiner takes them two cycles after the frame's first issue.
  logic load_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (frame_eval | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  for (genvar p = 0; p < 3; p++) begin : gen_load
    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        ld_weight[p] <= 6'd0;
        ld_phase[p]  <= 2'd0;
      end else if (member_final[p]) begin
        ld_weight[p] <= cfg_ovr_en[p] ? cfg_ovr_weight[p] : wt_value[p];
        ld_phase[p]  <= wt_phase[p];
      end else begin
        ld_weight[p] <= 6'd0;
        ld_phase[p]  <= 2'd0;
      end
    end
  end

  // Beat pipeline to the combiner
  logic issue_sampled;
  logic issue_captured;
  logic frame_sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_sampled    <= 1'b0;
      issue_captured   <= 1'b0;
      beat_valid       <= 1'b0;
      frame_sampled    <= 1'b0;
      wt_load          <= 1'b0;
      beat_frame_start <= 1'b0;
    end else begin
      issue_sampled    <= issue;
      issue_captured   <= issue_sampled;
      beat_valid       <= issue_captured;
      frame_sampled    <= issue & frame_next;
      wt_load          <= frame_sampled;
      beat_frame_start <= wt_load;
    end
  end

  // Per-path read addresses, availability and overrun
  for (genvar p = 0; p < 3; p++) begin : gen_path
    logic [14:0] unread;
    logic [14:0] unread_next;
    logic        offset_zero;

    // Read address of a new stream or a pair. The row of the even bank
    // follows in the next cycle, before the path can take part in a beat.
    logic [16:0] load_addr;
    logic [16:0] load_step;

    assign rd_step[p] = rd_addr[p] + 17'd4;
    assign load_addr  = start ? stamp[p] : (pair_anchor_addr + pair_offset[p]);
    assign load_step  = start ? stamp[p] : (pair_anchor_step + pair_offset[p]);

    // Offset to the anchor
    logic offset_clk;

    clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (pair_request[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_offset[p] <= 17'd0;
      end else begin
        pair_offset[p] <= last_stamp[p] - anchor_stamp;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_sync[p] <= 1'b0;
      end else begin
        row_sync[p] <= load[p];
      end
    end

    // Address and even row, clocked on a load, the row sync or a beat
    logic address_clk;

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (load[p] | row_sync[p] | issue | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_addr[p]     <= 17'd0;
        rd_row_even[p] <= 10'd0;
      end else begin
        if (load[p]) begin
          rd_addr[p] <= issue ? load_step : load_addr;
        end else if (issue) begin
          rd_addr[p] <= rd_step[p];
        end
        if (row_sync[p]) begin
          rd_row_even[p] <= issue ? (rd_step[p][12:3] + {9'd0, rd_step[p][2]}) : (rd_addr[p][12:3] + {9'd0, rd_addr[p][2]});
        end else if (issue && !rd_addr[p][2]) begin
          rd_row_even[p] <= rd_row_even[p] + 10'd1;
        end
      end
    end

    assign rd_row_odd[p] = rd_addr[p][12:3];
    assign rd_shift[p]   = rd_addr[p][2:0];

    // Last locked stamp and its age. The age counts every cycle between
    // stamps, so it keeps the free-running clock.
    logic stamp_clk;

    clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (stamp_valid[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk or negedge rst_n) begin
      if (!rst_n) begin
        last_stamp[p] <= 17'd0;
      end else begin
        last_stamp[p] <= stamp[p];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        age[p] <= '1;
      end else if (stamp_valid[p]) begin
        age[p] <= 17'd0;
      end else if (age[p] != '1) begin
        age[p] <= age[p] + 17'd1;
      end
    end

    // The beat is ready when the word holding symbol rd_addr + 3 is written.
    // A load clears the flag for a cycle. That costs nothing, because a
    // loaded path is evaluated at the earliest in the next cycle and issues
    // a cycle after its evaluation, and no pair load is taken in the cycle
    // in which its path joins.
    assign unread      = wr_count[p] - rd_addr[p][16:2];
    assign unread_next = unread + {14'd0, wr_now[p]};
    assign offset_zero = (rd_addr[p][1:0] == 2'd0);

    // A paired path joins only below the overrun threshold. After an
    // overrun and a long decoder stall its read address can lie beyond the
    // buffer, and its first beats would carry overwritten words.
    assign room[p] = $signed(unread) < 15'sd2040;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        avail[p] <= 1'b0;
      end else if (load[p]) begin
        avail[p] <= 1'b0;
      end else if (issue) begin
        avail[p] <= $signed(unread_next) > (offset_zero ? 15'sd1 : 15'sd2);
      end else begin
        avail[p] <= $signed(unread_next) > (offset_zero ? 15'sd0 : 15'sd1);
      end
    end

    // Overrun: a write with 2040 or more words unread
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overrun[p] <= 1'b0;
      end else begin
        overrun[p] <= aligned[p] & wr_now[p] & ($signed(unread) >= 15'sd2040);
      end
    end

    // Buffered symbols for the status registers
    logic [12:0] buffered;

    assign buffered = {wr_count[p][10:0], 2'b00} - rd_addr[p][12:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        st_delay[p] <= 13'd0;
      end else begin
        st_delay[p] <= aligned[p] ? buffered : 13'd0;
      end
    end
  end

  assign st_aligned = aligned;

endmodule
