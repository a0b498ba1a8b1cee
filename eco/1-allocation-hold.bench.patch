diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -58,10 +58,10 @@
       "+test=workload,partial_bank,fill_timeout +seed=9",
       "+test=workload,packed_repeat,barred_flush,barred_sweep +seed=10",
       "+test=workload,promote_backpressure,false_hit_flush,false_hit_sweep +seed=11",
-      "+test=workload,watermark +seed=12",
+      "+test=workload,watermark,allocation_hold,hold_age_order,hold_barred +seed=12",
       "+test=workload,probe_storm,probe_wait_stores,probe_wait_traffic +seed=13",
-      "+test=workload,core_reset +seed=14",
-      "+test=workload,fabric_reset +seed=15",
+      "+test=workload,core_reset,hold_core_reset +seed=14",
+      "+test=workload,fabric_reset,hold_fabric_reset +seed=15",
       "+test=workload,registers +seed=16",
       "+test=workload,flush_twice,flush_under_traffic,flush_last_cycle +seed=17",
       "+test=workload,first_status +seed=18"
diff --git a/model/wcb_ref.sv b/model/wcb_ref.sv
--- a/model/wcb_ref.sv
+++ b/model/wcb_ref.sv
@@ -385,6 +385,99 @@
     sector_lines.delete();
   endfunction
 
+  // store decision, as the port sees it, for runs that hold the east port
+  // so that the block's occupancy only changes with its own allocations
+  localparam int HOLD_FREE_ENTRIES = 4;
+
+  typedef enum int {STORE_IGNORED, STORE_MERGES, STORE_TO_BANK, STORE_ALLOCATES, STORE_WAITS} decision_t;
+
+  class store_buffer_model;
+    int entries;
+    line_address_t resident [$];
+    bit hot_pages [logic [27:0]];
+    bit dirty_lines [line_address_t];
+    int waiting;
+
+    function new(int entries_in);
+      entries = entries_in;
+      waiting = 0;
+    endfunction
+
+    function void clear();
+      resident.delete();
+      hot_pages.delete();
+      dirty_lines.delete();
+      waiting = 0;
+    endfunction
+
+    function int occupancy();
+      return resident.size();
+    endfunction
+
+    function bit holds(line_address_t address);
+      foreach (resident[i])
+        if (resident[i] == address)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function void make_hot(logic [27:0] page, int unsigned dirty_index);
+      hot_pages[page] = 1'b1;
+      dirty_lines[{page, 6'(dirty_index)}] = 1'b1;
+    endfunction
+
+    // a missing store takes an entry only while four are free, and a store
+    // to a hot page while any is free
+    function bit may_allocate(int occupied, bit hot_page);
+      if (occupied >= entries)
+        return 1'b0;
+      return hot_page || entries - occupied >= HOLD_FREE_ENTRIES;
+    endfunction
+
+    function decision_t decide(line_address_t address, logic [63:0] enables);
+      bit hot_page;
+      if (waiting != 0)
+        return STORE_WAITS;
+      if (enables == '0)
+        return STORE_IGNORED;
+      if (holds(address))
+        return STORE_MERGES;
+      hot_page = hot_pages.exists(address[33:6]);
+      if (hot_page && (dirty_lines.exists(address) || enables == '1))
+        return STORE_TO_BANK;
+      if (!may_allocate(resident.size(), hot_page))
+        return STORE_WAITS;
+      return STORE_ALLOCATES;
+    endfunction
+
+    function decision_t apply(line_address_t address, logic [63:0] enables);
+      decision_t decision;
+      decision = decide(address, enables);
+      case (decision)
+        STORE_TO_BANK: dirty_lines[address] = 1'b1;
+        STORE_ALLOCATES: resident.push_back(address);
+        STORE_WAITS: waiting++;
+        default: ;
+      endcase
+      return decision;
+    endfunction
+
+    // lines leave in age order, which the block reports only as a count
+    function void evicted_down_to(int occupied);
+      while (resident.size() > occupied)
+        void'(resident.pop_front());
+    endfunction
+
+    // the waiting store has been decided, after evictions that took the
+    // buffer down to the given occupancy
+    function void waiting_landed(line_address_t address, int occupied);
+      evicted_down_to(occupied);
+      resident.push_back(address);
+      if (waiting > 0)
+        waiting--;
+    endfunction
+  endclass
+
   function automatic int compare_images();
     int bytes_checked;
     bytes_checked = 0;
diff --git a/tb/wcb_tb.sv b/tb/wcb_tb.sv
--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -2913,6 +2913,392 @@
     probe_when_quiet('{barred[0], barred[sb_entries - 1]});
   endtask
 
+  store_buffer_model store_buffer;
+
+  // status lags the core by a few cycles, so it is read until two reads agree
+  task automatic read_occupancy(output int occupancy);
+    logic [31:0] value;
+    int last;
+    last = -1;
+    occupancy = -1;
+    repeat (16) @(posedge hclk);
+    for (int tries = 0; tries < 8; tries++) begin
+      register_read(STATUS, value);
+      if (int'(value[6:0]) == last) begin
+        occupancy = last;
+        return;
+      end
+      last = int'(value[6:0]);
+      repeat (8) @(posedge hclk);
+    end
+    fail("STATUS occupancy never settled");
+  endtask
+
+  task automatic expect_occupancy(int expected, string label);
+    int occupancy;
+    read_occupancy(occupancy);
+    if (occupancy != expected)
+      fail($sformatf("%s: STATUS occupancy %0d, expected %0d", label, occupancy, expected));
+  endtask
+
+  function automatic bit probe_returned(logic [7:0] tag);
+    foreach (pending_returns[i])
+      if (pending_returns[i].tag == tag)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // a probe returns only once every store to its line accepted before it
+  // has landed, so its return shows that a store has been decided
+  task automatic wait_returned(logic [7:0] tag, int limit, output bit returned);
+    int waited;
+    waited = 0;
+    while (!probe_returned(tag) && waited < limit) begin
+      step();
+      waited++;
+    end
+    returned = probe_returned(tag);
+  endtask
+
+  task automatic hold_store(line_address_t address, logic [63:0] enables, decision_t intended, string label);
+    decision_t decision;
+    decision = store_buffer.apply(address, enables);
+    if (decision != intended)
+      fail($sformatf("%s: the model decides %s where the case wants %s", label, decision.name(), intended.name()));
+    store(address, enables);
+  endtask
+
+  // Partial cold lines can only leave east, so with the east port held the
+  // queue fills and the occupancy then changes only by allocation.
+  task automatic fill_east_queue();
+    int occupancy;
+    ln_ready_mode = READY_LOW;
+    configure(SB_WATERMARK, 1);
+    for (int n = 0; n < 12; n++)
+      hold_store(new_cold_line(), stimulus.partial_mask(), STORE_ALLOCATES, "east queue fill");
+    wait_inputs_taken();
+    step(100);
+    read_occupancy(occupancy);
+    if (occupancy >= 12 || occupancy < 12 - 7)
+      fail($sformatf("%0d of 12 lines left with the east port held, where the east queue and register take 1 to 7", 12 - occupancy));
+    store_buffer.evicted_down_to(occupancy);
+    configure(SB_WATERMARK, 127);
+  endtask
+
+  task automatic run_allocation_hold();
+    int unsigned hot_page;
+    line_address_t held;
+    line_address_t hits [$];
+    logic [7:0] tags [$];
+    logic [7:0] held_tag;
+    logic [63:0] enables;
+    int occupancy;
+    int previous;
+    bit returned;
+    longint waits_before;
+    allow_cycles(30000);
+    store_buffer = new(sb_entries);
+
+    phase = "allocation hold: one hot page, empty buffer";
+    flush();
+    wait_quiet(40);
+    configure(PROMO_COUNT, 1);
+    configure(SB_WATERMARK, 127);
+    configure(FILL_TIMEOUT, 32'hFFFF);
+    hot_page = 32'h0F00_0001;
+    make_hot(hot_page, 0);
+    configure(PROMO_COUNT, 0);
+    wait_quiet(40);
+    store_buffer.make_hot(28'(hot_page), 0);
+    expect_occupancy(0, "hot page made");
+
+    phase = "allocation hold: east queue filled";
+    fill_east_queue();
+
+    phase = "allocation hold: five, four and three entries free";
+    while (store_buffer.occupancy() < sb_entries - 5)
+      hold_store(new_cold_line(), stimulus.partial_mask(), STORE_ALLOCATES, "filling to five free");
+    wait_inputs_taken();
+    expect_occupancy(sb_entries - 5, "five entries free");
+    for (int free_entries = 5; free_entries >= 4; free_entries--) begin
+      held = new_cold_line();
+      hold_store(held, stimulus.partial_mask(), STORE_ALLOCATES, $sformatf("%0d entries free", free_entries));
+      held_tag = next_tag;
+      probe(held);
+      wait_inputs_taken();
+      wait_returned(held_tag, 200, returned);
+      if (!returned)
+        fail($sformatf("a missing store with %0d entries free did not land", free_entries));
+      expect_occupancy(store_buffer.occupancy(), $sformatf("store taken with %0d entries free", free_entries));
+    end
+
+    phase = "allocation hold: hits with three entries free";
+    hits = '{store_buffer.resident[store_buffer.resident.size() - 1], line_at(hot_page, 0), line_at(hot_page, 5), line_at(hot_page, 9)};
+    hold_store(hits[0], stimulus.partial_mask(), STORE_MERGES, "store buffer hit");
+    hold_store(hits[1], stimulus.partial_mask(), STORE_TO_BANK, "dirty hot line");
+    hold_store(hits[2], '1, STORE_TO_BANK, "full store to a hot page");
+    hold_store(hits[3], stimulus.partial_mask(), STORE_ALLOCATES, "partial store to a clean hot line");
+    foreach (hits[i]) begin
+      tags.push_back(next_tag);
+      probe(hits[i]);
+    end
+    wait_inputs_taken();
+    foreach (tags[i]) begin
+      wait_returned(tags[i], 200, returned);
+      if (!returned)
+        fail($sformatf("the store to line %h, which hits, did not land with the hold on", hits[i]));
+    end
+    expect_occupancy(store_buffer.occupancy(), "after the hits");
+
+    phase = "allocation hold: a missing store waits, east released one beat at a time";
+    held = new_cold_line();
+    enables = stimulus.partial_mask();
+    hold_store(held, enables, STORE_WAITS, $sformatf("%0d entries free", sb_entries - store_buffer.occupancy()));
+    held_tag = next_tag;
+    probe(held);
+    wait_inputs_taken();
+    step(200);
+    if (probe_returned(held_tag))
+      fail($sformatf("a missing store landed with %0d entries free", sb_entries - store_buffer.occupancy()));
+    expect_occupancy(store_buffer.occupancy(), "missing store held");
+    previous = store_buffer.occupancy();
+    returned = 1'b0;
+    for (int beat = 1; beat <= 6 && !returned; beat++) begin
+      ln_beats_left = 1;
+      ln_ready_mode = READY_COUNTED;
+      step(100);
+      read_occupancy(occupancy);
+      returned = probe_returned(held_tag);
+      $display("allocation hold: %0d east beats released, occupancy %0d, held store %0s", beat, occupancy, returned ? "landed" : "waiting");
+      if (returned && !store_buffer.may_allocate(occupancy - 1, 1'b0))
+        fail($sformatf("the held store landed with %0d entries free", sb_entries - (occupancy - 1)));
+      if (!returned && store_buffer.may_allocate(occupancy, 1'b0))
+        fail($sformatf("the held store still waits with %0d entries free", sb_entries - occupancy));
+      if (occupancy > previous)
+        fail($sformatf("occupancy rose from %0d to %0d while the only store waiting was held", previous, occupancy));
+      previous = occupancy;
+    end
+    if (!returned)
+      fail("the held store never landed as the east port was released");
+    else
+      store_buffer.waiting_landed(held, occupancy - 1);
+
+    phase = "allocation hold: st_ready stays low";
+    ln_ready_mode = READY_LOW;
+    waits_before = store_wait_cycles;
+    for (int n = 0; n < 6; n++)
+      hold_store(new_cold_line(), stimulus.partial_mask(), n == 0 && store_buffer.occupancy() < sb_entries - 3 ? STORE_ALLOCATES : STORE_WAITS,
+                 "stores behind the hold");
+    step(300);
+    expect_occupancy(sb_entries - 3, "stores held behind the hold");
+    if (st_ready !== 1'b0 || store_wait_cycles - waits_before < 200)
+      fail($sformatf("st_ready did not stay low with stores held (%0d cycles waited)", store_wait_cycles - waits_before));
+
+    phase = "allocation hold: east released";
+    ln_ready_mode = READY_ALWAYS;
+    wait_inputs_taken();
+    wait_quiet(40);
+    store_buffer.clear();
+    hits.push_back(held);
+    probe_when_quiet(hits);
+  endtask
+
+  // Cold lines stop at the hold, and partial stores to clean lines of a hot
+  // page take the last three entries, so every entry is filled. Eviction
+  // must then free the oldest lines first, with the youngest entry among them.
+  task automatic run_hold_age_order();
+    int unsigned hot_page;
+    int unsigned index;
+    int occupancy;
+    int leaving;
+    allow_cycles(20000);
+    store_buffer = new(sb_entries);
+
+    phase = "age order: one hot page, empty buffer";
+    flush();
+    wait_quiet(40);
+    configure(PROMO_COUNT, 1);
+    configure(SB_WATERMARK, 127);
+    configure(FILL_TIMEOUT, 32'hFFFF);
+    hot_page = 32'h0F00_0002;
+    make_hot(hot_page, 0);
+    configure(PROMO_COUNT, 0);
+    wait_quiet(40);
+    store_buffer.make_hot(28'(hot_page), 0);
+    expect_occupancy(0, "hot page made");
+
+    phase = "age order: east queue filled";
+    fill_east_queue();
+
+    phase = "age order: every entry taken";
+    while (store_buffer.occupancy() < sb_entries - 3)
+      hold_store(new_cold_line(), stimulus.partial_mask(), STORE_ALLOCATES, "cold lines up to the hold");
+    index = 1;
+    while (store_buffer.occupancy() < sb_entries) begin
+      hold_store(line_at(hot_page, index), stimulus.partial_mask(), STORE_ALLOCATES, "clean hot lines past the hold");
+      index++;
+    end
+    wait_inputs_taken();
+    expect_occupancy(sb_entries, "every entry taken");
+
+    phase = "age order: east released";
+    ln_ready_mode = READY_ALWAYS;
+    step(400);
+    read_occupancy(occupancy);
+    if (occupancy >= sb_entries - 12)
+      fail($sformatf("eviction stopped at an occupancy of %0d, above the threshold of %0d", occupancy, sb_entries - 12));
+    leaving = store_buffer.occupancy() - occupancy;
+    $display("age order: the oldest %0d of %0d lines left east, %0d stay", leaving, sb_entries, occupancy);
+    foreach (store_buffer.resident[i])
+      if (back_holds(store_buffer.resident[i], '1) != (i < leaving))
+        fail($sformatf("line %h, number %0d in age order, %0s east when the oldest %0d of %0d lines had left",
+                       store_buffer.resident[i], i, i < leaving ? "has not left" : "has left", leaving, sb_entries));
+    store_buffer.evicted_down_to(occupancy);
+
+    phase = "age order: buffer flushed";
+    flush();
+    wait_quiet(40);
+    store_buffer.clear();
+  endtask
+
+  // Cold partial stores, each to a new page, so no page reaches a
+  // promotion count and the buffer fills while the east port is held.
+  task automatic cold_traffic(int probe_percent);
+    while (traffic_on) begin
+      line_address_t address;
+      address = new_cold_line();
+      store(address, stimulus.partial_mask());
+      if (stimulus.below(100) < probe_percent && probe_queue.size() < 2)
+        probe(address);
+      keep_offering(3);
+    end
+  endtask
+
+  task automatic run_hold_core_reset();
+    longint rise_cycle;
+    longint stores_before;
+    longint probes_before;
+    longint waited;
+    allow_cycles(20000);
+    counters_valid = 1'b0;
+
+    phase = "allocation hold on before a core reset";
+    flush();
+    wait_quiet(40);
+    configure(PROMO_COUNT, 0);
+    configure(SB_WATERMARK, 127);
+    configure(FILL_TIMEOUT, 32'hFFFF);
+    ln_ready_mode = READY_LOW;
+    traffic_on = 1'b1;
+    fork
+      cold_traffic(2);
+    join_none
+    step(400);
+    expect_occupancy(sb_entries - 3, "hold on before the core reset");
+    if (st_ready !== 1'b0)
+      fail("st_ready high with the hold on before the core reset");
+
+    phase = "core reset with the hold on";
+    #0.3 rst_n = 1'b0;
+    step(30);
+    probe(new_cold_line());
+    #0.23 rst_n = 1'b1;
+    rise_cycle = cycle_count;
+    stores_before = stores_accepted;
+    probes_before = probes_accepted;
+    waited = 0;
+    while ((stores_accepted == stores_before || probes_accepted == probes_before) && waited < 400) begin
+      step();
+      waited++;
+    end
+    if (stores_accepted == stores_before || probes_accepted == probes_before)
+      fail("no store or probe accepted within 400 cycles after the core reset");
+    else
+      $display("first store and probe after the core reset taken %0d cycles after rst_n rose", cycle_count - rise_cycle);
+
+    phase = "buffer refilled after the core reset";
+    step(400);
+    expect_occupancy(sb_entries - 3, "hold on again after the core reset");
+    traffic_on = 1'b0;
+    ln_ready_mode = READY_ALWAYS;
+    wait_inputs_taken();
+    wait_quiet(40);
+  endtask
+
+  task automatic run_hold_fabric_reset();
+    longint accepted_before;
+    logic [31:0] rdata;
+    logic error;
+    int waits;
+    allow_cycles(20000);
+    counters_valid = 1'b0;
+
+    phase = "allocation hold on before a fabric reset";
+    flush();
+    wait_quiet(40);
+    configure(PROMO_COUNT, 0);
+    configure(SB_WATERMARK, 127);
+    configure(FILL_TIMEOUT, 32'hFFFF);
+    ln_ready_mode = READY_LOW;
+    for (int n = 0; n < sb_entries + 20; n++)
+      store(new_cold_line(), stimulus.partial_mask());
+    step(400);
+    expect_occupancy(sb_entries - 3, "hold on before the fabric reset");
+    accepted_before = stores_accepted;
+
+    phase = "fabric reset with the hold on";
+    @(posedge hclk);
+    #0.7 hresetn = 1'b0;
+    repeat (10) @(posedge hclk);
+    @(negedge hclk);
+    ahb_sel = 1'b1;
+    ahb_trans = 2'b10;
+    ahb_addr = SB_WATERMARK;
+    ahb_write = 1'b1;
+    ahb_size = 3'd2;
+    #1.3 hresetn = 1'b1;
+    @(negedge hclk);
+    ahb_sel = 1'b0;
+    ahb_trans = 2'b00;
+    ahb_wdata = 32'd127;
+    waits = 0;
+    while (ahb_readyout !== 1'b1 && waits < 50) begin
+      waits++;
+      @(negedge hclk);
+    end
+    if (waits >= 50 || ahb_resp === 1'b1)
+      fail("the first transfer after the fabric reset did not complete");
+    if (waits == 0)
+      fail("the first transfer after the fabric reset had no wait state, though its address phase came in the synchronized reset");
+    expect_register(SB_WATERMARK, 32'd127, "first write after the fabric reset");
+    expect_register(PROMO_COUNT, 32'd16, "after the fabric reset");
+    configure(PROMO_COUNT, 0);
+    step(200);
+    expect_occupancy(sb_entries - 3, "hold on after the fabric reset");
+    if (stores_accepted != accepted_before)
+      fail($sformatf("%0d stores taken across the fabric reset with the hold on and the east port held", stores_accepted - accepted_before));
+
+    phase = "east released after the fabric reset";
+    ln_ready_mode = READY_ALWAYS;
+    wait_inputs_taken();
+    wait_quiet(40);
+  endtask
+
+  // With the allocation hold, a store that misses both the store buffer and
+  // the hot pages waits while fewer than four entries are free. Every entry
+  // that could leave is then barred, so the open sector must close at once.
+  task automatic run_hold_barred();
+    line_address_t barred [$];
+    allow_cycles(12000);
+    phase = "allocation hold with every entry barred by a packed copy";
+    start_clean();
+    pack_and_bar(sb_entries - 2, 6000, barred);
+    repeat (4)
+      store(new_cold_line(), 64'hF);
+    stores_barred(sb_entries - 2, phase);
+    probe_when_quiet('{barred[0], barred[sb_entries - 3]});
+  endtask
+
   // Each test runs in a process of its own, started by its number from the
   // list in +test=, which keeps the simulator's code for each process small.
   int launched = -1;
@@ -2932,14 +3318,19 @@
   always begin wait (launched == 12); run_flush_under_traffic(); launched = -1; end
   always begin wait (launched == 13); run_first_status(); launched = -1; end
   always begin wait (launched == 14); run_random(); launched = -1; end
-  always begin wait (launched == 15); run_probe_wait_stores(); launched = -1; end
-  always begin wait (launched == 16); run_probe_wait_traffic(); launched = -1; end
-  always begin wait (launched == 17); run_false_hit_flush(); launched = -1; end
-  always begin wait (launched == 18); run_false_hit_sweep(); launched = -1; end
-  always begin wait (launched == 19); run_barred_flush(); launched = -1; end
-  always begin wait (launched == 20); run_barred_sweep(); launched = -1; end
-  always begin wait (launched == 21); run_fill_timeout(); launched = -1; end
-  always begin wait (launched == 22); run_flush_last_cycle(); launched = -1; end
+  always begin wait (launched == 15); run_allocation_hold(); launched = -1; end
+  always begin wait (launched == 16); run_hold_age_order(); launched = -1; end
+  always begin wait (launched == 17); run_hold_core_reset(); launched = -1; end
+  always begin wait (launched == 18); run_hold_fabric_reset(); launched = -1; end
+  always begin wait (launched == 19); run_probe_wait_stores(); launched = -1; end
+  always begin wait (launched == 20); run_probe_wait_traffic(); launched = -1; end
+  always begin wait (launched == 21); run_false_hit_flush(); launched = -1; end
+  always begin wait (launched == 22); run_false_hit_sweep(); launched = -1; end
+  always begin wait (launched == 23); run_barred_flush(); launched = -1; end
+  always begin wait (launched == 24); run_barred_sweep(); launched = -1; end
+  always begin wait (launched == 25); run_fill_timeout(); launched = -1; end
+  always begin wait (launched == 26); run_hold_barred(); launched = -1; end
+  always begin wait (launched == 27); run_flush_last_cycle(); launched = -1; end
 
   // Both resets are held from time zero and released in an order that
   // depends on the seed, so that the runs cover both orders.
@@ -2987,14 +3378,19 @@
           "flush_under_traffic": launched = 12;
           "first_status": launched = 13;
           "random": launched = 14;
-          "probe_wait_stores": launched = 15;
-          "probe_wait_traffic": launched = 16;
-          "false_hit_flush": launched = 17;
-          "false_hit_sweep": launched = 18;
-          "barred_flush": launched = 19;
-          "barred_sweep": launched = 20;
-          "fill_timeout": launched = 21;
-          "flush_last_cycle": launched = 22;
+          "allocation_hold": launched = 15;
+          "hold_age_order": launched = 16;
+          "hold_core_reset": launched = 17;
+          "hold_fabric_reset": launched = 18;
+          "probe_wait_stores": launched = 19;
+          "probe_wait_traffic": launched = 20;
+          "false_hit_flush": launched = 21;
+          "false_hit_sweep": launched = 22;
+          "barred_flush": launched = 23;
+          "barred_sweep": launched = 24;
+          "fill_timeout": launched = 25;
+          "hold_barred": launched = 26;
+          "flush_last_cycle": launched = 27;
           default: fail($sformatf("unknown test %s", names[i]));
         endcase
         wait (launched < 0);
