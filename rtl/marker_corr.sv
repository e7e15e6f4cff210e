// Marker correlator of one path. The last MATCH accepted symbols sit in a
// clock-gated shift register, and two adder trees correlate them with the
// last MATCH marker symbols to give X and Y, first as four quarter sums and
// then as totals. The largest of X, Y, -X and -Y picks the phase, and a peak
// is flagged when it reaches the threshold. The symbol and its address travel
// beside the sums, so the stamp is the address after the peak symbol. The
// sums, phase and symbol of each stage are clocked only in the cycle after
// the stage before them loaded.
module marker_corr #(
  parameter int MATCH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  corr_thresh,
  input  logic        sym_valid,
  input  logic [3:0]  sym_i,
  input  logic [3:0]  sym_q,
  input  logic [16:0] sym_addr,
  output logic        ev_valid,
  output logic        ev_peak,
  output logic [1:0]  ev_phase,
  output logic [16:0] ev_stamp,
  output logic [3:0]  ev_i,
  output logic [3:0]  ev_q
);

  import divcomb_pkg::MARKER_A;
  import divcomb_pkg::MARKER_B;

  // Operand j of a tree is I (even j) or Q (odd j) of symbol j/2. Quarter
  // boundaries follow the operand index, so an odd MATCH splits one symbol
  // between two quarters.
  localparam int OPERANDS     = 2 * MATCH;
  localparam int QUARTER_OPERANDS  = (OPERANDS + 3) / 4;
  localparam int QUARTER_BITS = $clog2(7 * QUARTER_OPERANDS + 1) + 1;
  localparam int TOTAL_BITS   = $clog2(7 * OPERANDS + 1) + 1;

  // Sign of each operand, 1 where the marker negates it
  function automatic logic x_negated(input int operand);
    logic [5:0] k;
    k = 6'(64 - MATCH + operand / 2);
    if (operand % 2 == 0) begin
      return MARKER_A[k];
    end
    return MARKER_B[k];
  endfunction

  function automatic logic y_negated(input int operand);
    logic [5:0] k;
    k = 6'(64 - MATCH + operand / 2);
    if (operand % 2 == 0) begin
      return ~MARKER_B[k];
    end
    return MARKER_A[k];
  endfunction

  // Negated operands are added inverted, and their +1 is a constant per quarter
  function automatic int negated_count(input int quarter, input bit y_tree);
    int count;
    count = 0;
    for (int operand = quarter * OPERANDS / 4; operand < (quarter + 1) * OPERANDS / 4; operand++) begin
      if ((y_tree ? y_negated(operand) : x_negated(operand)) == 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // Shift register, newest symbol at MATCH-1
  logic        gated_clk;
  logic [MATCH-1:0][3:0] shift_i;
  logic [MATCH-1:0][3:0] shift_q;
  logic [16:0] shift_addr;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (sym_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_i    <= '0;
      shift_q    <= '0;
      shift_addr <= 17'd0;
    end else begin
      for (int j = 0; j < MATCH - 1; j++) begin
        shift_i[j] <= shift_i[j + 1];
        shift_q[j] <= shift_q[j + 1];
      end
      shift_i[MATCH - 1] <= sym_i;
      shift_q[MATCH - 1] <= sym_q;
      shift_addr         <= sym_addr;
    end
  end

  // Quarter sums. They are signed, but an element of a packed array reads as
  // unsigned, so each use casts it back.
  logic [3:0][QUARTER_BITS-1:0] x_quarter_next;
  logic [3:0][QUARTER_BITS-1:0] y_quarter_next;
  logic [3:0][QUARTER_BITS-1:0] x_quarter;
  logic [3:0][QUARTER_BITS-1:0] y_quarter;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      logic signed [QUARTER_BITS-1:0] x_sum;
      logic signed [QUARTER_BITS-1:0] y_sum;
      x_sum = QUARTER_BITS'(negated_count(quarter, 1'b0));
      y_sum = QUARTER_BITS'(negated_count(quarter, 1'b1));
      for (int operand = quarter * OPERANDS / 4; operand < (quarter + 1) * OPERANDS / 4; operand++) begin
        logic signed [QUARTER_BITS-1:0] value;
        value = (operand % 2 == 0) ? QUARTER_BITS'(signed'(shift_i[operand / 2])) : QUARTER_BITS'(signed'(shift_q[operand / 2]));
        x_sum = x_sum + (x_negated(operand) ? ~value : value);
        y_sum = y_sum + (y_negated(operand) ? ~value : value);
      end
      x_quarter_next[quarter] = x_sum;
      y_quarter_next[quarter] = y_sum;
    end
  end

  // Stage a+3
  logic        valid_quarter;
  logic [16:0] stamp_quarter;
  logic [3:0]  i_quarter;
  logic [3:0]  q_quarter;
  logic        valid_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_shift <= 1'b0;
    end else begin
      valid_shift <= sym_valid;
    end
  end

  // Valid flag and stamp on the free-running clock. The stamp is loaded with 1
  // in the first cycle after reset, before any symbol, so a gate on the valid
  // flag would hold its reset value of 0 there. Its copies in the next two
  // stages stay ungated for the same reason.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_quarter <= 1'b0;
      stamp_quarter <= 17'd0;
    end else begin
      valid_quarter <= valid_shift;
      stamp_quarter <= shift_addr + 17'd1;
    end
  end

  // Quarter sums and symbol, loaded the cycle after the shift register
  logic quarter_clk;

  clock_gate u_quarter_gate (
    .clk         (clk),
    .enable      (valid_shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (quarter_clk)
  );

  always_ff @(posedge quarter_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_quarter <= '0;
      y_quarter <= '0;
      i_quarter <= 4'd0;
      q_quarter <= 4'd0;
    end else begin
      x_quarter <= x_quarter_next;
      y_quarter <= y_quarter_next;
      i_quarter <= shift_i[MATCH - 1];
      q_quarter <= shift_q[MATCH - 1];
    end
  end

  // Totals, stage a+4
  logic signed [TOTAL_BITS-1:0] x_total;
  logic signed [TOTAL_BITS-1:0] y_total;
  logic                         valid_total;
  logic [16:0]                  stamp_total;
  logic [3:0]                   i_total;
  logic [3:0]                   q_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_total <= 1'b0;
      stamp_total <= 17'd0;
    end else begin
      valid_total <= valid_quarter;
      stamp_total <= stamp_quarter;
    end
  end

  // Totals and symbol
  logic total_clk;

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (valid_quarter | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_total <= '0;
      y_total <= '0;
      i_total <= 4'd0;
      q_total <= 4'd0;
    end else begin
      x_total <= TOTAL_BITS'(signed'(x_quarter[0])) + TOTAL_BITS'(signed'(x_quarter[1]))
               + TOTAL_BITS'(signed'(x_quarter[2])) + TOTAL_BITS'(signed'(x_quarter[3]));
      y_total <= TOTAL_BITS'(signed'(y_quarter[0])) + TOTAL_BITS'(signed'(y_quarter[1]))
               + TOTAL_BITS'(signed'(y_quarter[2])) + TOTAL_BITS'(signed'(y_quarter[3]));
      i_total <= i_quarter;
      q_total <= q_quarter;
    end
  end

  // Hypothesis choice, ties to the lower phase (X, Y, -X, -Y)
  logic [TOTAL_BITS-2:0] x_magnitude;
  logic [TOTAL_BITS-2:0] y_magnitude;
  logic                  x_negative;
  logic                  y_negative;
  logic [TOTAL_BITS-2:0] best_metric;
  logic [1:0]            best_phase;

  assign x_negative  = x_total[TOTAL_BITS-1];
  assign y_negative  = y_total[TOTAL_BITS-1];
  assign x_magnitude = x_negative ? (TOTAL_BITS-1)'(-x_total) : x_total[TOTAL_BITS-2:0];
  assign y_magnitude = y_negative ? (TOTAL_BITS-1)'(-y_total) : y_total[TOTAL_BITS-2:0];

  always_comb begin
    if (x_magnitude > y_magnitude) begin
      best_metric = x_magnitude;
      best_phase  = x_negative ? 2'd2 : 2'd0;
    end else if (y_magnitude > x_magnitude) begin
      best_metric = y_magnitude;
      best_phase  = y_negative ? 2'd3 : 2'd1;
    end else begin
      best_metric = x_magnitude;
      if (!x_negative) begin
        best_phase = 2'd0;
      end else if (!y_negative) begin
        best_phase = 2'd1;
      end else begin
        best_phase = 2'd2;
      end
    end
  end

  // Peak, phase and stamp, stage a+5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_peak  <= 1'b0;
      ev_stamp <= 17'd0;
    end else begin
      ev_valid <= valid_total;
      ev_peak  <= valid_total & (11'(best_metric) >= 11'(corr_thresh));
      ev_stamp <= stamp_total;
    end
  end

  // Phase and symbol
  logic event_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (valid_total | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_phase <= 2'd0;
      ev_i     <= 4'd0;
      ev_q     <= 4'd0;
    end else begin
      ev_phase <= best_phase;
      ev_i     <= i_total;
      ev_q     <= q_total;
    end
  end

endmodule
