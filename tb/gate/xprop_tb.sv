// Unknown values at the control outputs of the gate-level netlist after reset
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 9.615;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_START_NS = 13.7;
  localparam int SYMBOL_DEPTH = 65536;
  localparam int WRITE_DEPTH = 256;
  localparam int ACCESS_LIMIT = 64;

  // Cycles after a reset ends before its outputs are judged
  localparam int SETTLE_CYCLES = 4;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic [2:0]  in_valid = 3'b000;
  logic [3:0]  in_i [3];
  logic [3:0]  in_q [3];
  wire  [2:0]  in_ready;
  wire         dec_valid;
  logic        dec_ready = 1'b1;
  wire  [39:0] dec_data;
  wire         dec_frame_start;
  logic        reg_req = 1'b0;
  wire         reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [15:0] reg_wdata = 16'h0000;
  wire  [15:0] reg_rdata;
  wire  [7:0]  scan_out;

  divcomb dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .sat0_valid      (in_valid[0]),
    .sat0_ready      (in_ready[0]),
    .sat0_i          (in_i[0]),
    .sat0_q          (in_q[0]),
    .sat1_valid      (in_valid[1]),
    .sat1_ready      (in_ready[1]),
    .sat1_i          (in_i[1]),
    .sat1_q          (in_q[1]),
    .ofdm_valid      (in_valid[2]),
    .ofdm_ready      (in_ready[2]),
    .ofdm_i          (in_i[2]),
    .ofdm_q          (in_q[2]),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_frame_start (dec_frame_start),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // Settings
  string case_folder = "tests/cases/latency/";
  int    run_cycles = 4000;
  int    min_beats = 1;
  bit    burst = 1'b0;

  // Case data: register writes {address, data} and symbols {idle cycles, q, i}
  logic [23:0] write_list [WRITE_DEPTH];
  logic [31:0] sat0_list [SYMBOL_DEPTH];
  logic [31:0] sat1_list [SYMBOL_DEPTH];
  logic [31:0] ofdm_list [SYMBOL_DEPTH];

  function automatic logic [31:0] symbol_word(int path, int index);
    case (path)
      0: return sat0_list[index];
      1: return sat1_list[index];
      default: return ofdm_list[index];
    endcase
  endfunction

  // Clocks
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end
  initial begin
    #(REG_START_NS);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Judging starts a few cycles after each reset ends
  int  core_released = 0;
  int  reg_released = 0;
  int  failures = 0;
  int  core_checks = 0;
  int  reg_checks = 0;
  int  beats = 0;
  int  beat_checks = 0;
  int  reads = 0;

  // Faults by kind: count, first and last time
  int    fault_count [string];
  real   fault_first [string];
  real   fault_last [string];
  string fault_value [string];

  function automatic void report(string fault, string value);
    failures++;
    if (!fault_count.exists(fault)) begin
      fault_count[fault] = 0;
      fault_first[fault] = $realtime;
      fault_value[fault] = value;
    end
    fault_count[fault]++;
    fault_last[fault] = $realtime;
  endfunction

  always @(negedge clk_core) begin
    core_released = (rst_core_n === 1'b1) ? core_released + 1 : 0;
    if (core_released > SETTLE_CYCLES) begin
      core_checks++;
      if ($isunknown(in_ready)) report("ready unknown", $sformatf("%b", in_ready));
      if ($isunknown(dec_valid)) report("dec_valid unknown", $sformatf("%b", dec_valid));
      if ($isunknown(dec_frame_start)) report("dec_frame_start unknown", $sformatf("%b", dec_frame_start));
      if ($isunknown(scan_out)) report("scan_out unknown", $sformatf("%b", scan_out));
      if (dec_valid === 1'b1) begin
        beat_checks++;
        if ($isunknown(dec_data)) report("dec_data unknown with dec_valid", $sformatf("%h", dec_data));
      end
    end
  end

  always @(negedge clk_reg) begin
    reg_released = (rst_reg_n === 1'b1) ? reg_released + 1 : 0;
    if (reg_released > SETTLE_CYCLES) begin
      reg_checks++;
      if ($isunknown(reg_ack)) report("reg_ack unknown", $sformatf("%b", reg_ack));
    end
  end

  // Decoder and symbol sources
  int  symbol_next [3] = '{0, 0, 0};
  int  symbol_count [3];
  int  present_at [3];
  int  core_cycle = 0;
  bit  running = 1'b0;

  always @(posedge clk_core) begin
    if (running) begin
      if (dec_valid === 1'b1 && dec_ready) begin
        beats++;
      end
      for (int p = 0; p < 3; p++) begin
        if (in_valid[p] && in_ready[p] === 1'b1) begin
          symbol_next[p]++;
          present_at[p] = core_cycle + 1 + (burst ? 0 : int'(symbol_word(p, symbol_next[p]) >> 8));
        end
      end
      core_cycle++;
    end
  end

  always @(negedge clk_core) begin
    for (int p = 0; p < 3; p++) begin
      if (running && symbol_next[p] < symbol_count[p] && core_cycle >= present_at[p]) begin
        in_valid[p] = 1'b1;
        in_i[p] = symbol_word(p, symbol_next[p]) & 32'hF;
        in_q[p] = (symbol_word(p, symbol_next[p]) >> 4) & 32'hF;
      end else begin
        in_valid[p] = 1'b0;
        in_i[p] = 4'h0;
        in_q[p] = 4'h0;
      end
    end
  end

  // Four-phase register access
  task automatic register_access(bit write, logic [7:0] address, logic [15:0] data);
    int waited = 0;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      report($sformatf("no reg_ack at address %02h", address), $sformatf("%b", reg_ack));
    end else if (!write) begin
      reads++;
      if ($isunknown(reg_rdata)) report($sformatf("reg_rdata unknown at address %02h", address), $sformatf("%h", reg_rdata));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      report($sformatf("reg_ack not falling at address %02h", address), $sformatf("%b", reg_ack));
    end
  endtask

  // From the unknown start: both resets asserted, released, then the case runs
  initial begin
    void'($value$plusargs("case=%s", case_folder));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("min_beats=%d", min_beats));
    burst = $test$plusargs("burst");
    for (int k = 0; k < WRITE_DEPTH; k++) write_list[k] = '1;
    for (int k = 0; k < SYMBOL_DEPTH; k++) begin
      sat0_list[k] = '1;
      sat1_list[k] = '1;
      ofdm_list[k] = '1;
    end
    $readmemh({case_folder, "regs.hex"}, write_list);
    $readmemh({case_folder, "sat0.hex"}, sat0_list);
    $readmemh({case_folder, "sat1.hex"}, sat1_list);
    $readmemh({case_folder, "ofdm.hex"}, ofdm_list);
    for (int p = 0; p < 3; p++) begin
      symbol_count[p] = 0;
      while (symbol_count[p] < SYMBOL_DEPTH && !(&symbol_word(p, symbol_count[p]))) begin
        symbol_count[p]++;
      end
      present_at[p] = burst ? 0 : int'(symbol_word(p, 0) >> 8);
    end
    if (symbol_count[0] == 0 || symbol_count[1] == 0 || symbol_count[2] == 0) begin
      $fatal(1, "xprop_tb: no symbols in %s", case_folder);
    end

    repeat (8) @(posedge clk_core);
    repeat (2) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    #(REG_PERIOD_NS * 1.3);
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk_reg);

    register_access(1'b0, 8'h00, 16'h0000);
    for (int k = 0; k < WRITE_DEPTH && !(&write_list[k]); k++) begin
      register_access(1'b1, write_list[k][23:16], write_list[k][15:0]);
    end
    @(negedge clk_core);
    running = 1'b1;
    while (core_cycle < run_cycles) begin
      @(posedge clk_core);
    end
    register_access(1'b0, 8'h0B, 16'h0000);

    $display("xprop_tb: %0d clk_core and %0d clk_reg cycles judged, %0d beats (%0d cycles with dec_valid), %0d reads",
             core_checks, reg_checks, beats, beat_checks, reads);
    $display("xprop_tb: symbols taken %0d %0d %0d", symbol_next[0], symbol_next[1], symbol_next[2]);
    if (beats < min_beats) begin
      report($sformatf("fewer beats than %0d", min_beats), $sformatf("%0d", beats));
    end
    foreach (fault_count[name]) begin
      $display("xprop_tb: %s in %0d cycles, %0.1f to %0.1f ns, first %s", name,
               fault_count[name], fault_first[name], fault_last[name], fault_value[name]);
    end
    if (failures) begin
      $error("xprop_tb: %0d faults", failures);
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
