// Registers of the clk_core domain. An access is performed once when the
// synchronized request level is high and done is low, and done then follows
// the request level back down. Read data are held as a word for the crossing.
module reg_file #(
  parameter int MATCH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  import divcomb_pkg::*;

  localparam logic [9:0] RESET_CORR_THRESH = 10'(7 * MATCH);

  // Request crossing
  logic req_sync;
  logic access;
  logic write;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (req_level),
    .data_out (req_sync)
  );

  assign access = req_sync & ~done_level;
  assign write  = access & req_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_level <= 1'b0;
    end else if (access) begin
      done_level <= 1'b1;
    end else if (!req_sync) begin
      done_level <= 1'b0;
    end
  end

  // Configuration registers, each behind a gate on its own decoded write
  logic [ADDR_WEIGHT_OVR2:ADDR_CTRL] cfg_write;
  logic [ADDR_WEIGHT_OVR2:ADDR_CTRL] cfg_clk;

  for (genvar a = int'(ADDR_CTRL); a <= int'(ADDR_WEIGHT_OVR2); a++) begin : gen_cfg
    assign cfg_write[a] = write && (req_addr == 8'(a));

    clock_gate u_cfg_gate (
      .clk         (clk),
      .enable      (cfg_write[a] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk[a])
    );
  end

  logic [15:2] frame_len_field;

  always_ff @(posedge cfg_clk[ADDR_CTRL] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= RESET_ENABLE;
    end else begin
      cfg_enable <= req_wdata[2:0];
    end
  end

  always_ff @(posedge cfg_clk[ADDR_FRAME_LEN] or negedge rst_n) begin
    if (!rst_n) begin
      frame_len_field <= RESET_FRAME_LEN[15:2];
    end else begin
      frame_len_field <= req_wdata[15:2];
    end
  end

  always_ff @(posedge cfg_clk[ADDR_CORR_THRESH] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_corr_thresh <= RESET_CORR_THRESH;
    end else begin
      cfg_corr_thresh <= req_wdata[9:0];
    end
  end

  always_ff @(posedge cfg_clk[ADDR_LOCK_CFG] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_acq_hits    <= RESET_ACQ_HITS;
      cfg_loss_misses <= RESET_LOSS_MISSES;
    end else begin
      cfg_acq_hits    <= req_wdata[3:0];
      cfg_loss_misses <= req_wdata[7:4];
    end
  end

  always_ff @(posedge cfg_clk[ADDR_MAX_SKEW] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_max_skew <= RESET_MAX_SKEW;
    end else begin
      cfg_max_skew <= req_wdata[12:0];
    end
  end

  always_ff @(posedge cfg_clk[ADDR_STALL_LIMIT] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_stall_limit <= RESET_STALL_LIMIT;
    end else begin
      cfg_stall_limit <= req_wdata;
    end
  end

  always_ff @(posedge cfg_clk[ADDR_OUT_SHIFT] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_shift <= RESET_OUT_SHIFT;
    end else begin
      cfg_out_shift <= (req_wdata[3:0] > MAX_OUT_SHIFT) ? MAX_OUT_SHIFT : req_wdata[3:0];
    end
  end

  for (genvar p = 0; p < 3; p++) begin : gen_override
    always_ff @(posedge cfg_clk[ADDR_WEIGHT_OVR0 + p] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_ovr_en[p]            <= 1'b0;
        cfg_ovr_weight[6*p +: 6] <= 6'd0;
      end else begin
        cfg_ovr_en[p]            <= req_wdata[6];
        cfg_ovr_weight[6*p +: 6] <= req_wdata[5:0];
      end
    end
  end

  assign cfg_frame_len = {frame_len_field, 2'b00};

  // Sticky lock-lost flags, a hardware set wins over a write of 1
  logic [2:0] lock_lost_flags;
  logic [2:0] lock_lost_clear;

  assign lock_lost_clear = (write && req_addr == ADDR_STATUS) ? req_wdata[8:6] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_lost_flags <= 3'b000;
    end else begin
      lock_lost_flags <= st_lock_lost | (lock_lost_flags & ~lock_lost_clear);
    end
  end

  // Read multiplexer
  logic [15:0] read_value;

  always_comb begin
    case (req_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {13'd0, cfg_enable};
      ADDR_FRAME_LEN:   read_value = cfg_frame_len;
      ADDR_CORR_THRESH: read_value = {6'd0, cfg_corr_thresh};
      ADDR_LOCK_CFG:    read_value = {8'd0, cfg_loss_misses, cfg_acq_hits};
      ADDR_MAX_SKEW:    read_value = {3'd0, cfg_max_skew};
      ADDR_STALL_LIMIT: read_value = cfg_stall_limit;
      ADDR_OUT_SHIFT:   read_value = {12'd0, cfg_out_shift};
      ADDR_WEIGHT_OVR0: read_value = {9'd0, cfg_ovr_en[0], cfg_ovr_weight[5:0]};
      ADDR_WEIGHT_OVR1: read_value = {9'd0, cfg_ovr_en[1], cfg_ovr_weight[11:6]};
      ADDR_WEIGHT_OVR2: read_value = {9'd0, cfg_ovr_en[2], cfg_ovr_weight[17:12]};
      ADDR_STATUS:      read_value = {7'd0, lock_lost_flags, st_aligned, st_locked};
      ADDR_WEIGHT0:     read_value = {2'd0, st_weight_meas[5:0], 2'd0, st_weight_used[5:0]};
      ADDR_WEIGHT1:     read_value = {2'd0, st_weight_meas[11:6], 2'd0, st_weight_used[11:6]};
      ADDR_WEIGHT2:     read_value = {2'd0, st_weight_meas[17:12], 2'd0, st_weight_used[17:12]};
      ADDR_DELAY0:      read_value = {3'd0, st_delay[12:0]};
      ADDR_DELAY1:      read_value = {3'd0, st_delay[25:13]};
      ADDR_DELAY2:      read_value = {3'd0, st_delay[38:26]};
      ADDR_PHASE:       read_value = {10'd0, st_phase};
      default:          read_value = 16'd0;
    endcase
  end

  // Read word, held for the crossing. Bits 11:9 keep the free-running clock
  // with the access in their D input, because revision B1's metal change ORs
  // its overrun flags into those D inputs.
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    rd_word[15:12] <= read_value[15:12];
    rd_word[8:0]   <= read_value[8:0];
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rd_word[11:9] <= read_value[11:9];
    end
  end

endmodule
