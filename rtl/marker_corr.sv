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
  input  logic [12:0] sym_addr,
  output logic        ev_valid,
  output logic        ev_peak,
  output logic [1:0]  ev_phase,
  output logic [12:0] ev_stamp,
  output logic [3:0]  ev_i,
  output logic [3:0]  ev_q
);

endmodule
