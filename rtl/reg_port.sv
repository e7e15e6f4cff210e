// Register port handshake in clk_reg. The reset inputs are the raw pins,
// synchronized here.
module reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        req_level,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic        done_level,
  input  logic [15:0] rd_word
);

endmodule
