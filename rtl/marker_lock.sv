module marker_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] frame_len,
  input  logic [3:0]  acq_hits,
  input  logic [3:0]  loss_misses,
  input  logic [15:0] stall_limit,
  input  logic        sym_valid,
  input  logic        ev_valid,
  input  logic        ev_peak,
  input  logic [1:0]  ev_phase,
  input  logic [12:0] ev_stamp,
  input  logic [3:0]  ev_i,
  input  logic [3:0]  ev_q,
  output logic        locked,
  output logic        lock_lost,
  output logic [1:0]  phase,
  output logic        stamp_valid,
  output logic [12:0] stamp,
  output logic        q_valid,
  output logic [3:0]  q_i,
  output logic [3:0]  q_q,
  output logic        q_boundary,
  output logic        q_locked_frame,
  output logic [12:0] q_stamp,
  output logic [1:0]  q_phase
);

endmodule
