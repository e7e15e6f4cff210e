// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int REG_CHAIN = 7;
  localparam int HISTORY = 4096;
  localparam real CORE_PERIOD_NS = 40.0;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_START_NS = 13.7;
  localparam int REPORT_LIMIT = 4;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  wire  [2:0]  in_ready;
  wire         dec_valid;
  wire  [39:0] dec_data;
  wire         dec_frame_start;
  wire         reg_ack;
  wire  [15:0] reg_rdata;

  // Test mode holds the raw resets on the flops, so both stay released
  divcomb dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (1'b1),
    .rst_reg_n       (1'b1),
    .sat0_valid      (1'b0),
    .sat0_ready      (in_ready[0]),
    .sat0_i          (4'h0),
    .sat0_q          (4'h0),
    .sat1_valid      (1'b0),
    .sat1_ready      (in_ready[1]),
    .sat1_i          (4'h0),
    .sat1_q          (4'h0),
    .ofdm_valid      (1'b0),
    .ofdm_ready      (in_ready[2]),
    .ofdm_i          (4'h0),
    .ofdm_q          (4'h0),
    .dec_valid       (dec_valid),
    .dec_ready       (1'b0),
    .dec_data        (dec_data),
    .dec_frame_start (dec_frame_start),
    .reg_req         (1'b0),
    .reg_ack         (reg_ack),
    .reg_write       (1'b0),
    .reg_addr        (8'h00),
    .reg_wdata       (16'h0000),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Settings
  int chain_length [CHAINS];
  int extra_bits = 200;
  int seed = 1;
  int length_arg;

  initial begin
    void'($value$plusargs("extra_bits=%d", extra_bits));
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", c), length_arg)) begin
        $fatal(1, "scan_shift_tb: no +chain_length%0d", c);
      end
      chain_length[c] = length_arg;
      if (chain_length[c] < 1 || chain_length[c] + extra_bits > HISTORY) begin
        $fatal(1, "scan_shift_tb: chain %0d length %0d out of range", c, chain_length[c]);
      end
    end
  end

  // Clocks, both at the shift period and out of phase
  initial begin
    #(CORE_PERIOD_NS / 2.0);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end
  initial begin
    #(REG_START_NS);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Per chain: at each falling edge, compare scan_out with the bit shifted in
  // chain_length edges earlier, then present the next bit for the rising edge
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  bit done [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : gen_chain
    wire chain_clock = (c == REG_CHAIN) ? clk_reg : clk_core;
    bit  sent [HISTORY];
    int  edge_count = 0;
    logic [31:0] state;

    always @(negedge chain_clock) begin
      if (edge_count == 0) begin
        state = (32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (c * 32'h2545_F491)) | 32'h1;
      end
      if (!done[c]) begin
        if (edge_count >= chain_length[c]) begin
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
            if (unknown[c] + mismatches[c] <= REPORT_LIMIT) begin
              $display("scan_shift_tb: chain %0d edge %0d: scan_out is %b", c, edge_count, scan_out[c]);
            end
          end else if (scan_out[c] !== sent[edge_count - chain_length[c]]) begin
            mismatches[c]++;
            if (unknown[c] + mismatches[c] <= REPORT_LIMIT) begin
              $display("scan_shift_tb: chain %0d edge %0d: scan_out %b, bit %0d in was %b", c,
                       edge_count, scan_out[c], edge_count - chain_length[c],
                       sent[edge_count - chain_length[c]]);
            end
          end
        end
        if (edge_count == chain_length[c] + extra_bits) begin
          done[c] = 1'b1;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          sent[edge_count] = state[0];
          scan_in[c] = state[0];
          edge_count++;
        end
      end
    end
  end

  // Verdict once every chain has shifted its length and the extra bits
  int failed = 0;
  int finished = 0;

  initial begin
    while (finished < CHAINS) begin
      #(CORE_PERIOD_NS);
      finished = 0;
      for (int c = 0; c < CHAINS; c++) begin
        finished += done[c];
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (compared[c] != extra_bits + 1 || mismatches[c] != 0 || unknown[c] != 0) begin
        failed++;
        $error("scan_shift_tb: chain %0d of %0d flops: %0d bits compared, %0d wrong, %0d unknown",
               c, chain_length[c], compared[c], mismatches[c], unknown[c]);
      end else begin
        $display("scan_shift_tb: chain %0d of %0d flops: %0d bits compared, all equal", c,
                 chain_length[c], compared[c]);
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  // Time limit
  initial begin
    #(HISTORY * REG_PERIOD_NS);
    $error("scan_shift_tb: time limit reached");
    $finish;
  end

endmodule
