module quality_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] frame_len,
  input  logic        q_valid,
  input  logic [3:0]  q_i,
  input  logic [3:0]  q_q,
  input  logic        q_boundary,
  input  logic        q_locked_frame,
  input  logic [12:0] q_stamp,
  input  logic [1:0]  q_phase,
  output logic        wt_valid,
  output logic [5:0]  wt_value,
  output logic [12:0] wt_stamp,
  output logic [1:0]  wt_phase,
  output logic        pend,
  output logic [12:0] pend_stamp,
  output logic [5:0]  meas_weight
);

endmodule
