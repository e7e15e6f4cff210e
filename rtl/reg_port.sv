// Register port of the clk_reg domain. A rising request is captured into
// held words and raised as a request level, which crosses into clk_core. The
// done level comes back through a synchronizer and raises reg_ack with the
// read word, and the request level falls in the next cycle, so the core
// performs each access exactly once. reg_ack holds until reg_req falls and
// done has returned low.
module reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        scan_en,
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

  // Resets, both from the raw pins
  logic reg_rst_n;
  logic core_rst_n;

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // The done synchronizer is cleared by the core reset alone, so reg_ack
  // never rises for an access that a core reset has erased. A clk_reg reset
  // must not clear it, or a new request could start while the core still
  // holds done from the old one.
  logic done_sync;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk      (clk_reg),
    .rst_n    (core_rst_n),
    .data_in  (done_level),
    .data_out (done_sync)
  );

  // The core reset clears done_sync at any time against clk_reg, so only
  // reg_ack samples it directly. The request level and the read data follow
  // reg_ack, and a new request waits on this registered copy, so each
  // decision is taken in one flop.
  logic done_seen;

  always_ff @(posedge clk_reg) begin
    done_seen <= done_sync;
  end

  // Request edge. We compare reg_req with its value three edges earlier,
  // from flops without reset, so a request raised when the reset pin is
  // released still shows an edge once the synchronized reset has ended. A
  // request held high through the reset shows none.
  logic [2:0] req_history;
  logic       req_edge;
  logic       pending;
  logic       start;

  assign req_edge = reg_req & ~req_history[2];
  assign start    = (req_edge | pending) & reg_req & ~req_level & ~reg_ack & ~done_seen;

  always_ff @(posedge clk_reg) begin
    req_history <= {req_history[1:0], reg_req};
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (req_edge | pending) & reg_req & ~start;
    end
  end

  // Held words, qualified by the request level
  logic words_clk;

  clock_gate u_words_gate (
    .clk         (clk_reg),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    req_write <= reg_write;
    req_addr  <= reg_addr;
    req_wdata <= reg_wdata;
  end

  // Request level, dropped in the cycle after the acknowledge rises
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (reg_ack) begin
      req_level <= 1'b0;
    end
  end

  // Acknowledge
  logic finish;

  assign finish = req_level & ~reg_ack & done_sync;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (finish) begin
      reg_ack <= 1'b1;
    end else if (!reg_req && !done_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // Read data, taken in every cycle of the wait and last at the edge at
  // which reg_ack rises. The core holds the word from before its done level
  // rises, so that last capture is stable.
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      ((req_level & ~reg_ack) | ~reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= 16'd0;
    end else begin
      reg_rdata <= rd_word;
    end
  end

endmodule
