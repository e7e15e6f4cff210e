// Quality estimator of one path. We sum S1 = |I| + |Q| and S2 = I^2 + Q^2
// over the quality window of every frame, which ends 64 symbols before the
// marker that closes the frame, in clock-gated accumulators. At the window's
// end in a locked frame a sequential unit forms S1^2 and m * S2 (m window
// symbols) by shift and add, then D = 2 m S2 - S1^2, and divides 4 S1^2 by
// D one quotient bit per cycle. It finishes while the marker arrives, so the
// weight leaves with the boundary: the quotient saturated at 63 for a locked
// frame, and 0 for a frame that is not locked.
module quality_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] frame_len,
  input  logic        q_valid,
  input  logic [3:0]  q_i,
  input  logic [3:0]  q_q,
  input  logic        q_boundary,
  input  logic        q_window,
  input  logic        q_window_end,
  input  logic        q_locked_frame,
  input  logic [16:0] q_stamp,
  input  logic [1:0]  q_phase,
  output logic        wt_valid,
  output logic [5:0]  wt_value,
  output logic [16:0] wt_stamp,
  output logic [1:0]  wt_phase,
  output logic [5:0]  meas_weight
);

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    MULTIPLY   = 3'd1,
    DIFFERENCE = 3'd2,
    DIVIDE     = 3'd3,
    FINISH     = 3'd4
  } stage_t;

  // Moments of one symbol
  logic [2:0] i_magnitude;
  logic [2:0] q_magnitude;
  logic [3:0] s1_term;
  logic [6:0] s2_term;

  assign i_magnitude = q_i[3] ? 3'(-q_i) : q_i[2:0];
  assign q_magnitude = q_q[3] ? 3'(-q_q) : q_q[2:0];
  assign s1_term     = {1'b0, i_magnitude} + {1'b0, q_magnitude};
  assign s2_term     = 7'(i_magnitude * i_magnitude) + 7'(q_magnitude * q_magnitude);

  // Frame accumulators
  logic        accumulate_clk;
  logic [19:0] s1_sum;
  logic [22:0] s2_sum;
  logic [19:0] s1_total;
  logic [22:0] s2_total;
  logic        start;

  assign s1_total = s1_sum + 20'(s1_term);
  assign s2_total = s2_sum + 23'(s2_term);
  assign start    = q_valid & q_window_end;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (q_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_sum <= 20'd0;
      s2_sum <= 23'd0;
    end else if (q_boundary) begin
      s1_sum <= 20'd0;
      s2_sum <= 23'd0;
    end else if (q_window) begin
      s1_sum <= s1_total;
      s2_sum <= s2_total;
    end
  end

  // Sequencer. Its gate, shared with the arithmetic registers below, is open
  // from the window's end until the sequencer is idle again.
  stage_t     stage;
  logic [4:0] step;
  logic       work_clk;

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (start | (stage != IDLE) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= IDLE;
      step  <= 5'd0;
    end else if (start) begin
      stage <= MULTIPLY;
      step  <= 5'd0;
    end else begin
      case (stage)
        MULTIPLY: begin
          step <= step + 5'd1;
          if (step == 5'd22) begin
            stage <= DIFFERENCE;
          end
        end
        DIFFERENCE: begin
          step  <= 5'd0;
          stage <= DIVIDE;
        end
        DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd6) begin
            stage <= FINISH;
          end
        end
        default: begin
          stage <= IDLE;
        end
      endcase
    end
  end

  // Arithmetic registers, clock gated while idle. The numerator holds S1^2
  // and then the division remainder, the denominator m * S2 and then D. The
  // quotient holds the result until the next window ends.
  logic [47:0] numerator;
  logic [40:0] denominator;
  logic [19:0] s1_factor;
  logic [15:0] length_factor;
  logic [6:0]  quotient;
  logic [20:0] square_partial;
  logic [16:0] product_partial;
  logic [48:0] trial;

  assign square_partial  = {1'b0, numerator[39:20]} + (numerator[0] ? {1'b0, s1_factor} : 21'd0);
  assign product_partial = {1'b0, denominator[38:23]} + (denominator[0] ? {1'b0, length_factor} : 17'd0);
  assign trial           = {1'b0, numerator} - {3'b000, denominator[39:0], 6'd0};

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator     <= 48'd0;
      denominator   <= 41'd0;
      s1_factor     <= 20'd0;
      length_factor <= 16'd0;
      quotient      <= 7'd0;
    end else if (start) begin
      numerator     <= {28'd0, s1_total};
      denominator   <= {18'd0, s2_total};
      s1_factor     <= s1_total;
      length_factor <= frame_len - 16'd64;
    end else begin
      case (stage)
        MULTIPLY: begin
          if (step < 5'd20) begin
            numerator[39:0] <= {square_partial, numerator[19:1]};
          end
          denominator[38:0] <= {product_partial, denominator[22:1]};
        end
        DIFFERENCE: begin
          denominator <= {1'b0, denominator[38:0], 1'b0} - {1'b0, numerator[39:0]};
          numerator   <= {6'd0, numerator[39:0], 2'd0};
        end
        DIVIDE: begin
          numerator <= (trial[48] ? numerator : trial[47:0]) << 1;
          quotient  <= {quotient[5:0], ~trial[48]};
        end
        default: begin
        end
      endcase
    end
  end

  // Delivery at the boundary
  logic       not_positive;
  logic [5:0] weight;

  assign not_positive = denominator[40] | (denominator == 41'd0);
  assign weight       = (not_positive | quotient[6]) ? 6'd63 : quotient[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_valid <= 1'b0;
    end else begin
      wt_valid <= q_valid & q_boundary;
    end
  end

  logic weight_clk;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      ((q_valid & q_boundary) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_value <= 6'd0;
      wt_stamp <= 17'd0;
      wt_phase <= 2'd0;
    end else begin
      wt_value <= q_locked_frame ? weight : 6'd0;
      wt_stamp <= q_stamp;
      wt_phase <= q_phase;
    end
  end

  assign meas_weight = wt_value;

endmodule
