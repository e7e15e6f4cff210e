// Top-level testbench of divcomb, driven by the reference model's case files
`timescale 1ns/1ps

module divcomb_tb;

  // Case file sizes
  localparam int SYMBOL_DEPTH = 262144;
  localparam int BEAT_DEPTH   = 65536;
  localparam int EVENT_DEPTH  = 4096;
  localparam int WRITE_DEPTH  = 256;
  localparam int MARK_DEPTH   = 256;
  localparam int QUEUE_DEPTH  = 64;

  // Clocks
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_START_NS  = 13.7;

  // Register map
  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_CTRL        = 8'h01;
  localparam logic [7:0]  ADDR_FRAME_LEN   = 8'h02;
  localparam logic [7:0]  ADDR_CORR_THRESH = 8'h03;
  localparam logic [7:0]  ADDR_LOCK_CFG    = 8'h04;
  localparam logic [7:0]  ADDR_MAX_SKEW    = 8'h05;
  localparam logic [7:0]  ADDR_STALL_LIMIT = 8'h06;
  localparam logic [7:0]  ADDR_OUT_SHIFT   = 8'h07;
  localparam logic [7:0]  ADDR_STATUS      = 8'h0B;
  localparam logic [7:0]  ADDR_LAST        = 8'h12;
  localparam logic [15:0] ID_VALUE         = 16'hDC01;

  // Event kinds
  localparam logic [7:0] EVENT_WRITE      = 8'h01;
  localparam logic [7:0] EVENT_READ       = 8'h02;
  localparam logic [7:0] EVENT_CORE_RESET = 8'h04;
  localparam logic [7:0] EVENT_REG_RESET  = 8'h05;
  localparam logic [7:0] EVENT_STALL      = 8'h06;
  localparam logic [7:0] EVENT_END        = 8'h07;

  // Read checks
  localparam int CHECK_NONE   = 0;
  localparam int CHECK_EQUAL  = 1;
  localparam int CHECK_EITHER = 2;
  localparam int CHECK_THRESH = 3;

  // Register master states
  localparam int MASTER_IDLE = 0;
  localparam int MASTER_WAIT_ACK = 1;
  localparam int MASTER_WAIT_DROP = 2;
  localparam int MASTER_HOLD = 3;

  // Handshake limits in clk_reg cycles
  localparam int ACCESS_LIMIT = 64;
  localparam int DROP_LIMIT   = 32;

  // Largest ready-to-beat latency that still counts as the queue being
  // served (7 cycles plus two write conflicts in the issue cycle)
  localparam int STARVE_LIMIT = 9;
  localparam int PLAIN_LATENCY = 7;
  localparam int LATENCY_REPORTS = 20;
  localparam int CREDITS = 12;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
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
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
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
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_folder = "";
  real   core_period_ns = 9.615;
  int    stall_percent = 0;
  int    seed = 1;
  int    sweep_steps = 0;
  bit    sweep_core = 1'b0;
  bit    sweep_reg = 1'b0;
  bit    sweep_held = 1'b0;
  bit    register_checks = 1'b0;
  bit    measure_throughput = 1'b0;
  bit    latency_required = 1'b0;
  bit    settings_ready = 1'b0;

  // Case data
  logic [23:0] write_list  [WRITE_DEPTH];
  logic [31:0] sat0_list   [SYMBOL_DEPTH];
  logic [31:0] sat1_list   [SYMBOL_DEPTH];
  logic [31:0] ofdm_list   [SYMBOL_DEPTH];
  logic [79:0] expect_list [BEAT_DEPTH];
  logic [63:0] event_list  [EVENT_DEPTH];
  int write_count = 0;
  int symbol_count [3];
  int expect_end = 0;
  int event_count = 0;
  int mark_index [MARK_DEPTH];
  int mark_count = 0;
  int beat_total = 0;
  int core_reset_events = 0;
  int end_cycle = -1;

  // Verdict
  int    error_count = 0;
  string first_error = "";
  bit    finished = 1'b0;
  bit    judging = 1'b0;

  // Stimulus timing
  bit running = 1'b0;
  bit start_request = 1'b0;
  bit stimulus_done = 1'b0;
  int stim_cycle = -1;
  int final_cycle = -1;
  int unsigned core_edges = 0;
  int unsigned core_release_edge = 0;
  realtime core_assert_time = 0.0;
  bit core_released_once = 1'b0;
  int core_release_cycle = -1;
  int reg_release_cycle = -1;
  int stall_until = -1;
  int random_stall_left = 0;
  int event_next = 0;
  int core_resets_seen = 0;

  // Symbol sources
  int symbol_next [3];
  int present_at [3];
  int accepted_count [3];

  // Scoreboard
  int  beat_ptr = 0;
  int  segment = 0;
  int  segment_end = 0;
  bit  scoreboard_closed = 1'b0;
  int  beats_received = 0;
  int  beats_lost = 0;
  bit  hold_pending = 1'b0;
  logic [39:0] hold_data = '0;
  logic hold_frame_start = 1'b0;
  logic ready_seen [3];
  int  starve_reported = -1;

  // Latency samples, by beat index
  bit latency_started [BEAT_DEPTH];
  int latency_next = 0;
  int latency_skipped = 0;
  int latency_reported = 0;
  int latency_samples = 0;
  int latency_max = 0;
  int latency_min = 0;

  // Throughput
  int frame_starts_seen = 0;
  int steady_first_cycle = 0;
  int steady_first_beat = 0;
  int steady_last_cycle = 0;
  int steady_last_beat = 0;

  // Register master queue
  bit          queue_write  [QUEUE_DEPTH];
  logic [7:0]  queue_addr   [QUEUE_DEPTH];
  logic [15:0] queue_data   [QUEUE_DEPTH];
  int          queue_check  [QUEUE_DEPTH];
  logic [15:0] queue_expect [QUEUE_DEPTH];
  logic [15:0] queue_alt    [QUEUE_DEPTH];
  int          queue_ticket [QUEUE_DEPTH];
  bit          queue_hold   [QUEUE_DEPTH];
  int queue_head = 0;
  int queue_tail = 0;
  int tickets_issued = 0;
  int tickets_done = 0;
  logic [15:0] ticket_rdata [QUEUE_DEPTH];
  bit          ticket_given_up [QUEUE_DEPTH];

  // Register master state
  int   master_state = MASTER_IDLE;
  bit   hold_release = 1'b0;
  int   current_slot = 0;
  bit   post_reset_access = 1'b0;
  int   access_cycles = 0;
  int   drop_cycles = 0;
  logic ack_prev = 1'b0;
  bit   reg_reset_since_edge = 1'b0;
  int   accesses_done = 0;
  int   accesses_given_up = 0;
  int   accesses_after_reset = 0;
  int   symbols_after_reset = 0;

  // Error reporting
  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 10) begin
      $display("ERROR at %0t, cycle %0d: %s", $realtime, stim_cycle, message);
    end
  endfunction

  function automatic void finish_run();
    real cycles_per_symbol;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("beats received %0d of %0d, lost to core resets %0d, register accesses %0d (%0d given up)",
             beats_received, beat_total, beats_lost, accesses_done, accesses_given_up);
    $display("accesses started in the first clk_reg cycle after a reset %0d, core resets of the case ended with a symbol presented %0d of %0d",
             accesses_after_reset, symbols_after_reset, core_resets_seen);
    if (latency_samples > 0) begin
      $display("latency samples %0d, smallest %0d, largest %0d cycles", latency_samples, latency_min,
               latency_max);
      $display("FIGURE ready_to_beat_cycles %0d", latency_max);
    end
    if (latency_skipped > 0) begin
      $display("latency samples not measured, decoder not ready throughout: %0d", latency_skipped);
    end
    if (latency_samples == 0 && latency_required && error_count == 0) begin
      fail("no latency sample was taken");
    end
    if (measure_throughput) begin
      if (steady_last_beat > steady_first_beat) begin
        cycles_per_symbol = real'(steady_last_cycle - steady_first_cycle)
                          / real'(4 * (steady_last_beat - steady_first_beat));
        $display("FIGURE cycles_per_symbol %0.3f", cycles_per_symbol);
      end else if (error_count == 0) begin
        fail("too few combined frames to measure the throughput");
      end
    end
    if (final_cycle > 0) begin
      $display("FIGURE cycles %0d", final_cycle);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", first_error, error_count);
    end
    $finish;
  endfunction

  // Stop early once the failure is clear
  always @(posedge clk_core) begin
    if (error_count >= 10) begin
      finish_run();
    end
  end

  // Reset value of each register (CHECK_THRESH marks the correlator threshold)
  function automatic logic [15:0] reset_value(logic [7:0] address);
    case (address)
      8'h00: return ID_VALUE;
      8'h01: return 16'h0007;
      8'h02: return 16'h4000;
      8'h04: return 16'h0033;
      8'h05: return 16'h0800;
      8'h06: return 16'h0400;
      8'h07: return 16'h0006;
      default: return 16'h0000;
    endcase
  endfunction

  // Bits that a write can set in each read-write register
  function automatic logic [15:0] write_mask(logic [7:0] address);
    case (address)
      8'h01: return 16'h0007;
      8'h02: return 16'hFFFC;
      8'h03: return 16'h03FF;
      8'h04: return 16'h00FF;
      8'h05: return 16'h1FFF;
      8'h06: return 16'hFFFF;
      8'h07: return 16'h000F;
      8'h08, 8'h09, 8'h0A: return 16'h007F;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] stored_value(logic [7:0] address, logic [15:0] data);
    logic [15:0] value;
    value = data & write_mask(address);
    if (address == ADDR_OUT_SHIFT && value > 16'd10) begin
      value = 16'd10;
    end
    return value;
  endfunction

  // Case files
  function automatic logic [31:0] symbol_word(int path, int index);
    case (path)
      0: return sat0_list[index];
      1: return sat1_list[index];
      default: return ofdm_list[index];
    endcase
  endfunction

  function automatic int symbol_idle(int path, int index);
    logic [31:0] word;
    word = symbol_word(path, index);
    return int'(word[31:8]);
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string path;
    for (int k = 0; k < WRITE_DEPTH; k++) write_list[k] = '1;
    for (int k = 0; k < SYMBOL_DEPTH; k++) begin
      sat0_list[k] = '1;
      sat1_list[k] = '1;
      ofdm_list[k] = '1;
    end
    for (int k = 0; k < BEAT_DEPTH; k++) expect_list[k] = '1;
    for (int k = 0; k < EVENT_DEPTH; k++) event_list[k] = '1;

    path = {case_folder, "regs.hex"};
    if (!file_exists(path)) fail({"case file missing: ", path});
    else $readmemh(path, write_list);
    path = {case_folder, "sat0.hex"};
    if (!file_exists(path)) fail({"case file missing: ", path});
    else $readmemh(path, sat0_list);
    path = {case_folder, "sat1.hex"};
    if (!file_exists(path)) fail({"case file missing: ", path});
    else $readmemh(path, sat1_list);
    path = {case_folder, "ofdm.hex"};
    if (!file_exists(path)) fail({"case file missing: ", path});
    else $readmemh(path, ofdm_list);
    path = {case_folder, "expect.hex"};
    if (!file_exists(path)) fail({"case file missing: ", path});
    else $readmemh(path, expect_list);
    path = {case_folder, "events.hex"};
    if (!file_exists(path)) fail({"case file missing: ", path});
    else $readmemh(path, event_list);

    // Lengths up to the all-ones end word
    write_count = WRITE_DEPTH;
    for (int k = WRITE_DEPTH - 1; k >= 0; k--) if (&write_list[k]) write_count = k;
    for (int p = 0; p < 3; p++) begin
      symbol_count[p] = SYMBOL_DEPTH;
      for (int k = SYMBOL_DEPTH - 1; k >= 0; k--) if (&symbol_word(p, k)) symbol_count[p] = k;
    end
    expect_end = BEAT_DEPTH;
    for (int k = BEAT_DEPTH - 1; k >= 0; k--) if (&expect_list[k]) expect_end = k;
    event_count = EVENT_DEPTH;
    for (int k = EVENT_DEPTH - 1; k >= 0; k--) if (&event_list[k]) event_count = k;
    if (write_count == WRITE_DEPTH || expect_end == BEAT_DEPTH || event_count == EVENT_DEPTH
        || symbol_count[0] == SYMBOL_DEPTH || symbol_count[1] == SYMBOL_DEPTH
        || symbol_count[2] == SYMBOL_DEPTH) begin
      fail("a case file has no end word or exceeds the testbench arrays");
    end

    // Segment marks
    for (int k = 0; k < expect_end; k++) begin
      if (expect_list[k][47:44] == 4'hF) begin
        if (mark_count < MARK_DEPTH) mark_index[mark_count] = k;
        mark_count++;
      end else begin
        beat_total++;
      end
    end
    for (int k = 0; k < event_count; k++) begin
      if (event_list[k][63:56] == EVENT_CORE_RESET) core_reset_events++;
      if (event_list[k][63:56] == EVENT_END && end_cycle < 0) end_cycle = int'(event_list[k][55:24]);
      if (k > 0 && event_list[k][55:24] < event_list[k - 1][55:24]) begin
        fail($sformatf("events.hex is not in cycle order at line %0d", k));
      end
    end
    if (mark_count != core_reset_events || mark_count > MARK_DEPTH) begin
      fail($sformatf("expect.hex has %0d segment marks for %0d core resets", mark_count,
                     core_reset_events));
    end
    segment_end = (mark_count > 0) ? mark_index[0] : expect_end;
    $display("case %s: %0d register writes, symbols %0d %0d %0d, %0d beats in %0d segments, %0d events",
             test_name, write_count, symbol_count[0], symbol_count[1], symbol_count[2], beat_total,
             mark_count + 1, event_count);
  endtask

  // Run settings from the plusargs
  task automatic read_settings();
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 9.615;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    case_folder = {"tests/cases/", test_name, "/"};
    case (test_name)
      "workload": measure_throughput = 1'b1;
      "latency": latency_required = 1'b1;
      "core_reset": begin
        sweep_core = 1'b1;
        sweep_steps = 1;
      end
      "reg_reset": begin
        sweep_reg = 1'b1;
        sweep_steps = 1;
      end
      "reset_sweep": begin
        sweep_core = 1'b1;
        sweep_reg = 1'b1;
        sweep_steps = 8;
      end
      "registers": register_checks = 1'b1;
      "ack_reset": sweep_held = 1'b1;
      default: ;
    endcase
    if (!$value$plusargs("stall_percent=%d", stall_percent)) begin
      stall_percent = 0;
    end
    void'($urandom(seed));
    settings_ready = 1'b1;
  endtask

  // Clocks
  initial begin
    read_settings();
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #(REG_START_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
    end
  end

  // Symbol and event accessors
  function automatic logic [7:0] event_kind(int index);
    return event_list[index][63:56];
  endfunction

  function automatic int event_cycle(int index);
    return int'(event_list[index][55:24]);
  endfunction

  function automatic logic [23:0] event_argument(int index);
    return event_list[index][23:0];
  endfunction

  function automatic bit is_latency_sample(int index);
    return !(&expect_list[index][79:48]);
  endfunction

  function automatic int issue_cycle(int index);
    return int'(expect_list[index][79:48]);
  endfunction

  function automatic int expected_latency(int index);
    return PLAIN_LATENCY + int'(expect_list[index][41]);
  endfunction

  function automatic bit register_event_due(int window);
    for (int k = event_next; k < event_count; k++) begin
      if (event_cycle(k) > stim_cycle + window) return 1'b0;
      if (event_kind(k) == EVENT_WRITE || event_kind(k) == EVENT_READ) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Register master queue
  function automatic int enqueue_access(bit write, logic [7:0] address, logic [15:0] data,
                                        int check, logic [15:0] expected, logic [15:0] alternate);
    int slot;
    if (queue_tail - queue_head >= QUEUE_DEPTH) begin
      fail("register access queue overflow");
      return -1;
    end
    slot = queue_tail % QUEUE_DEPTH;
    queue_write[slot] = write;
    queue_addr[slot] = address;
    queue_data[slot] = data;
    queue_check[slot] = check;
    queue_expect[slot] = expected;
    queue_alt[slot] = alternate;
    queue_ticket[slot] = tickets_issued;
    queue_hold[slot] = 1'b0;
    ticket_given_up[tickets_issued % QUEUE_DEPTH] = 1'b0;
    tickets_issued++;
    queue_tail++;
    return tickets_issued - 1;
  endfunction

  // A write whose request stays high after reg_ack until hold_release is set
  function automatic int enqueue_held_write(logic [7:0] address, logic [15:0] data);
    int ticket;
    ticket = enqueue_access(1'b1, address, data, CHECK_NONE, 16'h0, 16'h0);
    queue_hold[(queue_tail - 1) % QUEUE_DEPTH] = 1'b1;
    return ticket;
  endfunction

  function automatic void check_read(int slot, logic [15:0] value);
    string where;
    where = $sformatf("read of register 0x%02h", queue_addr[slot]);
    case (queue_check[slot])
      CHECK_EQUAL: begin
        if (value !== queue_expect[slot]) begin
          fail($sformatf("%s returned 0x%04h, expected 0x%04h", where, value, queue_expect[slot]));
        end
      end
      CHECK_EITHER: begin
        if (value !== queue_expect[slot] && value !== queue_alt[slot]) begin
          fail($sformatf("%s returned 0x%04h, expected 0x%04h or 0x%04h", where, value,
                         queue_expect[slot], queue_alt[slot]));
        end
      end
      CHECK_THRESH: begin
        if (value % 7 != 0 || value < 16'd168 || value > 16'd280) begin
          fail($sformatf("%s returned 0x%04h, expected 7 x MARKER_MATCH (24 to 40)", where, value));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void start_access(int slot);
    reg_req <= 1'b1;
    reg_write <= queue_write[slot];
    reg_addr <= queue_addr[slot];
    reg_wdata <= queue_data[slot];
    current_slot = slot;
    master_state = MASTER_WAIT_ACK;
    access_cycles = 0;
  endfunction

  function automatic void start_next_access();
    if (queue_tail > queue_head) begin
      start_access(queue_head % QUEUE_DEPTH);
      queue_head++;
    end
  endfunction

  // Register master, reset with the register port
  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      if (master_state == MASTER_WAIT_ACK) begin
        ticket_given_up[queue_ticket[current_slot] % QUEUE_DEPTH] = 1'b1;
        tickets_done++;
        accesses_given_up++;
      end else if (master_state == MASTER_WAIT_DROP || master_state == MASTER_HOLD) begin
        tickets_done++;
        accesses_done++;
      end
      reg_req <= 1'b0;
      master_state = MASTER_IDLE;
      post_reset_access = 1'b1;
    end else begin
      case (master_state)
        MASTER_WAIT_ACK: begin
          if (reg_ack) begin
            ticket_rdata[queue_ticket[current_slot] % QUEUE_DEPTH] = reg_rdata;
            if (!queue_write[current_slot] && judging) begin
              check_read(current_slot, reg_rdata);
            end
            if (queue_hold[current_slot]) begin
              master_state = MASTER_HOLD;
            end else begin
              reg_req <= 1'b0;
              master_state = MASTER_WAIT_DROP;
              drop_cycles = 0;
            end
          end else begin
            if (rst_core_n) begin
              access_cycles++;
            end
            if (access_cycles == ACCESS_LIMIT && judging) begin
              fail($sformatf("no reg_ack %0d clk_reg cycles after the request to 0x%02h",
                             ACCESS_LIMIT, queue_addr[current_slot]));
            end
          end
        end
        MASTER_HOLD: begin
          if (hold_release) begin
            reg_req <= 1'b0;
            master_state = MASTER_WAIT_DROP;
            drop_cycles = 0;
          end
        end
        MASTER_WAIT_DROP: begin
          if (!reg_ack) begin
            master_state = MASTER_IDLE;
            tickets_done++;
            accesses_done++;
          end else begin
            if (rst_core_n) begin
              drop_cycles++;
            end
            if (drop_cycles == DROP_LIMIT && judging) begin
              fail($sformatf("reg_ack still high %0d clk_reg cycles after reg_req fell", DROP_LIMIT));
            end
          end
        end
        default: ;
      endcase

      // A new request may start in the cycle in which reg_ack is seen low
      if (master_state == MASTER_IDLE) begin
        if (queue_tail > queue_head) begin
          start_next_access();
          if (post_reset_access) accesses_after_reset++;
        end else if (post_reset_access && judging && !register_event_due(64)) begin
          void'(enqueue_access(1'b0, ADDR_ID, 16'h0000, CHECK_EQUAL, ID_VALUE, ID_VALUE));
          start_next_access();
          accesses_after_reset++;
        end
      end
      post_reset_access = 1'b0;
    end
  end

  // Handshake rules of the register port
  always @(negedge rst_reg_n) begin
    reg_reset_since_edge = 1'b1;
  end

  always @(posedge reg_ack) begin
    if (judging && !rst_core_n) begin
      fail("reg_ack rose during a core reset");
    end
    if (judging && !rst_reg_n) begin
      fail("reg_ack rose during a register-port reset");
    end
  end

  always @(posedge clk_reg) begin
    if (judging) begin
      if (!rst_reg_n) begin
        if (reg_ack !== 1'b0) begin
          fail("reg_ack is not low during a register-port reset");
        end
      end else begin
        if ($isunknown(reg_ack)) begin
          fail("reg_ack is unknown");
        end
        if (reg_ack && !ack_prev && !reg_req) begin
          fail("reg_ack rose without a request");
        end
        if (!reg_ack && ack_prev && reg_req && !reg_reset_since_edge) begin
          fail("reg_ack fell while reg_req was still high");
        end
      end
    end
    ack_prev = reg_ack;
    reg_reset_since_edge = 1'b0;
  end

  // Core reset edges, for the checks of ready and dec_valid
  always @(negedge rst_core_n) begin
    core_assert_time = $realtime;
  end

  always @(posedge rst_core_n) begin
    core_release_edge = core_edges;
    core_released_once = 1'b1;
    post_reset_access = 1'b1;
  end

  // Scoreboard
  function automatic void take_beat(int cycle);
    logic [79:0] expected;
    int index_in_segment;
    if (scoreboard_closed || beat_ptr >= segment_end) begin
      fail($sformatf("unexpected beat data 0x%010h frame start %0b after the last expected beat",
                     dec_data, dec_frame_start));
      return;
    end
    expected = expect_list[beat_ptr];
    index_in_segment = beat_ptr - ((segment == 0) ? 0 : mark_index[segment - 1] + 1);
    if (expected[39:0] !== dec_data || expected[40] !== dec_frame_start) begin
      fail($sformatf("beat %0d (segment %0d beat %0d) at cycle %0d: expected data 0x%010h frame start %0b, got 0x%010h frame start %0b",
                     beat_ptr - segment, segment, index_in_segment, cycle, expected[39:0],
                     expected[40], dec_data, dec_frame_start));
    end
    if (dec_frame_start && segment == mark_count) begin
      frame_starts_seen++;
      if (frame_starts_seen == 2) begin
        steady_first_cycle = cycle;
        steady_first_beat = beats_received;
      end else if (frame_starts_seen > 2) begin
        steady_last_cycle = cycle;
        steady_last_beat = beats_received;
      end
    end
    beat_ptr++;
    beats_received++;
  endfunction

  function automatic void open_next_segment();
    if (segment >= mark_count) begin
      fail("core reset without a segment mark in expect.hex");
      scoreboard_closed = 1'b1;
      return;
    end
    // Only beats holding one of the twelve output credits can be lost
    beats_lost += segment_end - beat_ptr;
    if (segment_end > beat_ptr) begin
      $display("core reset at cycle %0d: %0d beats of segment %0d not received", stim_cycle,
               segment_end - beat_ptr, segment);
    end
    if (segment_end - beat_ptr > CREDITS) begin
      fail($sformatf("core reset at cycle %0d with %0d beats of segment %0d missing, more than the %0d credits",
                     stim_cycle, segment_end - beat_ptr, segment, CREDITS));
    end
    beat_ptr = mark_index[segment] + 1;
    segment++;
    segment_end = (segment < mark_count) ? mark_index[segment] : expect_end;
    latency_next = beat_ptr;
  endfunction

  // Output and input monitors, sampled at the edge that ends each cycle
  always @(posedge clk_core) begin
    int cycle;
    int edges_after_release;
    core_edges++;
    cycle = stim_cycle;

    if (judging) begin
      // Ready and dec_valid in and after a core reset
      edges_after_release = int'(core_edges - core_release_edge);
      // A reset asserted at this very edge is judged from the next one
      for (int p = 0; p < 3; p++) begin
        if (!rst_core_n) begin
          if (in_ready[p] !== 1'b0 && $realtime > core_assert_time) fail($sformatf("ready of path %0d is high during a core reset", p));
        end else if (core_released_once && edges_after_release <= 3) begin
          if (in_ready[p] !== 1'b0) begin
            fail($sformatf("ready of path %0d high %0d edges after the core reset ended", p,
                           edges_after_release - 1));
          end
        end else if (core_released_once && edges_after_release == 4) begin
          if (in_ready[p] !== 1'b1) begin
            fail($sformatf("ready of path %0d not high at the first edge after the synchronized reset", p));
          end
        end else if (core_released_once && ready_seen[p] && in_ready[p] !== 1'b1) begin
          fail($sformatf("ready of path %0d fell outside a core reset", p));
        end
        ready_seen[p] = rst_core_n && in_ready[p] === 1'b1;
      end

      if (!rst_core_n) begin
        if (dec_valid !== 1'b0 && $realtime > core_assert_time) begin
          fail("dec_valid is high during a core reset");
        end
        hold_pending = 1'b0;
      end else if (core_released_once) begin
        if ($isunknown(dec_valid) || (dec_valid && $isunknown({dec_data, dec_frame_start}))) begin
          fail("dec_valid or the beat is unknown");
        end

        // Held beat while the decoder stalls
        if (hold_pending) begin
          if (dec_valid !== 1'b1 || dec_data !== hold_data || dec_frame_start !== hold_frame_start) begin
            fail($sformatf("beat changed while stalled: 0x%010h/%0b became valid %0b 0x%010h/%0b",
                           hold_data, hold_frame_start, dec_valid, dec_data, dec_frame_start));
          end
        end
        hold_pending = dec_valid && !dec_ready;
        hold_data = dec_data;
        hold_frame_start = dec_frame_start;

        // Ready to beat
        // A sample starts in its earliest cycle and ends in the first cycle in which dec_valid is
        // high with its own beat, which may follow earlier beats without a gap.
        if (dec_valid && beat_ptr < segment_end && latency_started[beat_ptr]) begin
          int latency;
          latency = cycle - issue_cycle(beat_ptr);
          latency_started[beat_ptr] = 1'b0;
          if (latency_samples == 0 || latency > latency_max) latency_max = latency;
          if (latency_samples == 0 || latency < latency_min) latency_min = latency;
          latency_samples++;
          if (latency > PLAIN_LATENCY && latency_reported < LATENCY_REPORTS) begin
            latency_reported++;
            $display("latency sample beat %0d (frame start %0b): %0d cycles, earliest cycle %0d", beat_ptr - segment,
                     dec_frame_start, latency, issue_cycle(beat_ptr));
          end
          if (latency != expected_latency(beat_ptr)) begin
            fail($sformatf("latency sample beat %0d: %0d cycles from cycle %0d, expected %0d", beat_ptr - segment,
                           latency, issue_cycle(beat_ptr), expected_latency(beat_ptr)));
          end
        end
        if (running && !stimulus_done) begin
          while (latency_next < segment_end
                 && (!is_latency_sample(latency_next) || issue_cycle(latency_next) < cycle)) begin
            latency_next++;
          end
          if (latency_next < segment_end && issue_cycle(latency_next) == cycle) begin
            if (beat_ptr > latency_next || (beat_ptr == latency_next && dec_valid)) begin
              fail($sformatf("beat %0d at the output by cycle %0d, its earliest cycle", latency_next - segment,
                             cycle));
            end else if (dec_ready) begin
              latency_started[latency_next] = 1'b1;
            end else begin
              latency_skipped++;
            end
            latency_next++;
          end
        end

        // Random decoder stalls hold earlier beats, so samples in flight are given up
        if (!dec_ready) begin
          for (int k = beat_ptr; k < latency_next; k++) begin
            if (latency_started[k]) begin
              latency_started[k] = 1'b0;
              latency_skipped++;
            end
          end
        end

        // The queue must not run dry while a beat is available
        if (running && !stimulus_done && dec_ready && !dec_valid && beat_ptr < segment_end
            && is_latency_sample(beat_ptr) && cycle >= issue_cycle(beat_ptr) + STARVE_LIMIT
            && starve_reported != beat_ptr) begin
          starve_reported = beat_ptr;
          fail($sformatf("decoder ready and no beat at cycle %0d, beat %0d could issue at cycle %0d",
                         cycle, beat_ptr - segment, issue_cycle(beat_ptr)));
        end

        if (dec_valid && dec_ready) begin
          take_beat(cycle);
        end
      end
    end

    // Symbols accepted in the cycle that ends here
    if (running && !stimulus_done) begin
      for (int p = 0; p < 3; p++) begin
        if (in_valid[p] && in_ready[p] === 1'b1) begin
          accepted_count[p]++;
          symbol_next[p]++;
          if (symbol_next[p] < symbol_count[p]) begin
            present_at[p] = cycle + 1 + symbol_idle(p, symbol_next[p]);
          end
        end
      end
    end

    // Cycle count
    if (running) begin
      stim_cycle++;
    end else if (start_request) begin
      running = 1'b1;
      stim_cycle = 0;
    end
  end

  // Drivers, half a cycle after the edge that starts each cycle
  always @(negedge clk_core) begin
    int cycle;
    logic [31:0] symbol;
    cycle = stim_cycle;
    if (running && !stimulus_done) begin
      // Reset pulses from earlier events
      if (cycle == core_release_cycle) begin
        rst_core_n = 1'b1;
      end
      if (cycle == reg_release_cycle) begin
        rst_reg_n = 1'b1;
      end

      // Events of this cycle
      while (event_next < event_count && event_cycle(event_next) <= cycle) begin
        logic [23:0] argument;
        argument = event_argument(event_next);
        if (event_cycle(event_next) < cycle) begin
          fail($sformatf("event %0d at cycle %0d was missed", event_next, event_cycle(event_next)));
        end
        case (event_kind(event_next))
          EVENT_WRITE: begin
            void'(enqueue_access(1'b1, argument[23:16], argument[15:0], CHECK_NONE, 16'h0, 16'h0));
          end
          EVENT_READ: begin
            void'(enqueue_access(1'b0, argument[23:16], 16'h0000, CHECK_EQUAL, argument[15:0],
                                 argument[15:0]));
          end
          EVENT_CORE_RESET: begin
            rst_core_n = 1'b0;
            core_release_cycle = cycle + int'(argument);
            core_resets_seen++;
            open_next_segment();
          end
          EVENT_REG_RESET: begin
            rst_reg_n = 1'b0;
            reg_release_cycle = cycle + int'(argument);
          end
          EVENT_STALL: begin
            stall_until = cycle + int'(argument);
          end
          EVENT_END: begin
            if (beat_ptr < segment_end || segment != mark_count) begin
              fail($sformatf("end of run at cycle %0d with %0d beats of the last segment missing",
                             cycle, segment_end - beat_ptr));
            end
            stimulus_done = 1'b1;
            final_cycle = cycle;
          end
          default: fail($sformatf("unknown event kind 0x%02h", event_kind(event_next)));
        endcase
        event_next++;
      end

      // Decoder model
      if (random_stall_left == 0 && stall_percent > 0 && $urandom_range(99) < stall_percent) begin
        random_stall_left = 1 + $urandom_range(3);
      end
      dec_ready = !(cycle < stall_until) && random_stall_left == 0;
      if (random_stall_left > 0) begin
        random_stall_left--;
      end

      // Symbol sources
      for (int p = 0; p < 3; p++) begin
        if (!stimulus_done && symbol_next[p] < symbol_count[p] && cycle >= present_at[p]) begin
          in_valid[p] = 1'b1;
          symbol = symbol_word(p, symbol_next[p]);
          in_i[p] = symbol[3:0];
          in_q[p] = symbol[7:4];
        end else begin
          in_valid[p] = 1'b0;
        end
      end
      if (cycle == core_release_cycle && in_valid != 3'b000) begin
        symbols_after_reset++;
      end
    end else if (stimulus_done) begin
      in_valid = 3'b000;
      dec_ready = 1'b1;
    end
  end

  // Register access from the sequences below; waits for the handshake to end
  task automatic register_access(bit write, logic [7:0] address, logic [15:0] data, int check,
                                 logic [15:0] expected, logic [15:0] alternate,
                                 output logic [15:0] value, output bit given_up);
    int ticket;
    ticket = enqueue_access(write, address, data, check, expected, alternate);
    while (tickets_done <= ticket && !finished) begin
      @(posedge clk_reg);
      #0.1;
    end
    value = ticket_rdata[ticket % QUEUE_DEPTH];
    given_up = ticket_given_up[ticket % QUEUE_DEPTH];
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [15:0] value;
    bit given_up;
    register_access(1'b1, address, data, CHECK_NONE, 16'h0, 16'h0, value, given_up);
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected);
    logic [15:0] value;
    bit given_up;
    register_access(1'b0, address, 16'h0, CHECK_EQUAL, expected, expected, value, given_up);
  endtask

  task automatic wait_register_port_idle();
    while (!(master_state == MASTER_IDLE && queue_tail == queue_head && !reg_ack) && !finished) begin
      @(posedge clk_reg);
      #0.1;
    end
  endtask

  // Reset values of every register
  logic [7:0] unmapped_addresses [6] = '{8'h13, 8'h1F, 8'h21, 8'h45, 8'h81, 8'hFF};

  task automatic check_reset_values();
    for (int address = 0; address <= int'(ADDR_LAST); address++) begin
      if (address == int'(ADDR_CORR_THRESH)) begin
        logic [15:0] value;
        bit given_up;
        register_access(1'b0, 8'(address), 16'h0, CHECK_THRESH, 16'h0, 16'h0, value, given_up);
      end else begin
        expect_register(8'(address), reset_value(8'(address)));
      end
    end
    foreach (unmapped_addresses[k]) begin
      expect_register(unmapped_addresses[k], 16'h0000);
    end
  endtask

  // Core reset from the testbench, released half a cycle after an edge
  task automatic pulse_core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
  endtask

  // All 256 addresses on a quiet core, where only ID and the read-write
  // registers are nonzero, so an unmapped address that decodes as a mapped one
  // reads that register's value
  task automatic check_every_address(bit written, logic [15:0] pattern, logic [15:0] threshold);
    logic [15:0] expected;
    for (int address = 0; address < 256; address++) begin
      if (address == int'(ADDR_ID)) begin
        expected = ID_VALUE;
      end else if (address > 10) begin
        expected = 16'h0000;
      end else if (written) begin
        expected = stored_value(8'(address), pattern);
      end else if (address == int'(ADDR_CORR_THRESH)) begin
        expected = threshold;
      end else begin
        expected = reset_value(8'(address));
      end
      expect_register(8'(address), expected);
    end
  endtask

  // Read, write, masks and clipping of every register, on a quiet core
  task automatic check_register_behaviour();
    logic [15:0] patterns [4] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    logic [15:0] threshold;
    logic [15:0] value;
    bit given_up;

    pulse_core_reset(8);
    check_reset_values();
    register_access(1'b0, ADDR_CORR_THRESH, 16'h0, CHECK_THRESH, 16'h0, 16'h0, threshold, given_up);
    check_every_address(1'b0, 16'h0000, threshold);

    // Read-write registers
    foreach (patterns[n]) begin
      for (int address = 1; address <= 10; address++) begin
        write_register(8'(address), patterns[n]);
      end
      for (int address = 1; address <= 10; address++) begin
        expect_register(8'(address), stored_value(8'(address), patterns[n]));
      end
    end
    check_every_address(1'b1, patterns[3], threshold);

    // OUT_SHIFT clips at 10
    for (int shift = 0; shift < 16; shift++) begin
      write_register(ADDR_OUT_SHIFT, 16'(shift));
      expect_register(ADDR_OUT_SHIFT, 16'((shift > 10) ? 10 : shift));
    end

    // Read-only registers and unmapped addresses ignore writes
    for (int address = 1; address <= 10; address++) begin
      write_register(8'(address), 16'h0000);
    end
    for (int address = 11; address <= int'(ADDR_LAST); address++) begin
      write_register(8'(address), 16'hFFFF);
    end
    write_register(ADDR_ID, 16'h0000);
    foreach (unmapped_addresses[k]) begin
      write_register(unmapped_addresses[k], 16'hFFFF);
    end
    expect_register(ADDR_ID, ID_VALUE);
    for (int address = 1; address <= int'(ADDR_LAST); address++) begin
      expect_register(8'(address), 16'h0000);
    end
    foreach (unmapped_addresses[k]) begin
      expect_register(unmapped_addresses[k], 16'h0000);
    end

    // Every register returns to its reset value
    for (int address = 1; address <= 10; address++) begin
      write_register(8'(address), 16'h5A5A);
    end
    pulse_core_reset(8);
    check_reset_values();
    expect_register(ADDR_CORR_THRESH, threshold);
  endtask

  // One reset at one handshake phase of a write to MAX_SKEW. Phases: 0 request
  // not yet acknowledged, 1 acknowledged with the request high, 2 request
  // dropped with the acknowledge high, 3 both low.
  task automatic reset_in_handshake(bit core, int phase, real offset_ns, logic [15:0] data,
                                    inout logic [15:0] known);
    int ticket;
    bit acknowledged;
    logic [15:0] value;
    bit given_up;
    logic [15:0] expected;
    logic [15:0] alternate;

    // Phases are found 0.1 ns after the clk_reg edge that starts them
    wait_register_port_idle();
    @(posedge clk_reg);
    #1.0;
    ticket = enqueue_access(1'b1, ADDR_MAX_SKEW, data, CHECK_NONE, 16'h0, 16'h0);
    forever begin
      @(posedge clk_reg);
      #0.1;
      if (finished) break;
      if (phase == 0 && master_state == MASTER_WAIT_ACK) break;
      if (phase == 1 && reg_ack === 1'b1) break;
      if (phase == 2 && master_state == MASTER_WAIT_DROP) break;
      if (phase == 3 && tickets_done > ticket) break;
    end
    #(offset_ns);
    acknowledged = (phase > 0) || reg_ack === 1'b1;

    if (core) begin
      // The request falls long before the reset ends, so an acknowledged
      // write is erased and an unacknowledged one is performed afterwards.
      rst_core_n = 1'b0;
      repeat (16) @(posedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      expected = acknowledged ? reset_value(ADDR_MAX_SKEW) : data;
      alternate = expected;
    end else begin
      // A cut write may or may not have reached the core
      rst_reg_n = 1'b0;
      #(3.0 * REG_PERIOD_NS + 0.7);
      rst_reg_n = 1'b1;
      expected = data;
      alternate = acknowledged ? data : known;
    end

    // Access in the first clk_reg cycle after the reset
    register_access(1'b0, ADDR_MAX_SKEW, 16'h0, CHECK_EITHER, expected, alternate, value, given_up);
    if (given_up) begin
      fail("read after a reset was given up");
    end
    known = value;
    wait_register_port_idle();
  endtask

  task automatic sweep_resets();
    logic [15:0] known;
    int iteration;
    logic [15:0] value;
    bit given_up;

    pulse_core_reset(8);
    known = reset_value(ADDR_MAX_SKEW);
    iteration = 0;
    for (int kind = 0; kind < 2; kind++) begin
      if ((kind == 0 && !sweep_core) || (kind == 1 && !sweep_reg)) continue;
      for (int phase = 0; phase < 4; phase++) begin
        for (int step = 0; step < sweep_steps; step++) begin
          real offset_ns;
          offset_ns = 0.3 + step * REG_PERIOD_NS / real'(sweep_steps);
          reset_in_handshake(kind == 0, phase, offset_ns, 16'h0100 + 16'(iteration), known);
          iteration++;
        end
      end
    end
    register_access(1'b0, ADDR_ID, 16'h0, CHECK_EQUAL, ID_VALUE, ID_VALUE, value, given_up);
    $display("reset sweep: %0d resets across the handshake phases", iteration);
  endtask

  // A short core reset while a write of CTRL keeps its request high, at each
  // clk_core offset from the request's rise (the write still in flight) and
  // from reg_ack's rise (the write done). The request stays high through the
  // reset and falls eight clk_reg cycles after the access is acknowledged.
  // A write acknowledged before the reset must leave CTRL at its reset value,
  // and one not yet acknowledged is performed after the reset.
  task automatic held_reset(bit after_ack, int offset, ref int repeated, ref int redone);
    int ticket;
    bit acknowledged;
    logic [15:0] expected;
    logic [15:0] value;
    bit given_up;

    wait_register_port_idle();
    @(posedge clk_reg);
    #1.0;
    hold_release = 1'b0;
    ticket = enqueue_held_write(ADDR_CTRL, 16'h0006);
    if (after_ack) begin
      wait (reg_ack === 1'b1);
    end else begin
      wait (reg_req === 1'b1);
    end
    repeat (offset) @(posedge clk_core);
    @(negedge clk_core);
    acknowledged = reg_ack === 1'b1;
    if (after_ack && !acknowledged) begin
      fail("reg_ack fell while the request was held high");
    end
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    if (reg_req !== 1'b1) begin
      fail("the held request fell before the core reset ended");
    end
    while (master_state != MASTER_HOLD && !finished) begin
      @(posedge clk_reg);
      #0.1;
    end
    repeat (8) @(posedge clk_reg);
    #1.0;
    hold_release = 1'b1;
    while (tickets_done <= ticket && !finished) begin
      @(posedge clk_reg);
      #0.1;
    end
    hold_release = 1'b0;

    expected = acknowledged ? reset_value(ADDR_CTRL) : 16'h0006;
    register_access(1'b0, ADDR_CTRL, 16'h0, CHECK_NONE, 16'h0, 16'h0, value, given_up);
    if (value !== expected) begin
      fail($sformatf("CTRL reads 0x%04h after a core reset %0d clk_core cycles after %s, expected 0x%04h",
                     value, offset, after_ack ? "reg_ack rose" : "the request rose", expected));
    end
    if (acknowledged && value === 16'h0006) repeated++;
    if (!acknowledged && value === 16'h0006) redone++;
    if (value !== reset_value(ADDR_CTRL)) begin
      write_register(ADDR_CTRL, reset_value(ADDR_CTRL));
    end
  endtask

  task automatic sweep_held_resets();
    int repeated;
    int redone;
    int points;
    repeated = 0;
    redone = 0;
    points = 0;
    for (int offset = 0; offset < 28; offset++) begin
      held_reset(1'b0, offset, repeated, redone);
      points++;
    end
    for (int offset = 0; offset < 24; offset++) begin
      held_reset(1'b1, offset, repeated, redone);
      points++;
    end
    $display("held request sweep: %0d core resets, %0d writes performed after the reset, %0d acknowledged writes repeated",
             points, redone, repeated);
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    wait (settings_ready);
    limit_ns = 300000.0 + core_period_ns * real'((end_cycle > 0) ? end_cycle + 30000 : 2000000);
    #(limit_ns);
    fail($sformatf("watchdog after %0.0f ns: cycle %0d, beat %0d of %0d, register accesses done %0d of %0d",
                   limit_ns, stim_cycle, beats_received, beat_total, tickets_done, tickets_issued));
    finish_run();
  end

  // Run sequence
  initial begin
    for (int p = 0; p < 3; p++) begin
      in_i[p] = 4'd0;
      in_q[p] = 4'd0;
      symbol_next[p] = 0;
      accepted_count[p] = 0;
      ready_seen[p] = 1'b0;
    end
    wait (settings_ready);
    load_cases();
    if (error_count > 0) finish_run();
    for (int p = 0; p < 3; p++) begin
      present_at[p] = symbol_idle(p, 0);
    end
    $display("run %s, clk_core %0.3f ns, decoder stalls %0d%%", test_name, core_period_ns,
             stall_percent);

    // Both resets assert at 1 ns with a real edge, and nothing is judged
    // until both domains have clocked them in
    #1.0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_core);
    repeat (3) @(posedge clk_reg);
    #0.1;
    judging = 1'b1;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    #(REG_PERIOD_NS * 1.3);
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk_core);
    wait_register_port_idle();

    check_reset_values();

    // Configuration before the stimulus
    for (int k = 0; k < write_count; k++) begin
      write_register(write_list[k][23:16], write_list[k][15:0]);
    end
    wait_register_port_idle();
    if (in_ready !== 3'b111) begin
      fail("a path is not ready before the stimulus");
    end
    start_request = 1'b1;

    // Case-file stimulus until its end event, or until every beat and symbol is through
    while (!(stimulus_done || finished
             || (end_cycle < 0 && running && beat_ptr >= segment_end && segment == mark_count
                 && symbol_next[0] >= symbol_count[0] && symbol_next[1] >= symbol_count[1]
                 && symbol_next[2] >= symbol_count[2]))) begin
      @(posedge clk_core);
    end
    if (!stimulus_done) begin
      @(negedge clk_core);
      stimulus_done = 1'b1;
      final_cycle = stim_cycle;
    end
    scoreboard_closed = 1'b1;
    repeat (100) @(posedge clk_core);
    wait_register_port_idle();
    if (rst_core_n !== 1'b1 || rst_reg_n !== 1'b1) begin
      fail("a reset pulse of the case files outlasts the end of the run");
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
    end

    // Register-port rules checked directly
    if (register_checks) begin
      check_register_behaviour();
    end
    if (sweep_steps > 0) begin
      sweep_resets();
    end
    if (sweep_held) begin
      sweep_held_resets();
    end
    wait_register_port_idle();
    repeat (4) @(posedge clk_core);
    finish_run();
  end

endmodule
