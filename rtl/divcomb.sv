// Diversity combiner top level
module divcomb #(
  parameter int MARKER_MATCH = 40
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        sat0_valid,
  output logic        sat0_ready,
  input  logic [3:0]  sat0_i,
  input  logic [3:0]  sat0_q,
  input  logic        sat1_valid,
  output logic        sat1_ready,
  input  logic [3:0]  sat1_i,
  input  logic [3:0]  sat1_q,
  input  logic        ofdm_valid,
  output logic        ofdm_ready,
  input  logic [3:0]  ofdm_i,
  input  logic [3:0]  ofdm_q,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [39:0] dec_data,
  output logic        dec_frame_start,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Core reset
  logic rst_n;

  reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // Register port and register file
  logic        req_level;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [15:0] req_wdata;
  logic        done_level;
  logic [15:0] rd_word;

  logic [2:0]  cfg_enable;
  logic [15:0] cfg_frame_len;
  logic [9:0]  cfg_corr_thresh;
  logic [3:0]  cfg_acq_hits;
  logic [3:0]  cfg_loss_misses;
  logic [12:0] cfg_max_skew;
  logic [15:0] cfg_stall_limit;
  logic [3:0]  cfg_out_shift;
  logic [2:0]  cfg_ovr_en;
  logic [17:0] cfg_ovr_weight;

  logic [2:0]       locked;
  logic [2:0]       lock_lost;
  logic [2:0]       aligned;
  logic [2:0][5:0]  weight_used;
  logic [2:0][5:0]  meas_weight;
  logic [2:0][12:0] delay;
  logic [2:0][1:0]  phase;

  reg_port u_reg_port (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .done_level (done_level),
    .rd_word    (rd_word)
  );

  reg_file #(
    .MATCH (MARKER_MATCH)
  ) u_reg_file (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .req_level       (req_level),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .done_level      (done_level),
    .rd_word         (rd_word),
    .cfg_enable      (cfg_enable),
    .cfg_frame_len   (cfg_frame_len),
    .cfg_corr_thresh (cfg_corr_thresh),
    .cfg_acq_hits    (cfg_acq_hits),
    .cfg_loss_misses (cfg_loss_misses),
    .cfg_max_skew    (cfg_max_skew),
    .cfg_stall_limit (cfg_stall_limit),
    .cfg_out_shift   (cfg_out_shift),
    .cfg_ovr_en      (cfg_ovr_en),
    .cfg_ovr_weight  (cfg_ovr_weight),
    .st_locked       (locked),
    .st_aligned      (aligned),
    .st_lock_lost    (lock_lost),
    .st_weight_used  (weight_used),
    .st_weight_meas  (meas_weight),
    .st_delay        (delay),
    .st_phase        (phase)
  );

  // Per-path signals, index 0 sat0, 1 sat1, 2 ofdm
  logic [2:0]       sym_valid;
  logic [2:0][3:0]  sym_i;
  logic [2:0][3:0]  sym_q;
  logic [2:0][16:0] sym_addr;

  logic [2:0]       ev_valid;
  logic [2:0]       ev_peak;
  logic [2:0][1:0]  ev_phase;
  logic [2:0][16:0] ev_stamp;
  logic [2:0][3:0]  ev_i;
  logic [2:0][3:0]  ev_q;

  logic [2:0]       stalled;
  logic [2:0]       stamp_valid;
  logic [2:0][16:0] stamp;
  logic [2:0]       q_valid;
  logic [2:0][3:0]  q_i;
  logic [2:0][3:0]  q_q;
  logic [2:0]       q_boundary;
  logic [2:0]       q_window;
  logic [2:0]       q_window_end;
  logic [2:0]       q_locked_frame;
  logic [2:0][16:0] q_stamp;
  logic [2:0][1:0]  q_phase;

  logic [2:0][5:0]  wt_value;
  logic [2:0][16:0] wt_stamp;
  logic [2:0][1:0]  wt_phase;

  logic [2:0]       wr_now;
  logic [2:0][14:0] wr_count;
  logic [2:0]       rd_issue;
  logic [2:0][9:0]  rd_row_even;
  logic [2:0][9:0]  rd_row_odd;
  logic [2:0][2:0]  rd_shift;
  logic [2:0][31:0] beat_sym;

  // Path sat0
  in_port u_in_port_sat0 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sat0_valid),
    .in_i      (sat0_i),
    .in_q      (sat0_q),
    .in_ready  (sat0_ready),
    .sym_valid (sym_valid[0]),
    .sym_i     (sym_i[0]),
    .sym_q     (sym_q[0]),
    .sym_addr  (sym_addr[0])
  );

  marker_corr #(
    .MATCH (MARKER_MATCH)
  ) u_marker_corr_sat0 (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .corr_thresh (cfg_corr_thresh),
    .sym_valid   (sym_valid[0]),
    .sym_i       (sym_i[0]),
    .sym_q       (sym_q[0]),
    .sym_addr    (sym_addr[0]),
    .ev_valid    (ev_valid[0]),
    .ev_peak     (ev_peak[0]),
    .ev_phase    (ev_phase[0]),
    .ev_stamp    (ev_stamp[0]),
    .ev_i        (ev_i[0]),
    .ev_q        (ev_q[0])
  );

  marker_lock u_marker_lock_sat0 (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_len      (cfg_frame_len),
    .acq_hits       (cfg_acq_hits),
    .loss_misses    (cfg_loss_misses),
    .stall_limit    (cfg_stall_limit),
    .sym_valid      (sym_valid[0]),
    .ev_valid       (ev_valid[0]),
    .ev_peak        (ev_peak[0]),
    .ev_phase       (ev_phase[0]),
    .ev_stamp       (ev_stamp[0]),
    .ev_i           (ev_i[0]),
    .ev_q           (ev_q[0]),
    .locked         (locked[0]),
    .lock_lost      (lock_lost[0]),
    .stalled        (stalled[0]),
    .phase          (phase[0]),
    .stamp_valid    (stamp_valid[0]),
    .stamp          (stamp[0]),
    .q_valid        (q_valid[0]),
    .q_i            (q_i[0]),
    .q_q            (q_q[0]),
    .q_boundary     (q_boundary[0]),
    .q_window       (q_window[0]),
    .q_window_end   (q_window_end[0]),
    .q_locked_frame (q_locked_frame[0]),
    .q_stamp        (q_stamp[0]),
    .q_phase        (q_phase[0])
  );

  quality_est u_quality_est_sat0 (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_len      (cfg_frame_len),
    .q_valid        (q_valid[0]),
    .q_i            (q_i[0]),
    .q_q            (q_q[0]),
    .q_boundary     (q_boundary[0]),
    .q_window       (q_window[0]),
    .q_window_end   (q_window_end[0]),
    .q_locked_frame (q_locked_frame[0]),
    .q_stamp        (q_stamp[0]),
    .q_phase        (q_phase[0]),
    .wt_valid       (),
    .wt_value       (wt_value[0]),
    .wt_stamp       (wt_stamp[0]),
    .wt_phase       (wt_phase[0]),
    .meas_weight    (meas_weight[0])
  );

  buf_ctrl u_buf_ctrl_sat0 (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sym_valid   (sym_valid[0]),
    .sym_i       (sym_i[0]),
    .sym_q       (sym_q[0]),
    .sym_offset  (sym_addr[0][1:0]),
    .rd_issue    (rd_issue[0]),
    .rd_row_even (rd_row_even[0]),
    .rd_row_odd  (rd_row_odd[0]),
    .rd_shift    (rd_shift[0]),
    .wr_now      (wr_now[0]),
    .wr_count    (wr_count[0]),
    .beat_sym    (beat_sym[0])
  );

  // Path sat1
  in_port u_in_port_sat1 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sat1_valid),
    .in_i      (sat1_i),
    .in_q      (sat1_q),
    .in_ready  (sat1_ready),
    .sym_valid (sym_valid[1]),
    .sym_i     (sym_i[1]),
    .sym_q     (sym_q[1]),
    .sym_addr  (sym_addr[1])
  );

  marker_corr #(
    .MATCH (MARKER_MATCH)
  ) u_marker_corr_sat1 (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .corr_thresh (cfg_corr_thresh),
    .sym_valid   (sym_valid[1]),
    .sym_i       (sym_i[1]),
    .sym_q       (sym_q[1]),
    .sym_addr    (sym_addr[1]),
    .ev_valid    (ev_valid[1]),
    .ev_peak     (ev_peak[1]),
    .ev_phase    (ev_phase[1]),
    .ev_stamp    (ev_stamp[1]),
    .ev_i        (ev_i[1]),
    .ev_q        (ev_q[1])
  );

  marker_lock u_marker_lock_sat1 (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_len      (cfg_frame_len),
    .acq_hits       (cfg_acq_hits),
    .loss_misses    (cfg_loss_misses),
    .stall_limit    (cfg_stall_limit),
    .sym_valid      (sym_valid[1]),
    .ev_valid       (ev_valid[1]),
    .ev_peak        (ev_peak[1]),
    .ev_phase       (ev_phase[1]),
    .ev_stamp       (ev_stamp[1]),
    .ev_i           (ev_i[1]),
    .ev_q           (ev_q[1]),
    .locked         (locked[1]),
    .lock_lost      (lock_lost[1]),
    .stalled        (stalled[1]),
    .phase          (phase[1]),
    .stamp_valid    (stamp_valid[1]),
    .stamp          (stamp[1]),
    .q_valid        (q_valid[1]),
    .q_i            (q_i[1]),
    .q_q            (q_q[1]),
    .q_boundary     (q_boundary[1]),
    .q_window       (q_window[1]),
    .q_window_end   (q_window_end[1]),
    .q_locked_frame (q_locked_frame[1]),
    .q_stamp        (q_stamp[1]),
    .q_phase        (q_phase[1])
  );

  quality_est u_quality_est_sat1 (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_len      (cfg_frame_len),
    .q_valid        (q_valid[1]),
    .q_i            (q_i[1]),
    .q_q            (q_q[1]),
    .q_boundary     (q_boundary[1]),
    .q_window       (q_window[1]),
    .q_window_end   (q_window_end[1]),
    .q_locked_frame (q_locked_frame[1]),
    .q_stamp        (q_stamp[1]),
    .q_phase        (q_phase[1]),
    .wt_valid       (),
    .wt_value       (wt_value[1]),
    .wt_stamp       (wt_stamp[1]),
    .wt_phase       (wt_phase[1]),
    .meas_weight    (meas_weight[1])
  );

  buf_ctrl u_buf_ctrl_sat1 (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sym_valid   (sym_valid[1]),
    .sym_i       (sym_i[1]),
    .sym_q       (sym_q[1]),
    .sym_offset  (sym_addr[1][1:0]),
    .rd_issue    (rd_issue[1]),
    .rd_row_even (rd_row_even[1]),
    .rd_row_odd  (rd_row_odd[1]),
    .rd_shift    (rd_shift[1]),
    .wr_now      (wr_now[1]),
    .wr_count    (wr_count[1]),
    .beat_sym    (beat_sym[1])
  );

  // Path ofdm
  in_port u_in_port_ofdm (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ofdm_valid),
    .in_i      (ofdm_i),
    .in_q      (ofdm_q),
    .in_ready  (ofdm_ready),
    .sym_valid (sym_valid[2]),
    .sym_i     (sym_i[2]),
    .sym_q     (sym_q[2]),
    .sym_addr  (sym_addr[2])
  );

  marker_corr #(
    .MATCH (MARKER_MATCH)
  ) u_marker_corr_ofdm (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .corr_thresh (cfg_corr_thresh),
    .sym_valid   (sym_valid[2]),
    .sym_i       (sym_i[2]),
    .sym_q       (sym_q[2]),
    .sym_addr    (sym_addr[2]),
    .ev_valid    (ev_valid[2]),
    .ev_peak     (ev_peak[2]),
    .ev_phase    (ev_phase[2]),
    .ev_stamp    (ev_stamp[2]),
    .ev_i        (ev_i[2]),
    .ev_q        (ev_q[2])
  );

  marker_lock u_marker_lock_ofdm (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_len      (cfg_frame_len),
    .acq_hits       (cfg_acq_hits),
    .loss_misses    (cfg_loss_misses),
    .stall_limit    (cfg_stall_limit),
    .sym_valid      (sym_valid[2]),
    .ev_valid       (ev_valid[2]),
    .ev_peak        (ev_peak[2]),
    .ev_phase       (ev_phase[2]),
    .ev_stamp       (ev_stamp[2]),
    .ev_i           (ev_i[2]),
    .ev_q           (ev_q[2]),
    .locked         (locked[2]),
    .lock_lost      (lock_lost[2]),
    .stalled        (stalled[2]),
    .phase          (phase[2]),
    .stamp_valid    (stamp_valid[2]),
    .stamp          (stamp[2]),
    .q_valid        (q_valid[2]),
    .q_i            (q_i[2]),
    .q_q            (q_q[2]),
    .q_boundary     (q_boundary[2]),
    .q_window       (q_window[2]),
    .q_window_end   (q_window_end[2]),
    .q_locked_frame (q_locked_frame[2]),
    .q_stamp        (q_stamp[2]),
    .q_phase        (q_phase[2])
  );

  quality_est u_quality_est_ofdm (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_len      (cfg_frame_len),
    .q_valid        (q_valid[2]),
    .q_i            (q_i[2]),
    .q_q            (q_q[2]),
    .q_boundary     (q_boundary[2]),
    .q_window       (q_window[2]),
    .q_window_end   (q_window_end[2]),
    .q_locked_frame (q_locked_frame[2]),
    .q_stamp        (q_stamp[2]),
    .q_phase        (q_phase[2]),
    .wt_valid       (),
    .wt_value       (wt_value[2]),
    .wt_stamp       (wt_stamp[2]),
    .wt_phase       (wt_phase[2]),
    .meas_weight    (meas_weight[2])
  );

  buf_ctrl u_buf_ctrl_ofdm (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sym_valid   (sym_valid[2]),
    .sym_i       (sym_i[2]),
    .sym_q       (sym_q[2]),
    .sym_offset  (sym_addr[2][1:0]),
    .rd_issue    (rd_issue[2]),
    .rd_row_even (rd_row_even[2]),
    .rd_row_odd  (rd_row_odd[2]),
    .rd_shift    (rd_shift[2]),
    .wr_now      (wr_now[2]),
    .wr_count    (wr_count[2]),
    .beat_sym    (beat_sym[2])
  );

  // Delay tracker. Its overrun pulses drop the path inside the tracker and
  // stay unconnected here until the status register takes them.
  logic             beat_valid;
  logic             beat_frame_start;
  logic             wt_load;
  logic [2:0][5:0]  ld_weight;
  logic [2:0][1:0]  ld_phase;
  logic             credit_return;

  delay_tracker u_delay_tracker (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .frame_words      (cfg_frame_len[15:2]),
    .cfg_max_skew     (cfg_max_skew),
    .cfg_ovr_en       (cfg_ovr_en),
    .cfg_ovr_weight   (cfg_ovr_weight),
    .locked           (locked),
    .lock_lost        (lock_lost),
    .stalled          (stalled),
    .stamp_valid      (stamp_valid),
    .stamp            (stamp),
    .wt_value         (wt_value),
    .wt_stamp         (wt_stamp),
    .wt_phase         (wt_phase),
    .wr_now           (wr_now),
    .wr_count         (wr_count),
    .credit_return    (credit_return),
    .rd_issue         (rd_issue),
    .rd_row_even      (rd_row_even),
    .rd_row_odd       (rd_row_odd),
    .rd_shift         (rd_shift),
    .beat_valid       (beat_valid),
    .beat_frame_start (beat_frame_start),
    .wt_load          (wt_load),
    .ld_weight        (ld_weight),
    .ld_phase         (ld_phase),
    .overrun          (),
    .st_aligned       (aligned),
    .st_delay         (delay)
  );

  // Combiner and output queue
  logic        comb_valid;
  logic        comb_frame_start;
  logic [39:0] comb_data;

  combiner u_combiner (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_out_shift    (cfg_out_shift),
    .beat_valid       (beat_valid),
    .beat_frame_start (beat_frame_start),
    .beat_sym         (beat_sym),
    .wt_load          (wt_load),
    .ld_weight        (ld_weight),
    .ld_phase         (ld_phase),
    .comb_valid       (comb_valid),
    .comb_frame_start (comb_frame_start),
    .comb_data        (comb_data),
    .st_weight_used   (weight_used)
  );

  out_fifo u_out_fifo (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .comb_valid       (comb_valid),
    .comb_frame_start (comb_frame_start),
    .comb_data        (comb_data),
    .dec_ready        (dec_ready),
    .dec_valid        (dec_valid),
    .dec_frame_start  (dec_frame_start),
    .dec_data         (dec_data),
    .credit_return    (credit_return)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
