// Buffer controller of one path. We pack four symbols into a word and
// register its write one cycle ahead, so the tracker sees wr_now before the
// SRAM samples the word, and wr_count advances at that edge. Reads come from
// the tracker's registered rows and its one-cycle issue. Both banks are
// captured beside their pins, and the next cycle picks the beat's symbols.
module buf_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sym_valid,
  input  logic [3:0]  sym_i,
  input  logic [3:0]  sym_q,
  input  logic [1:0]  sym_offset,
  input  logic        rd_issue,
  input  logic [9:0]  rd_row_even,
  input  logic [9:0]  rd_row_odd,
  input  logic [2:0]  rd_shift,
  output logic        wr_now,
  output logic [14:0] wr_count,
  output logic [31:0] beat_sym
);

  // Word packer, one gated byte lane per symbol slot. The SRAM takes its
  // data straight from the lanes: the next word's first symbol may load at
  // the edge that writes this word, which the SRAM's input hold covers.
  logic [31:0] wr_word;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic       lane_enable;
    logic       lane_clk;
    logic [7:0] lane_symbol;

    assign lane_enable = sym_valid & (sym_offset == 2'(lane));

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_symbol <= {sym_q, sym_i};
    end

    assign wr_word[8*lane+7:8*lane] = lane_symbol;
  end

  // Write registered one cycle ahead of the SRAM edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_now <= 1'b0;
    end else begin
      wr_now <= sym_valid & (sym_offset == 2'd3);
    end
  end

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (wr_now | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_count <= 15'd0;
    end else begin
      wr_count <= wr_count + 15'd1;
    end
  end

  // SRAM ports, the write wins the address
  logic        write_even;
  logic        write_odd;
  logic        enable_even;
  logic        enable_odd;
  logic [9:0]  addr_even;
  logic [9:0]  addr_odd;
  logic [31:0] rdata_even;
  logic [31:0] rdata_odd;

  assign write_even  = wr_now & ~wr_count[0];
  assign write_odd   = wr_now & wr_count[0];
  assign enable_even = write_even | rd_issue;
  assign enable_odd  = write_odd | rd_issue;
  assign addr_even   = write_even ? wr_count[10:1] : rd_row_even;
  assign addr_odd    = write_odd ? wr_count[10:1] : rd_row_odd;

  sram_1024x32 u_sram_even (
    .clk    (clk),
    .enable (enable_even),
    .write  (write_even),
    .addr   (addr_even),
    .wdata  (wr_word),
    .rdata  (rdata_even)
  );

  sram_1024x32 u_sram_odd (
    .clk    (clk),
    .enable (enable_odd),
    .write  (write_odd),
    .addr   (addr_odd),
    .wdata  (wr_word),
    .rdata  (rdata_odd)
  );

  // Beat control, two cycles behind the issue
  logic       read_sampled;
  logic       read_captured;
  logic [2:0] shift_sampled;
  logic [2:0] shift_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled   <= 1'b0;
      read_captured  <= 1'b0;
      shift_sampled  <= 3'd0;
      shift_captured <= 3'd0;
    end else begin
      read_sampled   <= rd_issue;
      read_captured  <= read_sampled;
      shift_sampled  <= rd_shift;
      shift_captured <= shift_sampled;
    end
  end

  // Read capture beside each SRAM, one gate per bank so that each sits by
  // its own macro
  logic        capture_even_clk;
  logic        capture_odd_clk;
  logic [31:0] capture_even;
  logic [31:0] capture_odd;

  clock_gate u_capture_even_gate (
    .clk         (clk),
    .enable      (read_sampled),
    .test_enable (scan_en),
    .gated_clk   (capture_even_clk)
  );

  clock_gate u_capture_odd_gate (
    .clk         (clk),
    .enable      (read_sampled),
    .test_enable (scan_en),
    .gated_clk   (capture_odd_clk)
  );

  always_ff @(posedge capture_even_clk) begin
    capture_even <= rdata_even;
  end

  always_ff @(posedge capture_odd_clk) begin
    capture_odd <= rdata_odd;
  end

  // Word select and symbol alignment
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [63:0] word_pair;
  logic [31:0] aligned_word;

  assign first_word   = shift_captured[2] ? capture_odd : capture_even;
  assign second_word  = shift_captured[2] ? capture_even : capture_odd;
  assign word_pair    = {second_word, first_word};
  assign aligned_word = word_pair[8*shift_captured[1:0] +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_sym <= 32'd0;
    end else begin
      beat_sym <= read_captured ? aligned_word : 32'd0;
    end
  end

endmodule
