// Delay tracker and the three buffer controllers, wired as in divcomb
module fill_scope (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       cfg_enable,
  input  logic [13:0]      frame_words,
  input  logic [12:0]      cfg_max_skew,
  input  logic [2:0]       cfg_ovr_en,
  input  logic [2:0][5:0]  cfg_ovr_weight,
  input  logic [2:0]       locked,
  input  logic [2:0]       lock_lost,
  input  logic [2:0]       stalled,
  input  logic [2:0]       stamp_valid,
  input  logic [2:0][16:0] stamp,
  input  logic [2:0][5:0]  wt_value,
  input  logic [2:0][16:0] wt_stamp,
  input  logic [2:0][1:0]  wt_phase,
  input  logic             credit_return,
  input  logic [2:0]       sym_valid,
  input  logic [2:0][3:0]  sym_i,
  input  logic [2:0][3:0]  sym_q,
  input  logic [2:0][1:0]  sym_offset,
  output logic [2:0][31:0] beat_sym,
  output logic             beat_valid,
  output logic             beat_frame_start,
  output logic             wt_load,
  output logic [2:0][5:0]  ld_weight,
  output logic [2:0][1:0]  ld_phase,
  output logic [2:0]       overrun,
  output logic [2:0]       st_aligned,
  output logic [2:0][12:0] st_delay
);

  logic [2:0]       wr_now;
  logic [2:0][14:0] wr_count;
  logic [2:0]       rd_issue;
  logic [2:0]       rd_fill;
  logic [2:0][9:0]  rd_row;
  logic [2:0][2:0]  rd_shift;

  for (genvar p = 0; p < 3; p++) begin : gen_buffer
    buf_ctrl u_buf_ctrl (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .sym_valid  (sym_valid[p]),
      .sym_i      (sym_i[p]),
      .sym_q      (sym_q[p]),
      .sym_offset (sym_offset[p]),
      .rd_issue   (rd_issue[p]),
      .rd_fill    (rd_fill[p]),
      .rd_row     (rd_row[p]),
      .rd_shift   (rd_shift[p]),
      .wr_now     (wr_now[p]),
      .wr_count   (wr_count[p]),
      .beat_sym   (beat_sym[p])
    );
  end

  delay_tracker u_delay_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .frame_words      (frame_words),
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
    .rd_fill          (rd_fill),
    .rd_row           (rd_row),
    .rd_shift         (rd_shift),
    .beat_valid       (beat_valid),
    .beat_frame_start (beat_frame_start),
    .wt_load          (wt_load),
    .ld_weight        (ld_weight),
    .ld_phase         (ld_phase),
    .overrun          (overrun),
    .st_aligned       (st_aligned),
    .st_delay         (st_delay)
  );

endmodule
