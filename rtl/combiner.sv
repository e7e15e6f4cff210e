// Combiner. We load the weights and phases with the frame-start beat and
// AND every weight bit with its path's enable flop, then four lanes weight,
// sum, round and saturate the beat. Valid and frame start follow the lanes'
// three stages to the output queue.
module combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       cfg_enable,
  input  logic [3:0]       cfg_out_shift,
  input  logic             beat_valid,
  input  logic             beat_frame_start,
  input  logic [2:0][31:0] beat_sym,
  input  logic             wt_load,
  input  logic [2:0][5:0]  ld_weight,
  input  logic [2:0][1:0]  ld_phase,
  output logic             comb_valid,
  output logic             comb_frame_start,
  output logic [39:0]      comb_data,
  output logic [2:0][5:0]  st_weight_used
);

  // Weight and phase registers, loaded one cycle ahead of the frame's first
  // beat at the multiply stage
  logic            weight_clk;
  logic [2:0][5:0] weight;
  logic [2:0][1:0] phase;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (wt_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
      phase  <= '0;
    end else begin
      weight <= ld_weight;
      phase  <= ld_phase;
    end
  end

  // Path enable flops. Each is its own flop beside the weights, so that a
  // later revision can rewire its D input alone.
  logic [2:0]      en_q;
  logic [2:0][5:0] weight_enabled;

  for (genvar p = 0; p < 3; p++) begin : gen_enable
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        en_q[p] <= 1'b0;
      end else begin
        en_q[p] <= cfg_enable[p];
      end
    end

    assign weight_enabled[p] = weight[p] & {6{en_q[p]}};
  end

  assign st_weight_used = weight;

  // Rounding, sampled with the products so that the half added in the sum
  // stage and the shift of the next stage come from one OUT_SHIFT value
  logic [11:0] round_half;
  logic [3:0]  product_shift;
  logic [3:0]  round_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_half    <= 12'd0;
      product_shift <= 4'd0;
      round_shift   <= 4'd0;
    end else begin
      round_half    <= (cfg_out_shift == 4'd0) ? 12'd0 : (12'd1 << (cfg_out_shift - 4'd1));
      product_shift <= cfg_out_shift;
      round_shift   <= product_shift;
    end
  end

  // Lanes
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic [2:0][7:0] lane_sym;

    for (genvar p = 0; p < 3; p++) begin : gen_path
      assign lane_sym[p] = beat_sym[p][8*lane+7:8*lane];
    end

    comb_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .sym         (lane_sym),
      .weight      (weight_enabled),
      .phase       (phase),
      .round_half  (round_half),
      .round_shift (round_shift),
      .result      (comb_data[10*lane+9:10*lane])
    );
  end

  // Valid and frame start beside the lanes
  logic [1:0] valid_stage;
  logic [1:0] frame_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage      <= 2'b00;
      frame_stage      <= 2'b00;
      comb_valid       <= 1'b0;
      comb_frame_start <= 1'b0;
    end else begin
      valid_stage      <= {valid_stage[0], beat_valid};
      frame_stage      <= {frame_stage[0], beat_frame_start};
      comb_valid       <= valid_stage[1];
      comb_frame_start <= frame_stage[1];
    end
  end

endmodule
