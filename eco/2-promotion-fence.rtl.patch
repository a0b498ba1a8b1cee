diff --git a/rtl/wcb.sv b/rtl/wcb.sv
index 805579c..f719d47 100644
--- a/rtl/wcb.sv
+++ b/rtl/wcb.sv
@@ -72,6 +72,7 @@ module wcb #(
   logic [6:0]  rg_watermark;
   logic [15:0] rg_fill_timeout;
   logic        rg_flush_start;
+  logic        rg_fence;
   logic        flush_busy;
   logic [6:0]  sb_occupancy;
   logic [4:0]  hp_valid_frames;
@@ -448,6 +449,7 @@ module wcb #(
     .sb_pm_move_done    (sb_pm_move_done),
     .sb_flush_busy      (sb_flush_busy),
     .rg_flush_start     (rg_flush_start),
+    .rg_fence           (rg_fence),
     .flush_busy         (flush_busy),
     .pm_busy            (pm_busy),
     .ev_promote         (ev_promote)
@@ -603,6 +605,7 @@ module wcb #(
     .rg_watermark    (rg_watermark),
     .rg_fill_timeout (rg_fill_timeout),
     .rg_flush_start  (rg_flush_start),
+    .rg_fence        (rg_fence),
     .flush_busy      (flush_busy),
     .sb_occupancy    (sb_occupancy),
     .hp_valid_frames (hp_valid_frames),
diff --git a/rtl/wcb_promotion.sv b/rtl/wcb_promotion.sv
index b139400..78ac5b6 100644
--- a/rtl/wcb_promotion.sv
+++ b/rtl/wcb_promotion.sv
@@ -53,6 +53,7 @@ module wcb_promotion (
 
   // registers
   input  logic         rg_flush_start,
+  input  logic         rg_fence,
   output logic         flush_busy,
   output logic         pm_busy,
   output logic         ev_promote
@@ -93,12 +94,13 @@ module wcb_promotion (
                    | (queue_valid[1] & (queue_page[1] == sb_pm_page));
 
   // a flush drops the queued requests and takes no new ones, because it
-  // evicts the store-buffer lines that counted towards them.
+  // evicts the store-buffer lines that counted towards them. The fence drops
+  // them too, and a page asks again with its next allocation once it clears.
   assign push = sb_pm_request & !duplicate & !queue_valid[1] & !flush_busy & !rg_flush_start;
   assign pop = (state == START);
 
   always_ff @(posedge clk) begin
-    if (core_rst | rg_flush_start) begin
+    if (core_rst | rg_flush_start | rg_fence) begin
       queue_valid <= '0;
     end else begin
       if (push != pop) begin
@@ -198,7 +200,7 @@ module wcb_promotion (
   logic demote_start;
   logic demote_end;
 
-  assign promote_start = (state == START) & !hp_pm_held;
+  assign promote_start = (state == START) & !hp_pm_held & !rg_fence;
   assign promote_end = ((state == MOVE) | (state == MOVE_WAIT)) & sb_pm_move_done;
   assign demote_start = (promote_start & hp_pm_victim_valid)
                       | ((state == FLUSH_FRAMES) & !flush_index[4] & hp_frame_valid[flush_index[3:0]]);
@@ -230,13 +232,13 @@ module wcb_promotion (
         IDLE: begin
           if (flush_busy) begin
             state <= FLUSH_STORES;
-          end else if (queue_valid[0]) begin
+          end else if (queue_valid[0] & !rg_fence) begin
             state <= START;
           end
         end
 
         START: begin
-          if (hp_pm_held) begin
+          if (hp_pm_held | rg_fence) begin
             state <= IDLE;
           end else begin
             if (hp_pm_victim_valid) begin
diff --git a/rtl/wcb_regs.sv b/rtl/wcb_regs.sv
index becde15..d85b22a 100644
--- a/rtl/wcb_regs.sv
+++ b/rtl/wcb_regs.sv
@@ -26,6 +26,7 @@ module wcb_regs #(
   output logic [6:0]  rg_watermark,
   output logic [15:0] rg_fill_timeout,
   output logic        rg_flush_start,
+  output logic        rg_fence,
 
   input  logic        flush_busy,
   input  logic [6:0]  sb_occupancy,
@@ -38,7 +39,7 @@ module wcb_regs #(
   input  logic        ev_sector
 );
 
-  localparam int CONFIG_WIDTH = 32;
+  localparam int CONFIG_WIDTH = 33;
   localparam int STATUS_WIDTH = 174;
 
   localparam logic [9:0] WORD_CTRL = 10'h000;
@@ -103,6 +104,7 @@ module wcb_regs #(
 
   // registers in hclk
   logic        ctrl_enable;
+  logic        ctrl_fence;
   logic [6:0]  promo_count;
   logic [6:0]  watermark;
   logic [15:0] fill_timeout;
@@ -136,6 +138,7 @@ module wcb_regs #(
   always_ff @(posedge hclk) begin
     if (fabric_rst) begin
       ctrl_enable <= 1'b1;
+      ctrl_fence <= 1'b0;
       promo_count <= 7'd16;
       watermark <= 7'd32;
       fill_timeout <= 16'd1024;
@@ -148,6 +151,7 @@ module wcb_regs #(
       // ahb writes
       if (register_write && data_word == WORD_CTRL[3:0]) begin
         ctrl_enable <= ahb_wdata[0];
+        ctrl_fence <= ahb_wdata[4];
       end
       if (register_write && data_word == WORD_PROMO_COUNT[3:0]) begin
         promo_count <= ahb_wdata[6:0];
@@ -181,7 +185,7 @@ module wcb_regs #(
 
   always_ff @(posedge hclk) begin
     if (config_start) begin
-      config_shadow <= {flush_pending, fill_timeout, watermark, promo_count, ctrl_enable};
+      config_shadow <= {ctrl_fence, flush_pending, fill_timeout, watermark, promo_count, ctrl_enable};
     end
   end
 
@@ -211,7 +215,7 @@ module wcb_regs #(
 
   always_comb begin
     case (data_word)
-      WORD_CTRL[3:0]:          read_value = {30'd0, flush_shown, ctrl_enable};
+      WORD_CTRL[3:0]:          read_value = {27'd0, ctrl_fence, 2'd0, flush_shown, ctrl_enable};
       WORD_PROMO_COUNT[3:0]:   read_value = {25'd0, promo_count};
       WORD_SB_WATERMARK[3:0]:  read_value = {25'd0, watermark};
       WORD_FILL_TIMEOUT[3:0]:  read_value = {16'd0, fill_timeout};
@@ -282,6 +286,7 @@ module wcb_regs #(
       rg_watermark <= 7'd32;
       rg_fill_timeout <= 16'd1024;
       rg_flush_start <= 1'b0;
+      rg_fence <= 1'b0;
     end else begin
       rg_flush_start <= 1'b0;
       if (config_take) begin
@@ -290,6 +295,7 @@ module wcb_regs #(
         rg_watermark <= config_shadow[14:8];
         rg_fill_timeout <= config_shadow[30:15];
         rg_flush_start <= config_shadow[31];
+        rg_fence <= config_shadow[32];
       end
     end
   end
