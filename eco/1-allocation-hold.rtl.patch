diff --git a/rtl/wcb_store_buffer.sv b/rtl/wcb_store_buffer.sv
index f77e8ff..09d69d7 100644
--- a/rtl/wcb_store_buffer.sv
+++ b/rtl/wcb_store_buffer.sv
@@ -210,6 +210,8 @@ module wcb_store_buffer #(
   logic                  hit;
   logic                  to_bank;
   logic                  wants_entry;
+  logic                  short_of_entries;
+  logic                  room;
   logic                  alloc;
   logic                  pop;
   logic                  store_wait;
@@ -406,10 +408,14 @@ module wcb_store_buffer #(
   assign to_bank_line = hp_sd_hot & (hp_sd_dirty | (head_full & !head_promoting));
   assign to_bank = !hit & to_bank_line;
   assign wants_entry = !hit & !to_bank_line & !head_none;
-  assign alloc = decide & wants_entry & chosen_valid;
+  assign alloc = decide & wants_entry & room;
   assign sb_hs_valid = decide & !head_none & to_bank & hp_sd_bank_ready;
-  assign pop = decide & (head_none | hit | (to_bank_line ? hp_sd_bank_ready : chosen_valid));
-  assign store_wait = decide & wants_entry & !chosen_valid;
+  assign pop = decide & (head_none | hit | (to_bank_line ? hp_sd_bank_ready : room));
+  assign store_wait = decide & wants_entry & !room;
+
+  // allocation hold: fewer than four entries free, counting the write stage
+  assign short_of_entries = (sb_occupancy >= 7'(SB_ENTRIES - 3)) | (write_alloc & (sb_occupancy >= 7'(SB_ENTRIES - 4)));
+  assign room = chosen_valid & (hp_sd_hot | !short_of_entries);
 
   // st_ready for the next cycle, with room for every store still arriving
   always_comb begin
@@ -673,6 +679,9 @@ module wcb_store_buffer #(
   assign sb_pm_move_done = move_done;
 
   // occupancy and the eviction trigger
+  // Eviction starts with twelve entries free at the latest. Up to seven more
+  // are allocated before its first line frees one, so the allocation hold,
+  // which begins at three free, is not reached while eviction keeps pace.
   always_ff @(posedge clk) begin
     if (core_rst) begin
       sb_occupancy <= '0;
@@ -681,7 +690,7 @@ module wcb_store_buffer #(
       sb_flush_busy <= 1'b0;
     end else begin
       sb_occupancy <= sb_occupancy + 7'(write_alloc) - 7'(fill_valid);
-      evict_level <= (sb_occupancy >= rg_watermark) | (sb_occupancy >= 7'(SB_ENTRIES - 4));
+      evict_level <= (sb_occupancy >= rg_watermark) | (sb_occupancy >= 7'(SB_ENTRIES - 12));
       flush_start_q <= rg_flush_start;
       sb_flush_busy <= (|entry_flush) | flush_start_q;
     end
