module reg_file #(
  parameter int MATCH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_level,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic        done_level,
  output logic [15:0] rd_word,
  output logic [2:0]  cfg_enable,
  output logic [15:0] cfg_frame_len,
  output logic [9:0]  cfg_corr_thresh,
  output logic [3:0]  cfg_acq_hits,
  output logic [3:0]  cfg_loss_misses,
  output logic [12:0] cfg_max_skew,
  output logic [15:0] cfg_stall_limit,
  output logic [3:0]  cfg_out_shift,
  output logic [2:0]  cfg_ovr_en,
  output logic [17:0] cfg_ovr_weight,
  input  logic [2:0]  st_locked,
  input  logic [2:0]  st_aligned,
  input  logic [2:0]  st_lock_lost,
  input  logic [17:0] st_weight_used,
  input  logic [17:0] st_weight_meas,
  input  logic [38:0] st_delay,
  input  logic [5:0]  st_phase
);

endmodule
