// Constants shared by the divcomb units
package divcomb_pkg;

  // Frame marker, bit k is symbol k, 0 for +1 and 1 for -1
  localparam logic [63:0] MARKER_A = 64'h5f2b9a278a18207f;
  localparam logic [63:0] MARKER_B = 64'haa6774b1bdad9238;

  // Block identifier
  localparam logic [15:0] ID_VALUE = 16'hDC01;

  // Register addresses
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_FRAME_LEN   = 8'h02;
  localparam logic [7:0] ADDR_CORR_THRESH = 8'h03;
  localparam logic [7:0] ADDR_LOCK_CFG    = 8'h04;
  localparam logic [7:0] ADDR_MAX_SKEW    = 8'h05;
  localparam logic [7:0] ADDR_STALL_LIMIT = 8'h06;
  localparam logic [7:0] ADDR_OUT_SHIFT   = 8'h07;
  localparam logic [7:0] ADDR_WEIGHT_OVR0 = 8'h08;
  localparam logic [7:0] ADDR_WEIGHT_OVR1 = 8'h09;
  localparam logic [7:0] ADDR_WEIGHT_OVR2 = 8'h0A;
  localparam logic [7:0] ADDR_STATUS      = 8'h0B;
  localparam logic [7:0] ADDR_WEIGHT0     = 8'h0C;
  localparam logic [7:0] ADDR_WEIGHT1     = 8'h0D;
  localparam logic [7:0] ADDR_WEIGHT2     = 8'h0E;
  localparam logic [7:0] ADDR_DELAY0      = 8'h0F;
  localparam logic [7:0] ADDR_DELAY1      = 8'h10;
  localparam logic [7:0] ADDR_DELAY2      = 8'h11;
  localparam logic [7:0] ADDR_PHASE       = 8'h12;

  // Register reset values
  localparam logic [2:0]  RESET_ENABLE      = 3'b111;
  localparam logic [15:0] RESET_FRAME_LEN   = 16'h4000;
  localparam logic [3:0]  RESET_ACQ_HITS    = 4'd3;
  localparam logic [3:0]  RESET_LOSS_MISSES = 4'd3;
  localparam logic [12:0] RESET_MAX_SKEW    = 13'h0800;
  localparam logic [15:0] RESET_STALL_LIMIT = 16'h0400;
  localparam logic [3:0]  RESET_OUT_SHIFT   = 4'd6;
  localparam logic [3:0]  MAX_OUT_SHIFT     = 4'd10;

endpackage
