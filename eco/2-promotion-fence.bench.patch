diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -57,11 +57,11 @@
       "+test=workload,probes +seed=8",
       "+test=workload,partial_bank,fill_timeout +seed=9",
       "+test=workload,packed_repeat,barred_flush,barred_sweep +seed=10",
-      "+test=workload,promote_backpressure,false_hit_flush,false_hit_sweep +seed=11",
+      "+test=workload,promote_backpressure,false_hit_flush,false_hit_sweep,promotion_fence,fence_wait +seed=11",
       "+test=workload,watermark,allocation_hold,hold_age_order,hold_barred +seed=12",
       "+test=workload,probe_storm,probe_wait_stores,probe_wait_traffic +seed=13",
-      "+test=workload,core_reset,hold_core_reset +seed=14",
-      "+test=workload,fabric_reset,hold_fabric_reset +seed=15",
+      "+test=workload,core_reset,hold_core_reset,fence_core_reset +seed=14",
+      "+test=workload,fabric_reset,hold_fabric_reset,fence_fabric_reset +seed=15",
       "+test=workload,registers +seed=16",
       "+test=workload,flush_twice,flush_under_traffic,flush_last_cycle +seed=17",
       "+test=workload,first_status +seed=18"
diff --git a/model/wcb_ref.sv b/model/wcb_ref.sv
--- a/model/wcb_ref.sv
+++ b/model/wcb_ref.sv
@@ -478,6 +478,94 @@
     endfunction
   endclass
 
+  // promotion requests and the fence: one promotion runs, two requests wait,
+  // and while the fence is set no request starts and the queue is emptied
+  class promotion_model;
+    int count_limit;
+    bit fence;
+    logic [27:0] running [$];
+    logic [27:0] queued [$];
+    int lines_buffered [logic [27:0]];
+    bit hot_pages [logic [27:0]];
+    int promoted;
+    int dropped;
+
+    function new(int count_limit_in);
+      count_limit = count_limit_in;
+      fence = 1'b0;
+      promoted = 0;
+      dropped = 0;
+    endfunction
+
+    function bit busy(logic [27:0] page);
+      foreach (running[i])
+        if (running[i] == page)
+          return 1'b1;
+      foreach (queued[i])
+        if (queued[i] == page)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function void request(logic [27:0] page);
+      if (fence) begin
+        dropped++;
+        return;
+      end
+      if (running.size() == 0)
+        running.push_back(page);
+      else if (queued.size() < 2)
+        queued.push_back(page);
+    endfunction
+
+    // a store that allocates an entry for a page that is not hot
+    function void allocated(logic [27:0] page);
+      if (hot_pages.exists(page))
+        return;
+      lines_buffered[page] = lines_buffered.exists(page) ? lines_buffered[page] + 1 : 1;
+      if (count_limit != 0 && lines_buffered[page] >= count_limit && !busy(page))
+        request(page);
+    endfunction
+
+    function void buffer_emptied();
+      lines_buffered.delete();
+    endfunction
+
+    function void set_fence(bit value);
+      fence = value;
+      if (fence) begin
+        dropped += queued.size();
+        queued.delete();
+      end
+    endfunction
+
+    // the running promotion ends, and the next request starts unless fenced
+    function void promotion_ended();
+      logic [27:0] page;
+      if (running.size() == 0)
+        return;
+      page = running.pop_front();
+      hot_pages[page] = 1'b1;
+      lines_buffered.delete(page);
+      promoted++;
+      if (!fence && queued.size() != 0)
+        running.push_back(queued.pop_front());
+    endfunction
+
+    function void settle();
+      while (running.size() != 0)
+        promotion_ended();
+    endfunction
+
+    function void demoted(logic [27:0] page);
+      hot_pages.delete(page);
+    endfunction
+
+    function int frames();
+      return hot_pages.num();
+    endfunction
+  endclass
+
   function automatic int compare_images();
     int bytes_checked;
     bytes_checked = 0;
diff --git a/tb/wcb_tb.sv b/tb/wcb_tb.sv
--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -704,10 +704,12 @@
     repeat (24) @(posedge hclk);
   endtask
 
+  bit fence_on = 1'b0;
+
   task automatic flush(int limit_cycles = 10000);
     logic [31:0] value;
     longint started;
-    register_write(CTRL, 32'h3);
+    register_write(CTRL, {27'd0, fence_on, 4'h3});
     started = cycle_count;
     do begin
       register_read(CTRL, value);
@@ -909,6 +911,7 @@
     stimulus = new(seed);
     readiness = new(seed + 7);
     counters_valid = 1'b1;
+    fence_on = 1'b0;
     ln_ready_mode = READY_ALWAYS;
     mq_ready_mode = READY_ALWAYS;
     ln_beats_left = 0;
@@ -2032,7 +2035,7 @@
     register_write(FILL_TIMEOUT, 32'hFFFF_FFFF);
     expect_register(FILL_TIMEOUT, 32'hFFFF, "all ones written");
     register_write(CTRL, 32'hFFFF_FFFD);
-    expect_register(CTRL, 32'h1, "all ones but flush written");
+    expect_register(CTRL, 32'h11, "all ones but flush written");
     register_write(PROMO_COUNT, 32'hA5A5_A555);
     expect_register(PROMO_COUNT, 32'h55, "pattern written");
     register_write(SB_WATERMARK, 32'h5A5A_5A2A);
@@ -2077,7 +2080,7 @@
       fail("unselected transfer got an ERROR response");
     expect_register(PROMO_COUNT, 32'h55, "after refused transfers");
     expect_register(SB_WATERMARK, 32'h2A, "after refused transfers");
-    expect_register(CTRL, 32'h1, "after refused transfers");
+    expect_register(CTRL, 32'h11, "after refused transfers");
 
     // A write is addressed here while another subordinate holds HREADY low.
     // Its address phase counts only at the edge where HREADY is high.
@@ -2109,7 +2112,12 @@
     end
     expect_register(PROMO_COUNT, 32'h33, "written after another subordinate's wait states");
     expect_register(SB_WATERMARK, 32'h32, "written after another subordinate's wait states");
-    expect_register(CTRL, 32'h1, "after another subordinate's wait states");
+    expect_register(CTRL, 32'h11, "after another subordinate's wait states");
+    register_write(CTRL, 32'h1);
+    expect_register(CTRL, 32'h1, "fence cleared");
+    register_write(CTRL, 32'h10);
+    expect_register(CTRL, 32'h10, "fence alone written");
+    register_write(CTRL, 32'h1);
 
     phase = "enable clear stops acceptance";
     configure(PROMO_COUNT, 0);
@@ -3280,6 +3288,437 @@
     probe_when_quiet('{barred[0], barred[sb_entries - 3]});
   endtask
 
+  promotion_model promotions;
+
+  // the core acts on a new fence value within two rounds of the
+  // configuration handshake, so the wait is longer than configure's
+  task automatic set_fence(bit value);
+    fence_on = value;
+    register_write(CTRL, {27'd0, value, 4'h1});
+    repeat (48) @(posedge hclk);
+    if (promotions != null)
+      promotions.set_fence(value);
+  endtask
+
+  // full stores to new lines, each allocating an entry unless its page is hot
+  task automatic fill_page(int unsigned page, int first, int count);
+    for (int i = first; i < first + count; i++) begin
+      store(line_at(page, i), '1);
+      promotions.allocated(28'(page));
+    end
+  endtask
+
+  task automatic expect_promotions(logic [31:0] count_before, string label);
+    logic [31:0] value;
+    repeat (16) @(posedge hclk);
+    register_read(PROMOTE_COUNT, value);
+    if (value !== count_before + 32'(promotions.promoted))
+      fail($sformatf("%s: PROMOTE_COUNT reads %0d, expected %0d", label, value, count_before + 32'(promotions.promoted)));
+    register_read(STATUS, value);
+    if (int'(value[12:8]) != promotions.frames())
+      fail($sformatf("%s: STATUS shows %0d valid hot-page frames, expected %0d", label, value[12:8], promotions.frames()));
+  endtask
+
+  task automatic expect_in_progress(string label);
+    logic [31:0] value;
+    repeat (16) @(posedge hclk);
+    register_read(STATUS, value);
+    if (value[17] !== 1'b1)
+      fail($sformatf("%s: STATUS shows no promotion or demotion in progress", label));
+  endtask
+
+  task automatic run_promotion_fence();
+    int unsigned set_two [4];
+    int unsigned victim;
+    int victims;
+    logic [31:0] count_before;
+    allow_cycles(30000);
+
+    phase = "promotion fence: four hot pages in set 2";
+    flush();
+    wait_quiet(40);
+    configure(PROMO_COUNT, 4);
+    configure(SB_WATERMARK, 127);
+    configure(FILL_TIMEOUT, 32'hFFFF);
+    promotions = new(4);
+    repeat (16) @(posedge hclk);
+    register_read(PROMOTE_COUNT, count_before);
+    foreach (set_two[k]) begin
+      set_two[k] = 32'h0E20_0002 + 4 * k;
+      fill_page(set_two[k], 0, 16);
+      wait_inputs_taken();
+      wait_promotions();
+      promotions.settle();
+    end
+    expect_promotions(count_before, "four pages promoted");
+
+    // The fifth page of the set demotes a way, which the held east port keeps
+    // under way. A page of set 3 then waits in the queue behind it.
+    phase = "promotion fence set during a demotion";
+    ln_ready_mode = READY_LOW;
+    fill_page(32'h0E20_0012, 0, 4);
+    wait_inputs_taken();
+    step(100);
+    expect_in_progress("demotion held by the east port");
+    fill_page(32'h0E20_0003, 0, 4);
+    wait_inputs_taken();
+    step(20);
+    set_fence(1'b1);
+    expect_register(CTRL, 32'h11, "fence set");
+    fill_page(32'h0E20_0007, 0, 4);
+    wait_inputs_taken();
+    step(100);
+    ln_ready_mode = READY_ALWAYS;
+    wait_promotions();
+    promotions.settle();
+    victims = 0;
+    foreach (set_two[k])
+      if (demoted_lines.exists(line_at(set_two[k], 0))) begin
+        victim = set_two[k];
+        victims++;
+      end
+    if (victims != 1) begin
+      fail($sformatf("%0d pages of set 2 demoted for one promotion", victims));
+    end else begin
+      promotions.demoted(28'(victim));
+      for (int i = 0; i < 16; i++)
+        if (!demoted_lines.exists(line_at(victim, i)))
+          fail($sformatf("line %0d of the demoted page never left, so its demotion did not finish", i));
+    end
+    expect_promotions(count_before, "fence set during a demotion");
+
+    // Full lines of a cold page packed behind the held east port keep its
+    // promotion waiting on the slot query until the sector drains.
+    phase = "promotion fence set during a promotion";
+    set_fence(1'b0);
+    ln_ready_mode = READY_LOW;
+    configure(PROMO_COUNT, 0);
+    promotions.count_limit = 0;
+    configure(SB_WATERMARK, 1);
+    fill_page(32'h0E20_0000, 0, 4);
+    wait_inputs_taken();
+    step(200);
+    promotions.buffer_emptied();
+    configure(SB_WATERMARK, 127);
+    configure(PROMO_COUNT, 4);
+    promotions.count_limit = 4;
+    fill_page(32'h0E20_0000, 4, 4);
+    wait_inputs_taken();
+    step(100);
+    expect_in_progress("promotion held by packed lines");
+    set_fence(1'b1);
+    fill_page(32'h0E20_0004, 0, 4);
+    wait_inputs_taken();
+    step(100);
+    ln_ready_mode = READY_ALWAYS;
+    wait_promotions();
+    promotions.settle();
+    expect_promotions(count_before, "fence set during a promotion");
+
+    phase = "promotion fence cleared";
+    set_fence(1'b0);
+    expect_register(CTRL, 32'h1, "fence cleared");
+    fill_page(32'h0E20_0001, 0, 4);
+    wait_inputs_taken();
+    wait_promotions();
+    promotions.settle();
+    expect_promotions(count_before, "next qualifying page after the fence cleared");
+    $display("promotion fence: %0d promotions, %0d requests dropped", promotions.promoted, promotions.dropped);
+  endtask
+
+  // stores over a few pages, whose lines the bench does not count
+  task automatic page_traffic(int unsigned first_page, int pages, int lines);
+    while (traffic_on) begin
+      line_address_t address;
+      address = line_at(first_page + stimulus.below(pages), stimulus.below(lines));
+      store(address, any_mask(60));
+      if (stimulus.below(100) < 20 && probe_queue.size() < 2)
+        probe(address);
+      keep_offering(3);
+    end
+  endtask
+
+  task automatic run_fence_core_reset();
+    logic [31:0] count_before;
+    longint stores_before;
+    longint probes_before;
+    longint waited;
+    allow_cycles(20000);
+    counters_valid = 1'b0;
+
+    phase = "promotion fence set before a core reset";
+    flush();
+    wait_quiet(40);
+    configure(PROMO_COUNT, 4);
+    configure(SB_WATERMARK, 127);
+    configure(FILL_TIMEOUT, 100);
+    promotions = new(4);
+    set_fence(1'b1);
+    repeat (16) @(posedge hclk);
+    register_read(PROMOTE_COUNT, count_before);
+    ln_ready_mode = READY_RANDOM;
+    traffic_on = 1'b1;
+    fork
+      page_traffic(32'h0B20_0000, 4, 64);
+    join_none
+    step(400);
+    expect_promotions(count_before, "traffic with the fence set");
+
+    phase = "core reset with the fence set";
+    #0.3 rst_n = 1'b0;
+    step(30);
+    probe(line_at(32'h0B20_0000, 1));
+    #0.23 rst_n = 1'b1;
+    stores_before = stores_accepted;
+    probes_before = probes_accepted;
+    waited = 0;
+    while ((stores_accepted == stores_before || probes_accepted == probes_before) && waited < 400) begin
+      step();
+      waited++;
+    end
+    if (stores_accepted == stores_before || probes_accepted == probes_before)
+      fail("no store or probe accepted within 400 cycles after the core reset");
+    promotions = new(4);
+    promotions.set_fence(1'b1);
+    step(400);
+    expect_register(CTRL, 32'h11, "fence kept across the core reset");
+    expect_promotions(32'd0, "traffic after the core reset with the fence set");
+    traffic_on = 1'b0;
+    wait_inputs_taken();
+    ln_ready_mode = READY_ALWAYS;
+    wait_quiet(40);
+
+    phase = "promotion fence cleared after the core reset";
+    flush();
+    wait_quiet(40);
+    promotions.buffer_emptied();
+    set_fence(1'b0);
+    fill_page(32'h0B21_0001, 0, 4);
+    wait_inputs_taken();
+    wait_promotions();
+    promotions.settle();
+    expect_promotions(32'd0, "next qualifying page after the core reset");
+  endtask
+
+  task automatic run_fence_fabric_reset();
+    logic [31:0] count_before;
+    logic [31:0] rdata;
+    int waits;
+    allow_cycles(20000);
+    counters_valid = 1'b0;
+
+    phase = "promotion fence set before a fabric reset";
+    flush();
+    wait_quiet(40);
+    configure(PROMO_COUNT, 4);
+    configure(SB_WATERMARK, 127);
+    configure(FILL_TIMEOUT, 100);
+    promotions = new(4);
+    set_fence(1'b1);
+    repeat (16) @(posedge hclk);
+    register_read(PROMOTE_COUNT, count_before);
+    ln_ready_mode = READY_RANDOM;
+    traffic_on = 1'b1;
+    // eight lines a page reach the count of 4 but never the reset value of 16
+    fork
+      page_traffic(32'h0B30_0000, 8, 8);
+    join_none
+    step(400);
+    expect_promotions(count_before, "traffic with the fence set");
+
+    phase = "fabric reset with the fence set";
+    @(posedge hclk);
+    #0.7 hresetn = 1'b0;
+    repeat (10) @(posedge hclk);
+    @(negedge hclk);
+    ahb_sel = 1'b1;
+    ahb_trans = 2'b10;
+    ahb_addr = CTRL;
+    ahb_write = 1'b0;
+    ahb_size = 3'd2;
+    #1.3 hresetn = 1'b1;
+    @(negedge hclk);
+    ahb_sel = 1'b0;
+    ahb_trans = 2'b00;
+    waits = 0;
+    while (ahb_readyout !== 1'b1 && waits < 50) begin
+      waits++;
+      @(negedge hclk);
+    end
+    rdata = ahb_rdata;
+    if (waits >= 50 || ahb_resp === 1'b1)
+      fail("the first transfer after the fabric reset did not complete");
+    if (rdata !== 32'h1)
+      fail($sformatf("first read after the fabric reset: CTRL reads %h, expected 1 with the fence cleared", rdata));
+    fence_on = 1'b0;
+    promotions.set_fence(1'b0);
+    promotions.count_limit = 16;
+    step(400);
+    expect_register(PROMO_COUNT, 32'd16, "after the fabric reset");
+    expect_promotions(count_before, "traffic after the fabric reset");
+    traffic_on = 1'b0;
+    wait_inputs_taken();
+    ln_ready_mode = READY_ALWAYS;
+    wait_quiet(40);
+
+    phase = "promotions after the fabric reset";
+    flush();
+    wait_quiet(40);
+    promotions.buffer_emptied();
+    fill_page(32'h0B31_0001, 0, 16);
+    wait_inputs_taken();
+    wait_promotions();
+    promotions.settle();
+    expect_promotions(count_before, "next qualifying page after the fabric reset");
+  endtask
+
+  // a fresh page qualifies every few dozen cycles, so promotion requests keep
+  // arriving whatever the phase of a CTRL write
+  int unsigned fresh_page_next = 0;
+
+  task automatic qualifying_traffic();
+    while (traffic_on) begin
+      for (int i = 0; i < 4; i++)
+        store(line_at(32'h0B40_0000 + fresh_page_next, i), '1);
+      fresh_page_next++;
+      keep_offering(1);
+      step(30 + int'(stimulus.below(90)));
+    end
+  endtask
+
+  realtime port_closed_ns = 0.0;
+
+  always @(negedge st_ready)
+    port_closed_ns = $realtime;
+
+  // STATUS only shows the fence through the promotions that it stops. The
+  // fence and enable cross in one configuration word, so clearing enable in
+  // the same write closes the store port one clk cycle after the fence is in
+  // force, and the count to that edge is an upper bound.
+  task automatic measure_fence_arrival(output int cycles);
+    realtime written_ns;
+    int waited;
+    register_write(CTRL, 32'h10);
+    @(posedge hclk);
+    written_ns = $realtime;
+    waited = 0;
+    while (st_ready !== 1'b0 && waited < 400) begin
+      step();
+      waited++;
+    end
+    if (st_ready !== 1'b0) begin
+      fail("store port still open 400 cycles after enable was cleared");
+      cycles = 1000;
+    end else begin
+      cycles = int'($ceil((port_closed_ns - written_ns) / 4.0));
+    end
+    register_write(CTRL, 32'h1);
+    waited = 0;
+    while (st_ready !== 1'b1 && waited < 400) begin
+      step();
+      waited++;
+    end
+    if (st_ready !== 1'b1)
+      fail("store port still closed 400 cycles after enable was set");
+  endtask
+
+  localparam int FENCE_WAIT = 40;
+
+  task automatic run_fence_wait();
+    int cycles;
+    int worst;
+    string spread;
+    logic [31:0] value;
+    logic [31:0] count_before;
+    logic [31:0] count_fenced;
+    logic [31:0] count;
+    longint started;
+    allow_cycles(60000);
+
+    // each write is issued a different number of hclk cycles after the
+    // previous one reached the core, to step across the handshake round
+    phase = "fence arrival in the core";
+    flush();
+    wait_quiet(40);
+    worst = 0;
+    spread = "";
+    for (int k = 0; k < 16; k++) begin
+      repeat (k) @(negedge hclk);
+      measure_fence_arrival(cycles);
+      spread = {spread, $sformatf(" %0d", cycles)};
+      if (cycles > worst)
+        worst = cycles;
+    end
+    $display("fence wait: in force within%s hclk cycles of the CTRL write, issued 0 to 15 hclk cycles after the previous write arrived", spread);
+    $display("fence wait: worst case %0d hclk cycles, limit %0d", worst, FENCE_WAIT);
+    if (worst > FENCE_WAIT)
+      fail($sformatf("fence in force %0d hclk cycles after the CTRL write, later than %0d", worst, FENCE_WAIT));
+
+    phase = "fence wait under promotion traffic";
+    configure(PROMO_COUNT, 4);
+    configure(SB_WATERMARK, 127);
+    configure(FILL_TIMEOUT, 100);
+    ln_ready_mode = READY_RANDOM;
+    traffic_on = 1'b1;
+    fork
+      qualifying_traffic();
+    join_none
+    for (int k = 0; k < 12; k++) begin
+      fence_on = 1'b0;
+      register_write(CTRL, 32'h1);
+      repeat (24) @(posedge hclk);
+      register_read(PROMOTE_COUNT, count_before);
+      step(600);
+      register_read(PROMOTE_COUNT, value);
+      if (value == count_before)
+        fail($sformatf("write %0d: no promotion in 600 cycles with the fence cleared", k));
+
+      repeat (k) @(negedge hclk);
+      fence_on = 1'b1;
+      register_write(CTRL, 32'h11);
+
+      // a transfer ends at the second hclk edge after it is called, so the
+      // first STATUS read ends exactly FENCE_WAIT cycles after the write
+      repeat (FENCE_WAIT - 2) @(negedge hclk);
+      started = cycle_count;
+      do begin
+        register_read(STATUS, value);
+        if (cycle_count - started > 4000) begin
+          fail($sformatf("write %0d: STATUS still shows a promotion in progress after 4000 cycles", k));
+          break;
+        end
+      end while (value[17] !== 1'b0);
+
+      // STATUS clears bit 17 one clk cycle before the ended promotion is
+      // counted, so the count is taken from a later snapshot
+      repeat (16) @(posedge hclk);
+      register_read(STATUS, value);
+      register_read(PROMOTE_COUNT, count_fenced);
+      if (value[17] !== 1'b0)
+        fail($sformatf("write %0d: a promotion started after STATUS showed the fence in force", k));
+
+      started = cycle_count;
+      while (cycle_count - started < 3000) begin
+        repeat (8) @(posedge hclk);
+        register_read(STATUS, value);
+        register_read(PROMOTE_COUNT, count);
+        if (value[17] !== 1'b0 || count != count_fenced) begin
+          fail($sformatf("write %0d: %0d cycles after STATUS showed the fence in force, bit 17 reads %b and PROMOTE_COUNT %0d, where it read %0d",
+                         k, cycle_count - started, value[17], count, count_fenced));
+          break;
+        end
+      end
+    end
+
+    phase = "fence cleared after the wait runs";
+    traffic_on = 1'b0;
+    wait_inputs_taken();
+    ln_ready_mode = READY_ALWAYS;
+    fence_on = 1'b0;
+    register_write(CTRL, 32'h1);
+    wait_quiet(40);
+  endtask
+
   // Each test runs in a process of its own, started by its number from the
   // list in +test=, which keeps the simulator's code for each process small.
   int launched = -1;
@@ -3303,15 +3742,19 @@
   always begin wait (launched == 16); run_hold_age_order(); launched = -1; end
   always begin wait (launched == 17); run_hold_core_reset(); launched = -1; end
   always begin wait (launched == 18); run_hold_fabric_reset(); launched = -1; end
-  always begin wait (launched == 19); run_probe_wait_stores(); launched = -1; end
-  always begin wait (launched == 20); run_probe_wait_traffic(); launched = -1; end
-  always begin wait (launched == 21); run_false_hit_flush(); launched = -1; end
-  always begin wait (launched == 22); run_false_hit_sweep(); launched = -1; end
-  always begin wait (launched == 23); run_barred_flush(); launched = -1; end
-  always begin wait (launched == 24); run_barred_sweep(); launched = -1; end
-  always begin wait (launched == 25); run_fill_timeout(); launched = -1; end
-  always begin wait (launched == 26); run_hold_barred(); launched = -1; end
-  always begin wait (launched == 27); run_flush_last_cycle(); launched = -1; end
+  always begin wait (launched == 19); run_promotion_fence(); launched = -1; end
+  always begin wait (launched == 20); run_fence_core_reset(); launched = -1; end
+  always begin wait (launched == 21); run_fence_fabric_reset(); launched = -1; end
+  always begin wait (launched == 22); run_fence_wait(); launched = -1; end
+  always begin wait (launched == 23); run_probe_wait_stores(); launched = -1; end
+  always begin wait (launched == 24); run_probe_wait_traffic(); launched = -1; end
+  always begin wait (launched == 25); run_false_hit_flush(); launched = -1; end
+  always begin wait (launched == 26); run_false_hit_sweep(); launched = -1; end
+  always begin wait (launched == 27); run_barred_flush(); launched = -1; end
+  always begin wait (launched == 28); run_barred_sweep(); launched = -1; end
+  always begin wait (launched == 29); run_fill_timeout(); launched = -1; end
+  always begin wait (launched == 30); run_hold_barred(); launched = -1; end
+  always begin wait (launched == 31); run_flush_last_cycle(); launched = -1; end
 
   // Both resets are held from time zero and released in an order that
   // depends on the seed, so that the runs cover both orders.
@@ -3363,15 +3806,19 @@
           "hold_age_order": launched = 16;
           "hold_core_reset": launched = 17;
           "hold_fabric_reset": launched = 18;
-          "probe_wait_stores": launched = 19;
-          "probe_wait_traffic": launched = 20;
-          "false_hit_flush": launched = 21;
-          "false_hit_sweep": launched = 22;
-          "barred_flush": launched = 23;
-          "barred_sweep": launched = 24;
-          "fill_timeout": launched = 25;
-          "hold_barred": launched = 26;
-          "flush_last_cycle": launched = 27;
+          "promotion_fence": launched = 19;
+          "fence_core_reset": launched = 20;
+          "fence_fabric_reset": launched = 21;
+          "fence_wait": launched = 22;
+          "probe_wait_stores": launched = 23;
+          "probe_wait_traffic": launched = 24;
+          "false_hit_flush": launched = 25;
+          "false_hit_sweep": launched = 26;
+          "barred_flush": launched = 27;
+          "barred_sweep": launched = 28;
+          "fill_timeout": launched = 29;
+          "hold_barred": launched = 30;
+          "flush_last_cycle": launched = 31;
           default: fail($sformatf("unknown test %s", names[i]));
         endcase
         wait (launched < 0);
