// Marker lock of one path. We follow the correlator output symbol by symbol
// in HUNT, VERIFY and LOCK, count symbols since the last frame boundary and
// test for a peak where the next marker is expected. Each evaluated symbol is
// passed on to the estimator with its boundary, quality-window and
// locked-frame flags, and a path that accepts no symbol for 16 * stall_limit
// cycles drops to HUNT.
module marker_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] frame_len,
  input  logic [3:0]  acq_hits,
  input  logic [3:0]  loss_misses,
  input  logic [15:0] stall_limit,
  input  logic        sym_valid,
  input  logic        ev_valid,
  input  logic        ev_peak,
  input  logic [1:0]  ev_phase,
  input  logic [16:0] ev_stamp,
  input  logic [3:0]  ev_i,
  input  logic [3:0]  ev_q,
  output logic        locked,
  output logic        lock_lost,
  output logic        stalled,
  output logic [1:0]  phase,
  output logic        stamp_valid,
  output logic [16:0] stamp,
  output logic        q_valid,
  output logic [3:0]  q_i,
  output logic [3:0]  q_q,
  output logic        q_boundary,
  output logic        q_window,
  output logic        q_window_end,
  output logic        q_locked_frame,
  output logic [16:0] q_stamp,
  output logic [1:0]  q_phase
);

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    VERIFY = 2'd1,
    LOCK   = 2'd2
  } lock_state_t;

  lock_state_t state;
  lock_state_t state_next;
  logic [15:0] symbol_count;
  logic [3:0]  hit_count;
  logic [3:0]  miss_count;

  // Stall counter: cycles without a symbol, this one included, with 0 read
  // as 2^20 once the count wraps. The stall is taken when the count reaches
  // 16 * stall_limit, which is at once when the limit is lowered to or below
  // it, and a limit of 0 counts as 65536. The count starts at 1 so that no
  // adder lies between the limit and the stall.
  logic [19:0] idle_cycles;
  logic [16:0] idle_units;
  logic [16:0] idle_limit;
  logic        stall_done;
  logic        stall;

  assign idle_units = {idle_cycles == 20'd0, idle_cycles[19:4]};
  assign idle_limit = {stall_limit == 16'd0, stall_limit};
  assign stall      = !sym_valid && !stall_done && (idle_units >= idle_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 20'd1;
      stall_done  <= 1'b0;
    end else if (sym_valid) begin
      idle_cycles <= 20'd1;
      stall_done  <= 1'b0;
    end else if (!stall_done) begin
      idle_cycles <= idle_cycles + 20'd1;
      stall_done  <= stall;
    end
  end

  // Decision at each evaluated symbol. A FRAME_LEN written at or below the
  // count makes the next symbol the expected one, so no path waits for the
  // count to wrap.
  logic expected;
  logic hit;
  logic boundary;
  logic verify_done;
  logic loss_reached;

  assign expected     = (symbol_count >= frame_len);
  assign verify_done  = ({1'b0, hit_count} + 5'd1 >= {1'b0, acq_hits});
  assign loss_reached = ({1'b0, miss_count} + 5'd1 >= {1'b0, loss_misses});

  always_comb begin
    state_next = state;
    hit        = 1'b0;
    boundary   = 1'b0;
    if (ev_valid) begin
      case (state)
        HUNT: begin
          if (ev_peak) begin
            hit        = 1'b1;
            boundary   = 1'b1;
            state_next = (acq_hits <= 4'd1) ? LOCK : VERIFY;
          end
        end
        VERIFY: begin
          if (expected) begin
            if (ev_peak) begin
              hit        = 1'b1;
              boundary   = 1'b1;
              state_next = verify_done ? LOCK : VERIFY;
            end else begin
              state_next = HUNT;
            end
          end
        end
        default: begin
          if (expected) begin
            hit        = ev_peak;
            boundary   = 1'b1;
            state_next = (!ev_peak && loss_reached) ? HUNT : LOCK;
          end
        end
      endcase
    end
  end

  // State, counters and phase. The stall comes in a cycle without a
  // symbol, so their gate opens on either.
  logic state_clk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (ev_valid | stall | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= HUNT;
      symbol_count <= 16'd0;
      hit_count    <= 4'd0;
      miss_count   <= 4'd0;
      phase        <= 2'd0;
    end else if (stall) begin
      state        <= HUNT;
      symbol_count <= 16'd0;
      hit_count    <= 4'd0;
      miss_count   <= 4'd0;
    end else begin
      state <= state_next;
      if (boundary) begin
        symbol_count <= 16'd1;
      end else begin
        symbol_count <= symbol_count + 16'd1;
      end
      if (hit) begin
        phase <= ev_phase;
      end
      if (state == HUNT) begin
        hit_count <= 4'd1;
      end else if (hit) begin
        hit_count <= hit_count + 4'd1;
      end
      if (state != LOCK) begin
        miss_count <= 4'd0;
      end else if (boundary) begin
        miss_count <= hit ? 4'd0 : miss_count + 4'd1;
      end
    end
  end

  // Lock level and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_lost   <= 1'b0;
      stalled     <= 1'b0;
      stamp_valid <= 1'b0;
    end else begin
      lock_lost   <= (state == LOCK) && (stall || (state_next != LOCK));
      stalled     <= stall;
      stamp_valid <= !stall && boundary && (state_next == LOCK);
    end
  end

  // Stamp of the last boundary
  logic stamp_clk;

  clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (boundary | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= 17'd0;
    end else begin
      stamp <= ev_stamp;
    end
  end

  // Quality window. It ends 64 symbols before the expected marker end, so
  // the estimator has the weight ready when the boundary arrives, even when
  // the marker comes at one symbol per cycle.
  logic [15:0] window_len;

  assign window_len = frame_len - 16'd64;

  // Symbols to the estimator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid        <= 1'b0;
      q_i            <= 4'd0;
      q_q            <= 4'd0;
      q_boundary     <= 1'b0;
      q_window       <= 1'b0;
      q_window_end   <= 1'b0;
      q_locked_frame <= 1'b0;
      q_stamp        <= 17'd0;
    end else begin
      q_valid        <= ev_valid;
      q_i            <= ev_i;
      q_q            <= ev_q;
      q_boundary     <= !stall && boundary;
      q_window       <= (state == LOCK) && (symbol_count <= window_len);
      q_window_end   <= ev_valid && (state == LOCK) && (symbol_count == window_len);
      q_locked_frame <= !stall && boundary && (state == LOCK) && (state_next == LOCK);
      q_stamp        <= ev_stamp;
    end
  end

  assign locked  = (state == LOCK);
  assign q_phase = phase;

endmodule
