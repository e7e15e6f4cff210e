Revision B2 after B1's patch: mute bits CTRL[6:4], the path enable flop takes enable AND lock AND NOT mute
diff --git a/rtl/combiner.sv b/rtl/combiner.sv
index cd50b61..ae07c4c 100644
--- a/rtl/combiner.sv
+++ b/rtl/combiner.sv
@@ -1,14 +1,15 @@
 // Combiner. We load the weights and phases with the frame-start beat and
 // AND every weight bit with its path's enable flop, which follows the enable
-// bit and the lock level, then four lanes weight, sum, round and saturate the
-// beat. Valid and frame start follow the lanes' three stages to the output
-// queue.
+// bit, the lock level and the mute bit, then four lanes weight, sum, round
+// and saturate the beat. Valid and frame start follow the lanes' three stages
+// to the output queue.
 module combiner (
   input  logic             clk,
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic [2:0]       cfg_enable,
   input  logic [2:0]       locked,
+  input  logic [2:0]       cfg_mute,
   input  logic [3:0]       cfg_out_shift,
   input  logic             beat_valid,
   input  logic             beat_frame_start,
@@ -47,7 +48,8 @@ module combiner (
 
   // Path enable flops. A path that loses lock is zeroed from the beat that
   // enters the multiply stage one cycle after the loss, because the lock
-  // level comes from far away and gets a whole cycle here.
+  // level comes from far away and gets a whole cycle here. A muted path is
+  // zeroed in the same way and stays aligned.
   logic [2:0]      en_q;
   logic [2:0][5:0] weight_enabled;
 
@@ -56,7 +58,7 @@ module combiner (
       if (!rst_n) begin
         en_q[p] <= 1'b0;
       end else begin
-        en_q[p] <= cfg_enable[p] & locked[p];
+        en_q[p] <= cfg_enable[p] & locked[p] & ~cfg_mute[p];
       end
     end
 
diff --git a/rtl/divcomb.sv b/rtl/divcomb.sv
index 0ca8462..c54d203 100644
--- a/rtl/divcomb.sv
+++ b/rtl/divcomb.sv
@@ -53,6 +53,7 @@ module divcomb #(
   logic [15:0] rd_word;
 
   logic [2:0]  cfg_enable;
+  logic [2:0]  cfg_mute;
   logic [15:0] cfg_frame_len;
   logic [9:0]  cfg_corr_thresh;
   logic [3:0]  cfg_acq_hits;
@@ -104,6 +105,7 @@ module divcomb #(
     .done_level      (done_level),
     .rd_word         (rd_word),
     .cfg_enable      (cfg_enable),
+    .cfg_mute        (cfg_mute),
     .cfg_frame_len   (cfg_frame_len),
     .cfg_corr_thresh (cfg_corr_thresh),
     .cfg_acq_hits    (cfg_acq_hits),
@@ -528,6 +530,7 @@ module divcomb #(
     .scan_en          (scan_en),
     .cfg_enable       (cfg_enable),
     .locked           (locked),
+    .cfg_mute         (cfg_mute),
     .cfg_out_shift    (cfg_out_shift),
     .beat_valid       (beat_valid),
     .beat_frame_start (beat_frame_start),
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 82fe6f5..b1c01eb 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -14,6 +14,7 @@ module reg_file #(
   output logic        done_level,
   output logic [15:0] rd_word,
   output logic [2:0]  cfg_enable,
+  output logic [2:0]  cfg_mute,
   output logic [15:0] cfg_frame_len,
   output logic [9:0]  cfg_corr_thresh,
   output logic [3:0]  cfg_acq_hits,
@@ -79,6 +80,17 @@ module reg_file #(
     );
   end
 
+  // Mute bits. They share CTRL's address but sit on the free-running clock
+  // with the write strobe as an enable, because the revision keeps them in
+  // spare scan flops that have no clock gate.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_mute <= 3'b000;
+    end else if (cfg_write[ADDR_CTRL]) begin
+      cfg_mute <= req_wdata[6:4];
+    end
+  end
+
   logic [15:2] frame_len_field;
 
   always_ff @(posedge cfg_clk[ADDR_CTRL] or negedge rst_n) begin
@@ -188,7 +200,7 @@ module reg_file #(
   always_comb begin
     case (req_addr)
       ADDR_ID:          read_value = ID_VALUE;
-      ADDR_CTRL:        read_value = {13'd0, cfg_enable};
+      ADDR_CTRL:        read_value = {9'd0, cfg_mute, 1'b0, cfg_enable};
       ADDR_FRAME_LEN:   read_value = cfg_frame_len;
       ADDR_CORR_THRESH: read_value = {6'd0, cfg_corr_thresh};
       ADDR_LOCK_CFG:    read_value = {8'd0, cfg_loss_misses, cfg_acq_hits};
