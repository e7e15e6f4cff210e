// Symbol input port of one path
module in_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [3:0]  in_i,
  input  logic [3:0]  in_q,
  output logic        in_ready,
  output logic        sym_valid,
  output logic [3:0]  sym_i,
  output logic [3:0]  sym_q,
  output logic [16:0] sym_addr
);

  logic accept;

  assign accept = in_valid & in_ready;

  // Ready rises at the first edge after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= 1'b1;
    end
  end

  // Input register, -8 taken as -7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= accept;
    end
  end

  logic symbol_clk;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_i <= 4'd0;
      sym_q <= 4'd0;
    end else begin
      sym_i <= (in_i == 4'b1000) ? 4'b1001 : in_i;
      sym_q <= (in_q == 4'b1000) ? 4'b1001 : in_q;
    end
  end

  // Symbol address, counted behind the input register
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (sym_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_addr <= 17'd0;
    end else begin
      sym_addr <= sym_addr + 17'd1;
    end
  end

endmodule
