// Symbol input port of one path
module in_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [3:0]  in_i,
  input  logic [3:0]  in_q,
  output logic        in_ready,
  output logic        sym_valid,
  output logic [3:0]  sym_i,
  output logic [3:0]  sym_q,
  output logic [12:0] sym_addr
);

endmodule
