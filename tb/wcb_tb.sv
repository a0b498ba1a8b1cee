`timescale 1ns/1ps

module wcb_tb;
  import wcb_ref::*;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] PROMO_COUNT = 12'h004;
  localparam logic [11:0] SB_WATERMARK = 12'h008;
  localparam logic [11:0] FILL_TIMEOUT = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] STORE_COUNT = 12'h014;
  localparam logic [11:0] PROBE_COUNT = 12'h018;
  localparam logic [11:0] HIT_COUNT = 12'h01C;
  localparam logic [11:0] PROMOTE_COUNT = 12'h020;
  localparam logic [11:0] SECTOR_COUNT = 12'h024;
  localparam logic [11:0] CONFIG = 12'h028;

  localparam int RETURN_LATENCY = 7;
  localparam int MISS_LATENCY = 8;
  localparam int QUIET_CYCLES = 32;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic st_valid = 1'b0;
  logic st_ready;
  logic [33:0] st_addr = '0;
  logic [63:0] st_be = '0;
  logic [511:0] st_data = '0;

  logic pq_valid = 1'b0;
  logic pq_ready;
  logic [33:0] pq_addr = '0;
  logic [7:0] pq_tag = '0;

  logic pr_valid;
  logic pr_hit;
  logic [7:0] pr_tag;
  logic [63:0] pr_mask;
  logic [511:0] pr_data;

  logic ln_valid;
  logic ln_ready = 1'b1;
  logic [1:0] ln_kind;
  logic [33:0] ln_addr;
  logic [63:0] ln_mask;
  logic [511:0] ln_data;

  logic mq_valid;
  logic mq_ready = 1'b1;
  logic [33:0] mq_addr;
  logic [7:0] mq_tag;

  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;

  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  wcb dut (.*);

  // bus HREADY follows the subordinate only in its data phase, as the
  // interconnect's HREADY multiplexer does. A second subordinate, addressed
  // with other_selected, can insert wait states through other_ready.
  logic bus_data_phase = 1'b0;
  logic other_data_phase = 1'b0;
  bit other_selected = 1'b0;
  logic other_ready = 1'b1;

  always @(posedge hclk)
    if (ahb_ready === 1'b1) begin
      bus_data_phase <= ahb_sel === 1'b1 && ahb_trans[1] === 1'b1;
      other_data_phase <= other_selected && ahb_trans[1] === 1'b1;
    end

  assign ahb_ready = bus_data_phase ? ahb_readyout : other_data_phase ? other_ready : 1'b1;

  // run settings
  string test_name = "workload";
  string current_test = "";
  int unsigned seed = 1;
  real period_ns = 1.111;
  longint watchdog_cycles = 40000;
  string phase = "reset";
  random_source stimulus;
  random_source readiness;

  // clocks
  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
  end

  initial begin
    real high_ns;
    real low_ns;
    #0.001;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // hclk starts off the clk grid so the two edges drift against each other
  initial begin
    #0.37;
    forever #2.0 hclk = ~hclk;
  end

  // stimulus queues
  typedef struct {
    line_address_t address;
    logic [63:0] enables;
    logic [511:0] data;
  } store_item_t;

  typedef struct {
    line_address_t address;
    logic [7:0] tag;
    int return_limit;
  } probe_item_t;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_STRETCHES, READY_SPARSE, READY_COUNTED, READY_PERIODIC} ready_mode_t;

  store_item_t store_queue [$];
  probe_item_t probe_queue [$];
  ready_mode_t ln_ready_mode = READY_ALWAYS;
  ready_mode_t mq_ready_mode = READY_ALWAYS;
  int ln_stretch = 0;
  int ln_beats_left = 0;
  int mq_stretch = 0;
  logic [7:0] next_tag = '0;
  probe_item_t offered_probe;

  // observed state
  longint cycle_count = 0;
  bit monitor_on = 1'b0;
  bit counters_valid = 1'b1;
  longint stores_accepted = 0;
  longint probes_accepted = 0;
  longint hits = 0;
  longint misses = 0;
  longint partial_hits = 0;
  longint misses_released = 0;
  longint store_wait_cycles = 0;
  longint probe_block_cycles = 0;
  longint first_accept_cycle = -1;
  longint last_store_cycle = -1000;
  longint last_east_cycle = -1000;
  longint last_probe_block_cycle = -1000;
  longint last_reset_end_cycle = -1000;
  longint window_start = -1;
  longint window_end = -1;
  longint window_stores = 0;
  longint window_waits [$];
  longint window_wait_cycles = 0;
  longint batch_first_cycle = -1;
  bit batch_armed = 1'b0;
  int max_probe_cycles = -1;
  int quiet_probes = 0;
  int contended_pending = 0;

  probe_record pending_returns [$];
  probe_record miss_waiting [$];
  miss_event miss_events [$];
  bit demoted_lines [line_address_t];
  int sector_beats [line_address_t];

  int core_low_edges = 0;
  int core_high_edges = 1000;
  bit core_in_reset = 1'b1;
  longint stores_since_fabric_reset = 0;

  bit ln_hold_due = 1'b0;
  logic [1:0] held_kind;
  logic [33:0] held_line_address;
  logic [63:0] held_mask;
  logic [511:0] held_data;
  bit mq_hold_due = 1'b0;
  logic [33:0] held_miss_address;
  logic [7:0] held_miss_tag;
  longint miss_offer_cycle = 0;

  function automatic line_address_t line_at(int unsigned page, int unsigned index);
    return {28'(page), 6'(index)};
  endfunction

  function automatic int bank_of(int unsigned index);
    logic [5:0] line;
    line = 6'(index);
    return int'(line[1:0] ^ line[3:2] ^ line[5:4]);
  endfunction

  // a stretch is a number of cycles for which the ready level is kept
  function automatic int next_stretch(logic level);
    if (level)
      return 50 + int'(readiness.below(250));
    return 4 + int'(readiness.below(30));
  endfunction

  function automatic void drive_ready();
    logic level;
    case (ln_ready_mode)
      READY_ALWAYS: level = 1'b1;
      READY_RANDOM: level = 1'(readiness.below(2));
      READY_SPARSE: level = readiness.below(5) == 0;
      READY_LOW: level = 1'b0;
      READY_COUNTED: level = ln_beats_left > 0;
      READY_PERIODIC: level = cycle_count % 40 < 30;
      default: begin
        level = ln_ready;
        if (ln_stretch > 0) begin
          ln_stretch--;
        end else begin
          ln_stretch = next_stretch(level);
          level = !level;
        end
      end
    endcase
    ln_ready <= level;
    case (mq_ready_mode)
      READY_ALWAYS: level = 1'b1;
      READY_RANDOM: level = 1'(readiness.below(2));
      READY_SPARSE: level = readiness.below(5) == 0;
      READY_LOW: level = 1'b0;
      default: begin
        level = mq_ready;
        if (mq_stretch > 0) begin
          mq_stretch--;
        end else begin
          mq_stretch = next_stretch(level);
          level = !level;
        end
      end
    endcase
    mq_ready <= level;
  endfunction

  function automatic bit quiet_now();
    return cycle_count - last_store_cycle > QUIET_CYCLES
        && cycle_count - last_east_cycle > QUIET_CYCLES
        && cycle_count - last_probe_block_cycle > 8
        && cycle_count - last_reset_end_cycle > 64
        && contended_pending == 0
        && mq_ready_mode == READY_ALWAYS;
  endfunction

  function automatic void pair_misses();
    while (miss_waiting.size() != 0 && miss_events.size() != 0) begin
      probe_record probe;
      miss_event request;
      probe = miss_waiting.pop_front();
      request = miss_events.pop_front();
      if (request.address !== probe.address || request.tag !== probe.tag) begin
        fail($sformatf("miss request for line %h tag %0d, where the next miss in probe order is line %h tag %0d",
                       request.address, request.tag, probe.address, probe.tag));
        continue;
      end
      check_miss(probe, request);
      misses_released++;
      if (probe.quiet && !probe.east_busy) begin
        int latency;
        latency = int'(request.offer_cycle - probe.accept_cycle);
        if (latency > MISS_LATENCY)
          fail($sformatf("uncontended miss request for line %h first offered %0d cycles after acceptance", probe.address, latency));
        if (latency > max_probe_cycles)
          max_probe_cycles = latency;
      end
    end
  endfunction

  function automatic void end_core_reset();
    core_reset();
    pending_returns.delete();
    miss_waiting.delete();
    miss_events.delete();
    contended_pending = 0;
    ln_hold_due = 1'b0;
    mq_hold_due = 1'b0;
    last_reset_end_cycle = cycle_count;
  endfunction

  function automatic void observe_reset();
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
    core_in_reset = rst_n !== 1'b1 || core_high_edges <= 2;
    // the readies come from flops behind the two-flop reset synchronizer, so
    // they may still be high at the first three edges after rst_n falls
    if (core_in_reset && (rst_n !== 1'b0 || core_low_edges >= 4)) begin
      if (st_ready === 1'b1)
        fail($sformatf("st_ready high at %0s edge %0d of the core reset", rst_n === 1'b0 ? "low" : "release", rst_n === 1'b0 ? core_low_edges : core_high_edges));
      if (pq_ready === 1'b1)
        fail($sformatf("pq_ready high at %0s edge %0d of the core reset", rst_n === 1'b0 ? "low" : "release", rst_n === 1'b0 ? core_low_edges : core_high_edges));
    end
    if (core_in_reset && core_low_edges >= 4 && monitor_on) begin
      if (ln_valid !== 1'b0)
        fail("ln_valid not low during core reset");
      if (mq_valid !== 1'b0)
        fail("mq_valid not low during core reset");
      if (pr_valid !== 1'b0)
        fail("pr_valid not low during core reset");
    end
    if (!core_in_reset && core_low_edges > 0) begin
      if (monitor_on)
        end_core_reset();
      core_low_edges = 0;
    end
  endfunction

  function automatic void observe_unknowns();
    if ($isunknown({st_ready, pq_ready, pr_valid, ln_valid, mq_valid}))
      fail("a valid or ready output is unknown");
    if (pr_valid === 1'b1 && $isunknown({pr_hit, pr_tag, pr_mask, pr_data}))
      fail("probe return carries unknown bits");
    if (ln_valid === 1'b1 && $isunknown({ln_kind, ln_addr, ln_mask, ln_data}))
      fail("east beat carries unknown bits");
    if (mq_valid === 1'b1 && $isunknown({mq_addr, mq_tag}))
      fail("miss request carries unknown bits");
  endfunction

  function automatic void observe_stores();
    if (st_valid === 1'b1 && st_ready === 1'b1) begin
      apply_store(st_addr, st_be, st_data);
      stores_accepted++;
      stores_since_fabric_reset++;
      last_store_cycle = cycle_count;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle_count;
      if (cycle_count >= window_start && cycle_count < window_end)
        window_stores++;
      if (batch_armed && batch_first_cycle < 0)
        batch_first_cycle = cycle_count;
    end else if (st_valid === 1'b1) begin
      store_wait_cycles++;
      if (cycle_count >= window_start && cycle_count < window_end) begin
        window_wait_cycles++;
        if (window_waits.size() < 16)
          window_waits.push_back(cycle_count);
      end
    end
  endfunction

  function automatic void observe_probes();
    if (pq_ready !== 1'b1 && !core_in_reset) begin
      last_probe_block_cycle = cycle_count;
      if (pq_valid === 1'b1)
        probe_block_cycles++;
    end
    if (pq_valid === 1'b1 && pq_ready === 1'b1) begin
      probe_record probe;
      probe = new();
      probe.address = pq_addr;
      probe.tag = pq_tag;
      probe.accept_cycle = cycle_count;
      probe.view = view_of(pq_addr);
      probe.quiet = quiet_now();
      probe.east_busy = 1'b0;
      probe.return_limit = offered_probe.return_limit;
      if (!probe.quiet)
        contended_pending++;
      pending_returns.push_back(probe);
      probes_accepted++;
    end
  endfunction

  function automatic void observe_returns();
    if (pr_valid === 1'b1) begin
      probe_record probe;
      int latency;
      if (pending_returns.size() == 0) begin
        fail("probe return with no probe outstanding");
        return;
      end
      probe = pending_returns.pop_front();
      if (!probe.quiet)
        contended_pending--;
      latency = int'(cycle_count - probe.accept_cycle);
      if (pr_tag !== probe.tag)
        fail($sformatf("probe return with tag %0d where tag %0d (line %h) was due", pr_tag, probe.tag, probe.address));
      if (latency < RETURN_LATENCY)
        fail($sformatf("probe of line %h returned %0d cycles after acceptance", probe.address, latency));
      if (probe.quiet) begin
        quiet_probes++;
        if (latency != RETURN_LATENCY)
          fail($sformatf("uncontended probe of line %h returned %0d cycles after acceptance", probe.address, latency));
        if (latency > max_probe_cycles)
          max_probe_cycles = latency;
      end
      if (probe.return_limit > 0) begin
        $display("probe of line %h with a return limit of %0d cycles returned after %0d", probe.address, probe.return_limit, latency);
        if (latency > probe.return_limit)
          fail($sformatf("probe of line %h returned %0d cycles after acceptance, later than %0d", probe.address, latency, probe.return_limit));
      end
      check_return(probe, pr_hit, pr_mask, pr_data);
      probe.hit = pr_hit;
      probe.mask = pr_mask;
      if (pr_hit === 1'b1)
        hits++;
      if (pr_mask !== '1) begin
        if (pr_hit === 1'b1)
          partial_hits++;
        else
          misses++;
        miss_waiting.push_back(probe);
      end
    end
    if (pending_returns.size() != 0) begin
      probe_record oldest;
      oldest = pending_returns[0];
      if (cycle_count - oldest.accept_cycle > 4000) begin
        fail($sformatf("no return for the probe of line %h accepted at cycle %0d", oldest.address, oldest.accept_cycle));
        if (!oldest.quiet)
          contended_pending--;
        void'(pending_returns.pop_front());
      end
    end
  endfunction

  // the miss request is judged against the back end before this cycle's east
  // beat is applied, so a request must leave after the beats it depends on
  function automatic void observe_miss_requests();
    if (mq_hold_due && !core_in_reset) begin
      if (mq_valid !== 1'b1 || mq_addr !== held_miss_address || mq_tag !== held_miss_tag)
        fail("miss request changed while mq_ready was low");
    end
    if (mq_valid === 1'b1) begin
      if (!mq_hold_due)
        miss_offer_cycle = cycle_count;
      if (mq_ready === 1'b1) begin
        miss_event request;
        request = new();
        request.address = mq_addr;
        request.tag = mq_tag;
        request.offer_cycle = miss_offer_cycle;
        request.leave_cycle = cycle_count;
        back_versions(mq_addr, request.back_version);
        miss_events.push_back(request);
      end
    end
    mq_hold_due = mq_valid === 1'b1 && mq_ready !== 1'b1;
    held_miss_address = mq_addr;
    held_miss_tag = mq_tag;
    pair_misses();
    if (miss_waiting.size() != 0) begin
      probe_record oldest;
      oldest = miss_waiting[0];
      if (cycle_count - oldest.accept_cycle > 6000) begin
        fail($sformatf("no miss request for the probe of line %h accepted at cycle %0d", oldest.address, oldest.accept_cycle));
        void'(miss_waiting.pop_front());
      end
    end
  endfunction

  function automatic void observe_east();
    if (ln_hold_due && !core_in_reset) begin
      if (ln_valid !== 1'b1 || ln_kind !== held_kind || ln_addr !== held_line_address
          || ln_mask !== held_mask || ln_data !== held_data)
        fail("east beat changed while ln_ready was low");
    end
    if (ln_valid === 1'b1 || mq_ready !== 1'b1) begin
      foreach (pending_returns[i])
        pending_returns[i].east_busy = 1'b1;
      foreach (miss_waiting[i])
        miss_waiting[i].east_busy = 1'b1;
    end
    if (ln_valid === 1'b1) begin
      last_east_cycle = cycle_count;
      if (ln_ready === 1'b1) begin
        east_beat(ln_kind, ln_addr, ln_mask, ln_data);
        if (ln_beats_left > 0)
          ln_beats_left--;
        if (ln_kind == 2'd3)
          demoted_lines[ln_addr] = 1'b1;
        if (ln_kind == 2'd2)
          sector_beats[ln_addr] = sector_beats.exists(ln_addr) ? sector_beats[ln_addr] + 1 : 1;
      end
    end
    ln_hold_due = ln_valid === 1'b1 && ln_ready !== 1'b1;
    held_kind = ln_kind;
    held_line_address = ln_addr;
    held_mask = ln_mask;
    held_data = ln_data;
  endfunction

  function automatic void drive_inputs();
    if (st_valid !== 1'b1 || st_ready === 1'b1) begin
      if (store_queue.size() != 0) begin
        store_item_t item;
        item = store_queue.pop_front();
        st_valid <= 1'b1;
        st_addr <= item.address;
        st_be <= item.enables;
        st_data <= item.data;
      end else begin
        st_valid <= 1'b0;
      end
    end
    if (pq_valid !== 1'b1 || pq_ready === 1'b1) begin
      if (probe_queue.size() != 0) begin
        probe_item_t item;
        item = probe_queue.pop_front();
        offered_probe = item;
        pq_valid <= 1'b1;
        pq_addr <= item.address;
        pq_tag <= item.tag;
      end else begin
        pq_valid <= 1'b0;
      end
    end
    drive_ready();
  endfunction

  always @(posedge clk) begin
    cycle_count++;
    wcb_ref::cycle = cycle_count;
    observe_reset();
    if (monitor_on && !core_in_reset)
      observe_unknowns();
    if (monitor_on) begin
      observe_stores();
      observe_probes();
      observe_returns();
      observe_miss_requests();
      observe_east();
    end
    if (cycle_count > watchdog_cycles) begin
      $display("watchdog: test %s of run %s still going after %0d cycles, in %s", current_test, test_name, cycle_count, phase);
      $display("last store accepted at cycle %0d, st_valid %b st_ready %b, pq_valid %b pq_ready %b, ln_valid %b ln_ready %b, mq_valid %b, %0d stores and %0d probes queued, %0d returns due",
               last_store_cycle, st_valid, st_ready, pq_valid, pq_ready, ln_valid, ln_ready, mq_valid,
               store_queue.size(), probe_queue.size(), pending_returns.size());
      $display("BENCH FAIL");
      $finish;
    end
    drive_inputs();
  end

  // stimulus tasks
  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Several runs can share one simulation, so each gets its own budget. A
  // block seen stopped keeps the short budget that it was then given.
  bit block_stopped = 1'b0;

  function automatic void allow_cycles(longint cycles);
    if (!block_stopped)
      watchdog_cycles = cycle_count + cycles;
  endfunction

  task automatic store(line_address_t address, logic [63:0] enables);
    store_item_t item;
    item.address = address;
    item.enables = enables;
    item.data = store_pattern(address);
    store_queue.push_back(item);
  endtask

  task automatic probe(line_address_t address, int return_limit = 0);
    probe_item_t item;
    item.address = address;
    item.tag = next_tag;
    item.return_limit = return_limit;
    next_tag++;
    probe_queue.push_back(item);
  endtask

  task automatic wait_inputs_taken(int limit = 8000);
    int waited;
    waited = 0;
    while (store_queue.size() != 0 || probe_queue.size() != 0 || st_valid === 1'b1 || pq_valid === 1'b1) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("stores or probes still waiting after %0d cycles", limit));
        store_queue.delete();
        probe_queue.delete();
        return;
      end
    end
  endtask

  task automatic keep_offering(int depth = 4);
    while (store_queue.size() >= depth)
      step();
  endtask

  // east port and probe pipeline empty for the given number of cycles
  task automatic wait_quiet(int cycles = 40, int limit = 8000);
    int calm;
    int waited;
    calm = 0;
    waited = 0;
    while (calm < cycles) begin
      step();
      waited++;
      if (ln_valid === 1'b1 || mq_valid === 1'b1 || pending_returns.size() != 0 || miss_waiting.size() != 0)
        calm = 0;
      else
        calm++;
      if (waited > limit) begin
        fail($sformatf("east port not quiet after %0d cycles", limit));
        return;
      end
    end
  endtask

  // AHB-Lite manager, one transfer at a time. It drives and samples at the
  // falling edge of hclk, because in Verilator a task resumed by a rising
  // edge races the design's registers on that edge.
  task automatic ahb_data_phase(input logic write, input logic [31:0] wdata, input bit reset_wait,
                                output logic [31:0] rdata, output logic error);
    int waited;
    bit error_first;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    if (write)
      ahb_wdata = wdata;
    waited = 0;
    error_first = 1'b0;
    while (ahb_readyout !== 1'b1 && waited <= 200) begin
      if (ahb_resp === 1'b1)
        error_first = 1'b1;
      waited++;
      @(negedge hclk);
    end
    if (waited > 200)
      fail("AHB transfer never completed");
    rdata = ahb_rdata;
    error = ahb_resp === 1'b1;
    if (error && (!error_first || waited != 1))
      fail($sformatf("ERROR response is not the two-cycle form (%0d wait cycles)", waited));
    if (!error && waited != 0 && !reset_wait)
      fail($sformatf("register transfer took %0d wait states", waited));
    if (!error && $isunknown(rdata) && !write)
      fail("register read returned unknown bits");
  endtask

  task automatic ahb_address_phase();
    int waited;
    waited = 0;
    while (ahb_ready !== 1'b1 && waited < 200) begin
      @(negedge hclk);
      waited++;
    end
    if (ahb_ready !== 1'b1)
      fail("HREADY stayed low before an address phase");
  endtask

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                              input logic [1:0] trans = 2'b10, input logic select = 1'b1);
    @(negedge hclk);
    ahb_sel = select;
    ahb_trans = trans;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = size;
    ahb_address_phase();
    ahb_data_phase(write, wdata, 1'b0, rdata, error);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b1, address, 3'd2, value, rdata, error);
    if (error)
      fail($sformatf("write of register %h got an ERROR response", address));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb_transfer(1'b0, address, 3'd2, '0, value, error);
    if (error)
      fail($sformatf("read of register %h got an ERROR response", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
  endtask

  // configuration reaches the core a few hclk and clk cycles after the write
  task automatic configure(logic [11:0] address, logic [31:0] value);
    register_write(address, value);
    repeat (24) @(posedge hclk);
  endtask

  task automatic flush(int limit_cycles = 10000);
    logic [31:0] value;
    longint started;
    register_write(CTRL, 32'h3);
    started = cycle_count;
    do begin
      register_read(CTRL, value);
      if (cycle_count - started > limit_cycles) begin
        fail($sformatf("CTRL.flush still reads 1 after %0d cycles", limit_cycles));
        return;
      end
    end while (value[1] !== 1'b0);
  endtask

  // status lags the core by a few cycles, so idle must be read twice
  task automatic wait_promotions(int limit_cycles = 5000);
    logic [31:0] value;
    longint started;
    int idle_reads;
    started = cycle_count;
    idle_reads = 0;
    repeat (16) @(posedge hclk);
    while (idle_reads < 2) begin
      register_read(STATUS, value);
      if (value[17] === 1'b0)
        idle_reads++;
      else
        idle_reads = 0;
      if (cycle_count - started > limit_cycles) begin
        fail("a promotion or demotion is still in progress");
        return;
      end
      repeat (8) @(posedge hclk);
    end
  endtask

  task automatic expect_frames_at_least(int count, string label);
    logic [31:0] value;
    repeat (8) @(posedge hclk);
    register_read(STATUS, value);
    if (int'(value[12:8]) < count)
      fail($sformatf("%s: STATUS shows %0d valid hot-page frames, expected at least %0d", label, value[12:8], count));
  endtask

  // end of every test: flush, drain, compare the back end with the host
  task automatic finish_run();
    logic [31:0] value;
    int bytes_checked;
    phase = "final flush";
    allow_cycles(20000);
    wait_inputs_taken();
    ln_ready_mode = READY_ALWAYS;
    mq_ready_mode = READY_ALWAYS;
    wait_quiet(20);
    flush();
    wait_quiet(200);
    if (pending_returns.size() != 0)
      fail($sformatf("%0d probes never returned", pending_returns.size()));
    if (miss_waiting.size() != 0)
      fail($sformatf("%0d miss requests never left", miss_waiting.size()));
    if (miss_events.size() != 0)
      fail($sformatf("%0d miss requests that no probe return asked for", miss_events.size()));
    if (!sector_idle())
      fail("a sector was left without all of its line beats");
    bytes_checked = compare_images();
    repeat (8) @(posedge hclk);
    register_read(STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS reads %h after the final flush", value));
    if (counters_valid) begin
      repeat (8) @(posedge hclk);
      expect_register(STORE_COUNT, 32'(stores_accepted), "stores accepted");
      expect_register(PROBE_COUNT, 32'(probes_accepted), "probes accepted");
      expect_register(HIT_COUNT, 32'(hits), "probe hits");
      expect_register(SECTOR_COUNT, 32'(sectors_seen), "sectors sent");
    end
    $display("test %s: %0d stores, %0d probes (%0d hits, %0d partial hits, %0d misses, %0d miss requests), %0d uncontended probes",
             current_test, stores_accepted, probes_accepted, hits, partial_hits, misses, misses_released, quiet_probes);
    $display("east beats: %0d single, %0d header, %0d sector line, %0d demoted; %0d sectors; %0d bytes compared",
             beats_by_kind[0], beats_by_kind[1], beats_by_kind[2], beats_by_kind[3], sectors_seen, bytes_checked);
    $display("store waits %0d cycles, probe waits %0d cycles, %0d cycles", store_wait_cycles, probe_block_cycles, cycle_count);
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      STORE_COUNT: return "STORE_COUNT";
      PROBE_COUNT: return "PROBE_COUNT";
      HIT_COUNT: return "HIT_COUNT";
      PROMOTE_COUNT: return "PROMOTE_COUNT";
      SECTOR_COUNT: return "SECTOR_COUNT";
      default: return $sformatf("register %h", address);
    endcase
  endfunction

  // Nothing is stored from the core reset to the end of these reads, so
  // STATUS and the counters must read 0 and CTRL 0x1 in every one of them,
  // before and after the first status word of the core has arrived. The
  // first read was addressed in the synchronized fabric reset.
  task automatic expect_reset_status(string label);
    logic [11:0] order [4];
    logic [11:0] others [4];
    logic [11:0] address;
    logic [31:0] value;
    logic error;
    bit reported [logic [11:0]];
    order = '{STORE_COUNT, STATUS, STORE_COUNT, CTRL};
    others = '{PROBE_COUNT, HIT_COUNT, PROMOTE_COUNT, SECTOR_COUNT};
    for (int n = 0; n < 20; n++) begin
      address = n < 16 ? order[n % 4] : others[n - 16];
      if (n == 0) begin
        ahb_data_phase(1'b0, '0, 1'b1, value, error);
        if (error)
          fail($sformatf("%s: the read addressed in the fabric reset got an ERROR response", label));
      end else begin
        register_read(address, value);
      end
      if (value !== (address == CTRL ? 32'h1 : 32'h0) && !reported.exists(address)) begin
        reported[address] = 1'b1;
        fail($sformatf("%s: %s reads %h in read %0d after hresetn rose, though a core reset clears status and counters and nothing was stored since",
                       label, register_name(address), value, n + 1));
      end
    end
  endtask

  // Both resets are released, rst_n lead clk cycles before hresetn, or
  // after it when lead is negative. With check set, registers are read from
  // the first hclk edge after hresetn rises.
  task automatic release_resets(int lead, bit check, string how = "power-up");
    realtime core_release;
    string label;
    if (lead >= 0) begin
      @(posedge clk);
      #0.41 rst_n = 1'b1;
      core_release = $realtime;
      repeat (lead) @(posedge clk);
    end else begin
      fork
        begin
          @(posedge hresetn);
          repeat (-lead) @(posedge clk);
          #0.41 rst_n = 1'b1;
        end
      join_none
    end
    @(negedge hclk);
    if (check) begin
      ahb_sel = 1'b1;
      ahb_trans = 2'b10;
      ahb_addr = STORE_COUNT;
      ahb_write = 1'b0;
      ahb_size = 3'd2;
    end
    #1.3 hresetn = 1'b1;
    monitor_on = 1'b1;
    if (lead >= 0)
      label = $sformatf("%s, rst_n released %.1f clk cycles before hresetn", how, ($realtime - core_release) / period_ns);
    else
      label = $sformatf("%s, rst_n released %0d clk cycles after hresetn", how, -lead);
    if (check)
      expect_reset_status(label);
    while (rst_n !== 1'b1)
      step();
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (st_ready !== 1'b1 && waited < 2000) begin
      step();
      waited++;
    end
    if (st_ready !== 1'b1)
      fail("st_ready never rose after reset");
  endtask

  // the event counters restart at a core reset
  function automatic void clear_counts();
    stores_accepted = 0;
    probes_accepted = 0;
    hits = 0;
    sectors_seen = 0;
  endfunction

  // Every test after the first starts from both resets, with registers,
  // counters and bench settings back at their reset values.
  task automatic start_test(string name, int index);
    if (index > 0) begin
      phase = "both resets between tests";
      allow_cycles(4000);
      @(posedge hclk);
      #0.7;
      rst_n = 1'b0;
      hresetn = 1'b0;
      repeat (8) @(posedge hclk);
      release_resets(-3, 1'b0);
      wait_core_ready();
      repeat (32) @(posedge hclk);
      clear_counts();
    end
    current_test = name;
    stimulus = new(seed);
    readiness = new(seed + 7);
    counters_valid = 1'b1;
    ln_ready_mode = READY_ALWAYS;
    mq_ready_mode = READY_ALWAYS;
    ln_beats_left = 0;
    first_accept_cycle = -1;
    window_start = -1;
    window_end = -1;
    window_stores = 0;
    window_waits.delete();
    window_wait_cycles = 0;
    demoted_lines.delete();
    sector_beats.delete();
    beats_by_kind = '{0, 0, 0, 0};
    partial_hits = 0;
    misses = 0;
    misses_released = 0;
    store_wait_cycles = 0;
    probe_block_cycles = 0;
  endtask

  int sb_entries = 64;
  bit traffic_on = 1'b0;
  int cold_page_next = 0;

  function automatic line_address_t new_cold_line();
    cold_page_next++;
    return line_at(32'h0300_0000 + cold_page_next, stimulus.below(64));
  endfunction

  function automatic logic [63:0] any_mask(int full_percent);
    if (stimulus.below(100) < full_percent)
      return '1;
    return stimulus.partial_mask();
  endfunction

  task automatic probe_when_quiet(line_address_t addresses [$]);
    wait_inputs_taken();
    wait_quiet(QUIET_CYCLES + 8);
    foreach (addresses[i])
      probe(addresses[i]);
    wait_inputs_taken();
    wait_quiet(20);
  endtask

  task automatic measure_rate(output real rate);
    longint start;
    batch_first_cycle = -1;
    batch_armed = 1'b1;
    start = stores_accepted;
    wait_inputs_taken();
    batch_armed = 1'b0;
    if (stores_accepted - start < 2 || batch_first_cycle < 0)
      rate = 0.0;
    else
      rate = real'(stores_accepted - start - 1) / real'(last_store_cycle - batch_first_cycle);
  endtask

  // random traffic over a few pages, for the reset runs
  task automatic background_traffic(int pages, int probe_percent);
    while (traffic_on) begin
      line_address_t address;
      address = line_at(32'h0B00_0000 + stimulus.below(pages), stimulus.below(64));
      store(address, any_mask(60));
      if (stimulus.below(100) < probe_percent && probe_queue.size() < 4)
        probe(address);
      keep_offering(3);
    end
  endtask

  bit flush_running = 1'b0;

  task automatic start_flush();
    flush_running = 1'b1;
    fork
      begin
        flush();
        flush_running = 1'b0;
      end
    join_none
  endtask

  task automatic wait_flush();
    while (flush_running)
      step();
  endtask

  // a promotion count of 1 promotes the page of the first store that allocates
  task automatic make_hot(int unsigned page, int unsigned index);
    store(line_at(page, index), '1);
    wait_inputs_taken();
    wait_promotions();
  endtask

  task automatic probe_eviction_windows();
    line_address_t line;
    int packed_twice_count;

    phase = "probes in the cycles around an eviction";
    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 0);
    configure(FILL_TIMEOUT, 32'hFFFF);
    for (int offset = -1; offset < 6; offset++) begin
      line = new_cold_line();
      store(line, '1);
      if (offset >= 0) begin
        wait_inputs_taken();
        step(offset);
      end
      repeat (3)
        probe(line);
      wait_inputs_taken();
      wait_quiet(20);
    end

    phase = "miss request behind a held partial line";
    for (int offset = -1; offset < 6; offset++) begin
      line = new_cold_line();
      ln_ready_mode = READY_LOW;
      store(line, stimulus.partial_mask());
      if (offset >= 0) begin
        wait_inputs_taken();
        step(offset);
      end
      probe(line);
      step(40);
      ln_ready_mode = READY_ALWAYS;
      wait_inputs_taken();
      wait_quiet(20);
    end

    // Packing is opportunistic, so the gap between the two stores is swept,
    // from both cycles of the packer's rhythm, and the sector beats show
    // which tries packed the line twice.
    phase = "one line packed in both sectors";
    configure(FILL_TIMEOUT, 0);
    packed_twice_count = 0;
    for (int try_number = 0; try_number < 16; try_number++) begin
      line = new_cold_line();
      ln_ready_mode = READY_LOW;
      step(try_number / 8);
      store(line, '1);
      wait_inputs_taken();
      step(try_number % 8);
      store(line, '1);
      wait_inputs_taken();
      step(20);
      probe(line);
      step(30);
      ln_ready_mode = READY_ALWAYS;
      wait_inputs_taken();
      wait_quiet(20);
      if (sector_beats.exists(line) && sector_beats[line] == 2)
        packed_twice_count++;
    end
    $display("one line packed in both sectors in %0d of 16 tries", packed_twice_count);
    if (packed_twice_count == 0)
      fail("no try packed the line into both sectors");

    // The probe waits for the store taken with it, and must not wait for the
    // stream behind it. The bound leaves room for the store to land.
    phase = "probe with a store in the skid, then a store every cycle";
    configure(SB_WATERMARK, 127);
    configure(FILL_TIMEOUT, 32'hFFFF);
    line = new_cold_line();
    store(line, stimulus.partial_mask());
    probe(line, 40);
    for (int n = 0; n < 200; n++)
      store(line, stimulus.partial_mask());
    wait_inputs_taken();
    probe_when_quiet('{line});
  endtask

  // The east queue offers no place at five lines, so it holds six only when a
  // store-buffer eviction and a demoted line are reserved in one cycle with
  // four in use. The cycle at which ln_ready falls is swept to meet that, and
  // ln_ready then rises for one cycle at a time, so the lines that leave
  // before the miss request are exactly those that it waited for.
  task automatic miss_behind_full_queue();
    int unsigned pages [4];
    int unsigned promoting;
    int peak;
    int peak_tries;

    phase = "four dirty pages in set 0";
    configure(SB_WATERMARK, 127);
    configure(PROMO_COUNT, 1);
    foreach (pages[k]) begin
      pages[k] = 32'h0C00_0000 + 4 * k;
      for (int i = 0; i < 64; i++) begin
        keep_offering();
        store(line_at(pages[k], i), '1);
      end
    end
    wait_inputs_taken();
    wait_promotions();
    expect_frames_at_least(4, "before the demotion");
    wait_quiet(40);

    phase = "miss request behind a full east queue";
    configure(PROMO_COUNT, 2);
    ln_ready_mode = READY_LOW;
    for (int n = 0; n < 40; n++)
      store(new_cold_line(), stimulus.partial_mask());
    promoting = 32'h0C00_0010;
    store(line_at(promoting, 0), stimulus.partial_mask());
    store(line_at(promoting, 1), stimulus.partial_mask());
    wait_inputs_taken();
    configure(SB_WATERMARK, 0);
    for (int n = 0; n < 200; n++)
      store(new_cold_line(), stimulus.partial_mask());

    peak = 0;
    peak_tries = 0;
    for (int gap = 1; gap <= 12; gap++) begin
      longint beats_before;
      longint released_before;
      int outstanding;

      ln_ready_mode = READY_ALWAYS;
      step(gap);
      ln_ready_mode = READY_LOW;
      step(16);
      probe(line_at(32'h0C00_0100 + gap, 0));
      while (probe_queue.size() != 0 || pq_valid === 1'b1)
        step();
      step(12);

      beats_before = beats_by_kind[0] + beats_by_kind[3];
      released_before = misses_released;
      for (int pulse = 0; pulse < 12 && misses_released == released_before; pulse++) begin
        ln_ready_mode = READY_ALWAYS;
        step();
        ln_ready_mode = READY_LOW;
        step(6);
      end
      outstanding = int'(beats_by_kind[0] + beats_by_kind[3] - beats_before);
      if (misses_released == released_before)
        fail($sformatf("miss request of try %0d still held after 12 east beats", gap));
      else if (outstanding > 7)
        fail($sformatf("miss request of try %0d left after %0d east lines, more than the 7 that can be ahead of it", gap, outstanding));
      if (outstanding > peak) begin
        peak = outstanding;
        peak_tries = 0;
      end
      if (outstanding == peak)
        peak_tries++;
    end
    ln_ready_mode = READY_ALWAYS;
    wait_inputs_taken();
    wait_quiet(20);
    $display("miss request behind a full east queue: at most %0d lines outstanding, in %0d of 12 tries", peak, peak_tries);
    if (peak != 7)
      fail($sformatf("no try held 7 lines ahead of a miss request, at most %0d", peak));
  endtask

  // Every frame is promoted with half of its page moved in from the store
  // buffer, the lines whose index bit 2 is 0 in ways 0 and 1 and 1 in ways 2
  // and 3, so that every moved line has a clean neighbour.
  task automatic every_frame();
    int unsigned pages [16];
    line_address_t sample [$];

    phase = "every frame, half of each page moved in from the store buffer";
    flush();
    wait_quiet(40);
    configure(SB_WATERMARK, 127);
    configure(PROMO_COUNT, 32);
    for (int way = 0; way < 4; way++)
      for (int set = 0; set < 4; set++) begin
        pages[4 * set + way] = 32'h0D00_0000 + set + 4 * way;
        for (int i = 0; i < 64; i++)
          if (i[2] == (way >= 2))
            store(line_at(pages[4 * set + way], i), '1);
        wait_inputs_taken();
        wait_promotions();
      end
    expect_frames_at_least(16, "after sixteen promotions");

    phase = "stores to the clean half of every frame";
    foreach (pages[f]) begin
      int unsigned clean;
      clean = f % 4 >= 2 ? 0 : 4;
      store(line_at(pages[f], clean + 1), '1);
      store(line_at(pages[f], clean + 33), '1);
      store(line_at(pages[f], clean + 1), stimulus.partial_mask());
      store(line_at(pages[f], clean + 42), stimulus.partial_mask());
      store(line_at(pages[f], clean + 42), '1);
    end
    wait_inputs_taken();

    // pages whose tags differ from the hot ones in line address bit 22 alone
    phase = "cold pages beside hot tags";
    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 8);
    foreach (pages[f]) begin
      int unsigned twin;
      twin = pages[f] ^ 32'h0001_0000;
      store(line_at(twin, 48), '1);
      store(line_at(twin, 3), '1);
      store(line_at(twin, 51), '1);
      store(line_at(twin, 52), stimulus.partial_mask());
    end
    wait_inputs_taken();
    foreach (pages[f]) begin
      for (int i = 0; i < 64; i++)
        sample.push_back(line_at(pages[f], i));
      sample.push_back(line_at(pages[f] ^ 32'h0001_0000, 48));
      sample.push_back(line_at(pages[f] ^ 32'h0001_0000, 52));
    end
    probe_when_quiet(sample);
  endtask

  task automatic flush_windows();
    int unsigned page;
    int unsigned set_pages [$];
    line_address_t line;
    page = 32'h0E00_0000;

    phase = "line made full by a merge, then a flush as it leaves for the frame";
    flush();
    wait_quiet(40);
    configure(PROMO_COUNT, 1);
    configure(SB_WATERMARK, 1);
    configure(FILL_TIMEOUT, 64);
    for (int offset = 0; offset < 20; offset++) begin
      page++;
      make_hot(page, 1);
      line = line_at(page, 9);
      start_flush();
      step(offset);
      store(line, stimulus.partial_mask());
      store(line, '1);
      wait_flush();
      probe_when_quiet('{line, line_at(page, 1)});
    end

    phase = "partial line leaving east, then a full store and a flush";
    for (int gap = 0; gap < 6; gap++) begin
      page++;
      make_hot(page, 1);
      line = line_at(page, 10);
      store(line, stimulus.partial_mask());
      wait_inputs_taken();
      step(gap);
      store(line, '1);
      flush();
      probe_when_quiet('{line});
    end

    phase = "probe of a line in the merge register as a flush starts";
    for (int offset = 0; offset < 20; offset++) begin
      page++;
      make_hot(page, 1);
      line = line_at(page, 6);
      start_flush();
      step(offset);
      store(line, '1);
      probe(line);
      wait_flush();
      probe_when_quiet('{line});
    end

    phase = "partial store to a dirty line, then a promotion in its set";
    flush();
    wait_quiet(40);
    for (int way = 0; way < 4; way++) begin
      set_pages.push_back(32'h0E10_0002 + 4 * way);
      make_hot(set_pages[way], 5);
    end
    for (int round = 0; round < 4; round++) begin
      int unsigned target;
      int unsigned newcomer;
      line_address_t sample [$];
      target = set_pages[0];
      foreach (set_pages[k])
        if (!demoted_lines.exists(line_at(set_pages[k], 5)))
          target = set_pages[k];
      sample.delete();
      newcomer = 32'h0E10_0012 + 4 * round;
      store(line_at(target, 5), stimulus.partial_mask());
      store(line_at(newcomer, 5), '1);
      wait_inputs_taken();
      wait_promotions();
      set_pages.push_back(newcomer);
      foreach (set_pages[k])
        sample.push_back(line_at(set_pages[k], 5));
      probe_when_quiet(sample);
    end

    phase = "promoted with a partial line, made full, then a flush and a full store";
    configure(PROMO_COUNT, 2);
    configure(SB_WATERMARK, 127);
    for (int delay = 0; delay < 30; delay += 3) begin
      page++;
      line = line_at(page, 17);
      store(line, stimulus.partial_mask());
      store(line_at(page, 18), '1);
      wait_inputs_taken();
      wait_promotions();
      store(line, '1);
      wait_inputs_taken();
      start_flush();
      step(delay);
      store(line, '1);
      wait_flush();
      probe_when_quiet('{line, line_at(page, 18)});
    end
  endtask

  // Probes held on the last slots of a full sector while it drains. The
  // drain must still make progress, because a starved read lowers pq_ready.
  task automatic probes_on_draining_sector();
    line_address_t tail [$];
    longint line_beats_before;
    longint blocks_before;
    int waited;

    phase = "probes held on a draining sector";
    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 1);
    configure(FILL_TIMEOUT, 32'hFFFF);
    ln_ready_mode = READY_LOW;
    for (int n = 0; n < 80; n++)
      store(new_cold_line(), '1);
    wait_inputs_taken();
    step(200);
    ln_ready_mode = READY_ALWAYS;
    waited = 0;
    while (sector_lines.size() < 16 && waited < 400) begin
      step();
      waited++;
    end
    if (sector_lines.size() < 16) begin
      fail("no full sector was announced after 80 full cold lines with the east port held");
      return;
    end
    for (int k = 0; k < 8; k++)
      tail.push_back(sector_lines[sector_lines.size() - 1 - k]);
    line_beats_before = beats_by_kind[2];
    blocks_before = probe_block_cycles;
    for (int n = 0; n < 300; n++) begin
      probe(tail[n % 8]);
      while (probe_queue.size() >= 2)
        step();
    end
    wait_inputs_taken();
    $display("probes on a draining sector: %0d sector lines left, pq_ready low in %0d cycles with a probe offered",
             beats_by_kind[2] - line_beats_before, probe_block_cycles - blocks_before);
    if (beats_by_kind[2] - line_beats_before < 16)
      fail($sformatf("only %0d sector lines left during 300 probes of the draining sector", beats_by_kind[2] - line_beats_before));
    if (probe_block_cycles == blocks_before)
      fail("pq_ready never fell while probes held the draining sector");
    wait_quiet(40);
  endtask

  task automatic run_workload();
    int unsigned hot_pages [8];
    line_address_t recent [$];
    int cold_in_page;
    longint merges;
    longint hot;
    longint cold;
    longint last_probe;
    real gbps;
    allow_cycles(32000);
    cold_in_page = 0;
    merges = 0;
    hot = 0;
    cold = 0;
    last_probe = 0;
    foreach (hot_pages[k])
      hot_pages[k] = 32'h0010_0000 + k;

    phase = "promote the hot pages first";
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 20; i++) begin
        keep_offering();
        store(line_at(hot_pages[k], i), '1);
      end
    while (first_accept_cycle < 0)
      step();
    window_start = first_accept_cycle + 1000;
    window_end = window_start + 20000;

    phase = "steady mix";
    while (cycle_count < window_end + 20) begin
      int unsigned choice;
      line_address_t address;
      logic [63:0] enables;
      choice = stimulus.below(100);
      if (choice < 30 && recent.size() != 0) begin
        address = recent[stimulus.below(recent.size())];
        enables = any_mask(50);
        merges++;
      end else if (choice < 55) begin
        address = line_at(hot_pages[stimulus.below(8)], stimulus.below(64));
        enables = '1;
        hot++;
      end else begin
        if (cold_in_page == 0)
          cold_page_next++;
        address = line_at(32'h0200_0000 + cold_page_next, cold_in_page * 16 + stimulus.below(16));
        cold_in_page = (cold_in_page + 1) % 4;
        enables = any_mask(60);
        recent.push_back(address);
        if (recent.size() > 16)
          void'(recent.pop_front());
        cold++;
      end
      store(address, enables);
      if (cycle_count - last_probe >= 64) begin
        last_probe = cycle_count;
        probe(stimulus.below(2) != 0 && recent.size() != 0 ? recent[stimulus.below(recent.size())]
                                                           : line_at(hot_pages[stimulus.below(8)], stimulus.below(64)));
      end
      keep_offering();
    end

    gbps = 64.0 * real'(window_stores) / (20000.0 * period_ns);
    $display("workload mix: %0d to buffered lines, %0d to hot pages, %0d to new cold lines", merges, hot, cold);
    $display("workload window: %0d stores in 20000 cycles from cycle %0d", window_stores, window_start);
    foreach (window_waits[i])
      $display("store waited in cycle %0d", window_waits[i]);
    $display("FIGURE store_gbps %.3f", gbps);
  endtask

  // A lone full cold line is packed only while the east port has slack, so
  // new lines are tried until one stays in the open sector.
  task automatic pack_new_line(output line_address_t line);
    for (int tries = 0; tries < 8; tries++) begin
      line = new_cold_line();
      store(line, '1);
      wait_inputs_taken();
      step(12 + tries % 3);
      if (!back_holds(line, '1))
        return;
    end
    fail("every one of 8 full cold lines left east alone");
  endtask

  // With merge_every set, store m with m mod merge_every equal to
  // merge_every - 1 goes again to the line of store m - 1.
  task automatic page_stream(int merge_every, string label, output longint stores, output real gbps);
    int beats [4];
    int fresh;
    line_address_t address;
    allow_cycles(32000);
    expect_register(PROMO_COUNT, 32'd16, "page stream at reset settings");
    expect_register(SB_WATERMARK, 32'd32, "page stream at reset settings");
    expect_register(FILL_TIMEOUT, 32'd1024, "page stream at reset settings");
    flush();
    wait_quiet(40);

    first_accept_cycle = -1;
    window_stores = 0;
    window_start = -1;
    window_end = -1;
    window_waits.delete();
    window_wait_cycles = 0;
    beats = beats_by_kind;
    fresh = 0;
    for (int m = 0; window_end < 0 || cycle_count < window_end; m++) begin
      if (merge_every == 0 || m % merge_every != merge_every - 1) begin
        if (fresh % 64 == 0)
          cold_page_next++;
        address = line_at(32'h0300_0000 + cold_page_next, fresh % 64);
        fresh++;
      end
      store(address, '1);
      keep_offering();
      if (window_end < 0 && first_accept_cycle >= 0) begin
        window_start = first_accept_cycle + 4000;
        window_end = window_start + 20000;
      end
    end

    stores = window_stores;
    gbps = 64.0 * real'(stores) / (20000.0 * period_ns);
    $display("%s: %0d stores in 20000 cycles from cycle %0d", label, stores, window_start);
    $display("%s: %0d single, %0d header, %0d sector line and %0d demoted beats", label,
             beats_by_kind[0] - beats[0], beats_by_kind[1] - beats[1], beats_by_kind[2] - beats[2],
             beats_by_kind[3] - beats[3]);
    $display("%s: st_ready low in %0d cycles of the window", label, window_wait_cycles);
    foreach (window_waits[i])
      $display("%s: st_ready low in cycle %0d", label, window_waits[i]);
    wait_inputs_taken();
    wait_quiet(40);
  endtask

  // The sectors alternate and both start empty, so after a flush an even
  // SECTOR_COUNT leaves sector 0 open. The stream skips the packed line's
  // bits 15:0, which the store buffer's search compares, so that none of
  // its lines follows the packed copy into the packer.
  task automatic run_cold_stream();
    int merge_periods [3] = '{2, 4, 32};
    real mixed_gbps;
    real page_gbps;
    real merged_gbps [3];
    real full_gbps;
    real lowest_gbps;
    longint mixed_stores;
    longint page_stores;
    longint merged_stores [3];
    int beats [4];
    logic [31:0] value;
    line_address_t packed_line;
    line_address_t address;
    allow_cycles(36000);

    phase = "new cold lines with random masks";
    for (int n = 0; n < 3600; n++) begin
      keep_offering();
      store(new_cold_line(), any_mask(75));
      if (n == 0) begin
        while (first_accept_cycle < 0)
          step();
        window_start = first_accept_cycle + 200;
        window_end = window_start + 3000;
      end
    end
    while (cycle_count < window_end)
      step();
    mixed_stores = window_stores;
    mixed_gbps = 64.0 * real'(mixed_stores) / (3000.0 * period_ns);
    wait_inputs_taken();
    wait_quiet(40);

    // whole new pages at reset settings
    phase = "full stores to every line of one new page after another";
    page_stream(0, "page stream", page_stores, page_gbps);

    // whole new pages with merges
    foreach (merge_periods[i]) begin
      phase = $sformatf("full stores to one new page after another, one in %0d to the line before", merge_periods[i]);
      page_stream(merge_periods[i], $sformatf("page stream merging one in %0d", merge_periods[i]), merged_stores[i], merged_gbps[i]);
    end

    phase = "a lone full cold line packed into sector 1";
    allow_cycles(36000);
    configure(PROMO_COUNT, 0);
    configure(FILL_TIMEOUT, 32'hFFFF);
    configure(SB_WATERMARK, 1);
    flush();
    wait_quiet(40);
    register_read(SECTOR_COUNT, value);
    if (value[0] == 1'b0) begin
      pack_new_line(packed_line);
      flush();
      wait_quiet(40);
    end
    pack_new_line(packed_line);
    configure(SB_WATERMARK, 32);

    phase = "full stores, each to the next line of a new cold page";
    first_accept_cycle = -1;
    window_stores = 0;
    window_start = -1;
    window_end = -1;
    beats = beats_by_kind;
    for (int n = 0; window_end < 0 || cycle_count < window_end; n++) begin
      cold_page_next++;
      address = line_at(32'h0300_0000 + cold_page_next, n % 64);
      if (address[15:0] == packed_line[15:0])
        address = line_at(32'h0300_0000 + cold_page_next, n % 64 + 1);
      store(address, '1);
      keep_offering();
      if (window_end < 0 && first_accept_cycle >= 0) begin
        window_start = first_accept_cycle + 1;
        window_end = window_start + 20000;
      end
    end
    full_gbps = 64.0 * real'(window_stores) / (20000.0 * period_ns);
    $display("cold stream: %0d stores in 3000 cycles with random masks, %0d in 20000 cycles of whole pages, %0d in 20000 cycles of full lines",
             mixed_stores, page_stores, window_stores);
    $display("full cold lines: %0d single, %0d header and %0d sector line beats",
             beats_by_kind[0] - beats[0], beats_by_kind[1] - beats[1], beats_by_kind[2] - beats[2]);
    $display("cold stream rates: %.3f GB/s with random masks, %.3f GB/s over whole pages, %.3f GB/s with full lines",
             mixed_gbps, page_gbps, full_gbps);
    foreach (merge_periods[i])
      $display("cold stream rates: %.3f GB/s over whole pages with one store in %0d merging (%0d stores in 20000 cycles)",
               merged_gbps[i], merge_periods[i], merged_stores[i]);
    lowest_gbps = mixed_gbps;
    if (page_gbps < lowest_gbps)
      lowest_gbps = page_gbps;
    foreach (merged_gbps[i])
      if (merged_gbps[i] < lowest_gbps)
        lowest_gbps = merged_gbps[i];
    if (full_gbps < lowest_gbps)
      lowest_gbps = full_gbps;
    $display("FIGURE cold_gbps %.3f", lowest_gbps);
    if (mixed_gbps < 57.6)
      fail($sformatf("new cold lines with random masks took %.3f GB/s, below one store per cycle (57.6 GB/s)", mixed_gbps));
    if (page_gbps < 57.6)
      fail($sformatf("full stores over whole new pages took %.3f GB/s with every register at its reset value, below one store per cycle (57.6 GB/s)",
                     page_gbps));
    foreach (merged_gbps[i])
      if (merged_gbps[i] < 57.6)
        fail($sformatf("full stores over whole new pages with one in %0d repeating the line before took %.3f GB/s with every register at its reset value, below one store per cycle (57.6 GB/s)",
                       merge_periods[i], merged_gbps[i]));
    if (full_gbps < 57.6)
      fail($sformatf("full cold lines took %.3f GB/s with a packed line in the open sector, below one store per cycle (57.6 GB/s)",
                     full_gbps));
  endtask

  task automatic run_probes();
    line_address_t sb_full;
    line_address_t sb_partial;
    line_address_t sb_merged;
    line_address_t never_stored;
    line_address_t packed_twice;
    line_address_t packed_under;
    int unsigned page;
    allow_cycles(20000);

    phase = "store buffer";
    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 127);
    configure(FILL_TIMEOUT, 32'hFFFF);
    sb_full = line_at(32'h0400_0000, 1);
    sb_partial = line_at(32'h0400_0001, 2);
    sb_merged = line_at(32'h0400_0002, 3);
    never_stored = line_at(32'h0400_0003, 4);
    store(sb_full, '1);
    store(sb_partial, stimulus.partial_mask());
    store(sb_merged, stimulus.partial_mask());
    store(sb_merged, stimulus.partial_mask());
    probe_when_quiet('{sb_full, sb_partial, sb_merged, never_stored});
    probe_when_quiet('{sb_merged});

    phase = "packer slots with the watermark at one";
    configure(SB_WATERMARK, 1);
    probe_when_quiet('{sb_full, sb_partial, sb_merged});
    packed_twice = line_at(32'h0400_0004, 5);
    store(packed_twice, '1);
    step(40);
    store(packed_twice, '1);
    probe_when_quiet('{packed_twice});
    packed_under = line_at(32'h0400_0005, 6);
    store(packed_under, '1);
    step(40);
    store(packed_under, stimulus.partial_mask());
    probe_when_quiet('{packed_under, packed_twice, sb_full});

    phase = "hot frame, merge register and banks";
    configure(SB_WATERMARK, 127);
    configure(PROMO_COUNT, 2);
    page = 32'h0500_0001;
    store(line_at(page, 3), '1);
    store(line_at(page, 12), '1);
    wait_inputs_taken();
    wait_promotions();
    expect_frames_at_least(1, "after promotion");
    store(line_at(page, 7), '1);
    store(line_at(page, 1), '1);
    store(line_at(page, 5), '1);
    store(line_at(page, 63), '1);
    probe_when_quiet('{line_at(page, 3), line_at(page, 12), line_at(page, 7), line_at(page, 1),
                   line_at(page, 5), line_at(page, 63), line_at(page, 0)});
    store(line_at(page, 3), stimulus.partial_mask());
    store(line_at(page, 3), stimulus.partial_mask());
    probe_when_quiet('{line_at(page, 3)});
    store(line_at(page, 12), stimulus.partial_mask());
    probe(line_at(page, 12));
    wait_inputs_taken();
    store(line_at(page, 12), stimulus.partial_mask());
    step(1);
    probe(line_at(page, 12));
    probe_when_quiet('{line_at(page, 12), line_at(page, 3)});

    phase = "uncontended burst over every holder";
    probe_when_quiet('{line_at(page, 3), packed_under, sb_full, line_at(page, 12), never_stored,
                   packed_twice, line_at(page, 7), sb_partial});

    probe_eviction_windows();
    miss_behind_full_queue();
  endtask

  task automatic run_partial_bank();
    int unsigned page_a;
    int unsigned page_b;
    real rate_line;
    real rate_spread;
    real rate_bank;
    int bank_zero [$];
    allow_cycles(20000);
    configure(PROMO_COUNT, 4);
    page_a = 32'h0600_0000;
    page_b = 32'h0600_0001;
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 64; i++) begin
        keep_offering();
        store(line_at(page_a, i), '1);
        store(line_at(page_b, i), '1);
      end
    wait_inputs_taken();
    wait_promotions();
    expect_frames_at_least(2, "after promotion");
    for (int i = 0; i < 64; i++) begin
      keep_offering();
      store(line_at(page_a, i), '1);
      store(line_at(page_b, i), '1);
    end
    wait_inputs_taken();
    wait_quiet(40);

    phase = "one dirty line";
    for (int n = 0; n < 400; n++)
      store(line_at(page_a, 5), stimulus.partial_mask());
    measure_rate(rate_line);
    probe_when_quiet('{line_at(page_a, 5)});

    phase = "lines 0, 4, 8 and onward of two pages";
    for (int n = 0; n < 400; n++)
      store(line_at(n % 2 == 0 ? page_a : page_b, 4 * ((n / 2) % 16)), stimulus.partial_mask());
    measure_rate(rate_spread);
    probe_when_quiet('{line_at(page_a, 0), line_at(page_a, 4), line_at(page_b, 8), line_at(page_b, 60)});

    phase = "different dirty lines of bank 0";
    for (int i = 0; i < 64; i++)
      if (bank_of(i) == 0)
        bank_zero.push_back(i);
    for (int n = 0; n < 400; n++)
      store(line_at(page_a, bank_zero[n % bank_zero.size()]), stimulus.partial_mask());
    measure_rate(rate_bank);
    probe_when_quiet('{line_at(page_a, bank_zero[0]), line_at(page_a, bank_zero[5]), line_at(page_a, bank_zero[15])});

    $display("partial store rate: %.3f to one line, %.3f to lines 4 apart, %.3f to one bank", rate_line, rate_spread, rate_bank);
    if (rate_line < 0.95)
      fail($sformatf("partial stores to one dirty hot line ran at %.3f per cycle", rate_line));
    if (rate_spread < 0.95)
      fail($sformatf("partial stores to lines 4 apart of dirty hot pages ran at %.3f per cycle", rate_spread));
    if (rate_bank < 0.45)
      fail($sformatf("partial stores to different dirty lines of one bank ran at %.3f per cycle", rate_bank));

    every_frame();
  endtask

  task automatic run_packed_repeat();
    line_address_t repeated [8];
    line_address_t all_lines [$];
    allow_cycles(30000);
    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 1);
    configure(FILL_TIMEOUT, 300);
    foreach (repeated[k]) begin
      repeated[k] = line_at(32'h0700_0000 + k, 9 + k);
      all_lines.push_back(repeated[k]);
    end
    phase = "packed rounds";
    for (int round = 0; round < 6; round++) begin
      ln_ready_mode = round % 2 == 1 ? READY_STRETCHES : READY_ALWAYS;
      foreach (repeated[k])
        store(repeated[k], '1);
      for (int n = 0; n < 8; n++)
        store(new_cold_line(), '1);
      foreach (repeated[k])
        store(repeated[k], stimulus.partial_mask());
      wait_inputs_taken();
      step(stimulus.below(40));
      foreach (repeated[k]) begin
        store(repeated[k], '1);
        if (stimulus.below(2) != 0)
          probe(repeated[k]);
      end
      foreach (repeated[k])
        store(repeated[k], stimulus.partial_mask());
      wait_inputs_taken();
      step(100 + stimulus.below(300));
      if (round % 2 == 0)
        probe_when_quiet(all_lines);
    end
    ln_ready_mode = READY_ALWAYS;
    probe_when_quiet(all_lines);

    phase = "partial lines over packed copies";
    configure(FILL_TIMEOUT, 32'hFFFF);
    all_lines.delete();
    for (int n = 0; n < 2 * sb_entries; n++) begin
      all_lines.push_back(line_at(32'h0710_0000 + n, n % 64));
      store(all_lines[n], '1);
      wait_inputs_taken();
      step(2);
    end
    ln_ready_mode = READY_LOW;
    foreach (all_lines[n])
      store(all_lines[n], stimulus.partial_mask());
    step(300);
    ln_ready_mode = READY_ALWAYS;
    wait_inputs_taken();
    probe_when_quiet('{all_lines[0], all_lines[sb_entries], all_lines[2 * sb_entries - 1]});

    // A full sector waits for the east port while the other one fills. By
    // the release the filling sector has held its lines for longer than the
    // largest FILL_TIMEOUT, so it must close once the full one has drained.
    phase = "sector held past the longest fill timeout";
    flush();
    wait_quiet(40);
    allow_cycles(80000);
    configure(FILL_TIMEOUT, 32'hFFFF);
    begin
      int sectors_before;
      int waited;

      ln_ready_mode = READY_LOW;
      for (int n = 0; n < 100; n++)
        store(new_cold_line(), '1);
      wait_inputs_taken();
      step(66000);

      sectors_before = sectors_seen;
      ln_ready_mode = READY_ALWAYS;
      waited = 0;
      while (sectors_seen < sectors_before + 2 && waited < 4000) begin
        step();
        waited++;
      end
      $display("after a stall of 66000 cycles, %0d sectors left in %0d cycles", sectors_seen - sectors_before, waited);
      if (sectors_seen < sectors_before + 2)
        fail("the sector held past the fill timeout did not follow the full one within 4000 cycles");
      wait_quiet(40);
    end
  endtask

  task automatic run_promote_backpressure();
    int unsigned resident [4];
    int unsigned incoming;
    logic [31:0] value;
    line_address_t sample [$];
    allow_cycles(40000);
    configure(PROMO_COUNT, 4);
    foreach (resident[k])
      resident[k] = 32'h0800_0001 + 4 * k;
    incoming = 32'h0800_0011;

    phase = "four dirty pages in set 1";
    foreach (resident[k])
      for (int i = 0; i < 64; i++) begin
        keep_offering();
        store(line_at(resident[k], i), '1);
      end
    wait_inputs_taken();
    wait_promotions();
    expect_frames_at_least(4, "after four promotions");
    for (int k = 1; k < 4; k++)
      for (int i = 0; i < 4; i++)
        store(line_at(resident[k], i), '1);
    wait_inputs_taken();
    wait_quiet(40);

    phase = "fifth page under east stalls";
    ln_ready_mode = READY_STRETCHES;
    for (int i = 0; i < 4; i++)
      store(line_at(incoming, i), '1);
    for (int n = 0; n < 1600; n++) begin
      int unsigned choice;
      int unsigned index;
      choice = stimulus.below(100);
      index = stimulus.below(64);
      if (choice < 35) begin
        store(line_at(incoming, index), '1);
      end else if (choice < 85) begin
        if (demoted_lines.exists(line_at(resident[0], index)))
          store(line_at(resident[0], index), '1);
        else
          store(line_at(resident[0], index), stimulus.partial_mask());
      end else begin
        store(line_at(resident[1 + stimulus.below(3)], index), any_mask(50));
      end
      if (stimulus.below(100) < 5 && probe_queue.size() < 2)
        probe(line_at(stimulus.below(2) != 0 ? incoming : resident[0], stimulus.below(64)));
      keep_offering();
      if (n == 800)
        ln_ready_mode = READY_RANDOM;
      if (n == 1200)
        ln_ready_mode = READY_STRETCHES;
    end
    wait_inputs_taken(20000);
    ln_ready_mode = READY_ALWAYS;
    wait_promotions(10000);
    begin
      int streamed;
      streamed = 0;
      for (int i = 0; i < 64; i++)
        if (demoted_lines.exists(line_at(resident[0], i)))
          streamed++;
      $display("%0d lines of the demoting page left as demoted lines", streamed);
    end
    for (int i = 0; i < 64; i += 9) begin
      sample.push_back(line_at(resident[0], i));
      sample.push_back(line_at(incoming, i));
    end
    probe_when_quiet(sample);
    register_read(PROMOTE_COUNT, value);
    if (value < 5)
      fail($sformatf("PROMOTE_COUNT reads %0d after at least five promotions", value));

    flush_windows();
  endtask

  task automatic run_watermark();
    longint waits_before;
    longint accepted_before;
    line_address_t oldest;
    int unsigned page;
    allow_cycles(30000);
    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 127);

    phase = "buffer full with the east port held";
    ln_ready_mode = READY_LOW;
    waits_before = store_wait_cycles;
    accepted_before = stores_accepted;
    for (int n = 0; n < 300; n++)
      store(new_cold_line(), stimulus.partial_mask());
    step(800);
    $display("east port held: %0d stores taken before st_ready fell", stores_accepted - accepted_before);
    if (store_wait_cycles == waits_before)
      fail("st_ready never fell with the east port held and the buffer full");
    if (stores_accepted - accepted_before > 300 - 1)
      fail("every store was taken with the east port held");
    ln_ready_mode = READY_ALWAYS;
    wait_inputs_taken();
    wait_quiet(40);

    phase = "store to the oldest line as eviction starts";
    for (int round = 0; round < 4; round++) begin
      int lines_needed;
      logic [63:0] enables;
      flush();
      wait_quiet(40);
      if (round == 2)
        configure(SB_WATERMARK, 8);
      lines_needed = round < 2 ? sb_entries - 4 : 8;
      enables = round % 2 == 0 ? stimulus.partial_mask() : '1;
      oldest = new_cold_line();
      store(oldest, enables);
      for (int n = 1; n < lines_needed; n++)
        store(new_cold_line(), round % 2 == 0 ? stimulus.partial_mask() : '1);
      for (int n = 0; n < 8; n++)
        store(oldest, stimulus.partial_mask());
      probe_when_quiet('{oldest});
    end

    phase = "full stores to a promoting page";
    configure(SB_WATERMARK, 32);
    configure(PROMO_COUNT, 2);
    page = 32'h0A00_0002;
    for (int n = 0; n < 400; n++) begin
      store(line_at(page, stimulus.below(64)), '1);
      if (n % 50 == 0)
        probe(line_at(page, stimulus.below(64)));
      keep_offering();
    end
    wait_inputs_taken();
    wait_promotions();
    probe_when_quiet('{line_at(page, 0), line_at(page, 21), line_at(page, 42), line_at(page, 63)});
  endtask

  task automatic run_probe_storm();
    line_address_t pool [$];
    allow_cycles(20000);
    probes_on_draining_sector();

    phase = "store and probe every cycle";
    configure(SB_WATERMARK, 4);
    configure(PROMO_COUNT, 8);
    configure(FILL_TIMEOUT, 64);
    for (int p = 0; p < 6; p++)
      for (int i = 0; i < 16; i++)
        pool.push_back(line_at(32'h0900_0000 + p, 4 * i + p % 4));
    for (int n = 0; n < 3000; n++) begin
      line_address_t address;
      address = pool[stimulus.below(pool.size())];
      store(address, any_mask(60));
      probe(stimulus.below(2) != 0 ? address : pool[stimulus.below(pool.size())]);
      if (n == 0)
        ln_ready_mode = READY_STRETCHES;
      if (n == 1000) begin
        ln_ready_mode = READY_RANDOM;
        mq_ready_mode = READY_RANDOM;
      end
      if (n == 2000) begin
        ln_ready_mode = READY_ALWAYS;
        mq_ready_mode = READY_ALWAYS;
      end
      while (store_queue.size() >= 3 || probe_queue.size() >= 3)
        step();
    end
    wait_inputs_taken();
  endtask

  task automatic run_core_reset();
    line_address_t marker;
    longint rise_cycle;
    longint stores_before;
    longint probes_before;
    longint waited;
    allow_cycles(20000);
    counters_valid = 1'b0;
    configure(SB_WATERMARK, 1);
    configure(PROMO_COUNT, 4);
    configure(FILL_TIMEOUT, 100);
    ln_ready_mode = READY_RANDOM;
    traffic_on = 1'b1;
    fork
      background_traffic(4, 30);
    join_none
    step(600);

    phase = "core reset in traffic";
    #0.3 rst_n = 1'b0;
    step(30);
    #0.23 rst_n = 1'b1;
    rise_cycle = cycle_count;
    stores_before = stores_accepted;
    probes_before = probes_accepted;
    waited = 0;
    while ((stores_accepted == stores_before || probes_accepted == probes_before) && waited < 400) begin
      step();
      waited++;
    end
    if (stores_accepted == stores_before || probes_accepted == probes_before)
      fail("no store or probe accepted within 400 cycles after the core reset");
    else
      $display("first store and probe after the core reset taken %0d cycles after rst_n rose", cycle_count - rise_cycle);
    step(300);
    traffic_on = 1'b0;
    wait_inputs_taken();
    ln_ready_mode = READY_ALWAYS;
    wait_quiet(40);

    phase = "watermark restored after core reset";
    marker = new_cold_line();
    store(marker, stimulus.partial_mask());
    wait_inputs_taken();
    waited = 0;
    while (!back_holds(marker, '1) && waited < 300) begin
      step();
      waited++;
    end
    if (!back_holds(marker, '1))
      fail("a lone store stayed buffered after the core reset, so SB_WATERMARK was not restored");
    expect_register(CTRL, 32'h1, "after core reset");
    expect_register(PROMO_COUNT, 32'd4, "after core reset");
    expect_register(SB_WATERMARK, 32'd1, "after core reset");
    expect_register(FILL_TIMEOUT, 32'd100, "after core reset");
  endtask

  task automatic run_fabric_reset();
    longint accepted_at_reset;
    int waits;
    logic [31:0] rdata;
    logic [31:0] count;
    logic error;
    allow_cycles(20000);
    counters_valid = 1'b0;
    configure(PROMO_COUNT, 5);
    configure(SB_WATERMARK, 20);
    configure(FILL_TIMEOUT, 300);
    ln_ready_mode = READY_RANDOM;
    traffic_on = 1'b1;
    fork
      background_traffic(6, 25);
    join_none
    step(400);

    phase = "fabric reset in traffic";
    @(posedge hclk);
    #0.7 hresetn = 1'b0;
    accepted_at_reset = stores_accepted;
    stores_since_fabric_reset = 0;
    repeat (10) @(posedge hclk);
    if (stores_accepted - accepted_at_reset < 10)
      fail($sformatf("only %0d stores taken during the fabric reset", stores_accepted - accepted_at_reset));

    phase = "first transfer after fabric reset";
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = SB_WATERMARK;
    ahb_write = 1'b1;
    ahb_size = 3'd2;
    #1.3 hresetn = 1'b1;
    if (ahb_readyout !== 1'b1)
      fail("HREADYOUT not high at the first hclk edge after hresetn rose");

    // the next transfer's address phase is driven in the waited data phase
    // and held, so it must be taken only at the edge that ends the wait
    @(negedge hclk);
    ahb_wdata = 32'd9;
    ahb_addr = FILL_TIMEOUT;
    waits = 0;
    while (ahb_readyout !== 1'b1 && waits < 50) begin
      if (ahb_resp === 1'b1)
        fail("the first transfer after the fabric reset got an ERROR response");
      waits++;
      @(negedge hclk);
    end
    $display("first transfer after the fabric reset: %0d wait states", waits);
    if (waits == 0)
      fail("the first transfer after the fabric reset had no wait state, though its address phase came in the synchronized reset");
    if (waits >= 50)
      fail("the first transfer after the fabric reset never completed");
    ahb_data_phase(1'b1, 32'h2345, 1'b0, rdata, error);
    if (error)
      fail("the transfer behind the first one after the fabric reset got an ERROR response");
    expect_register(SB_WATERMARK, 32'd9, "first write after fabric reset");
    expect_register(CTRL, 32'h1, "after fabric reset");
    expect_register(PROMO_COUNT, 32'd16, "after fabric reset");
    expect_register(FILL_TIMEOUT, 32'h2345, "second write after fabric reset");
    repeat (8) @(posedge hclk);
    // the counters live in the core, so a fabric reset leaves them running
    register_read(STORE_COUNT, count);
    if (longint'(count) <= stores_since_fabric_reset)
      fail($sformatf("STORE_COUNT reads %0d after the fabric reset, no more than the %0d stores since, so the fabric reset cleared it", count, stores_since_fabric_reset));
    step(300);
    traffic_on = 1'b0;
    wait_inputs_taken();
  endtask

  task automatic run_registers();
    logic [31:0] rdata;
    logic [31:0] status;
    logic error;
    logic [11:0] bad_addresses [$];
    line_address_t line;
    longint stores_before;
    longint probes_before;
    allow_cycles(20000);

    phase = "reset values";
    expect_register(CTRL, 32'h1, "reset value");
    expect_register(PROMO_COUNT, 32'd16, "reset value");
    expect_register(SB_WATERMARK, 32'd32, "reset value");
    expect_register(FILL_TIMEOUT, 32'd1024, "reset value");
    expect_register(STATUS, 32'h0, "reset value");
    expect_register(STORE_COUNT, 32'h0, "reset value");
    expect_register(PROBE_COUNT, 32'h0, "reset value");
    expect_register(HIT_COUNT, 32'h0, "reset value");
    expect_register(PROMOTE_COUNT, 32'h0, "reset value");
    expect_register(SECTOR_COUNT, 32'h0, "reset value");
    expect_register(CONFIG, 32'(sb_entries), "reset value");
    if (sb_entries < 40 || sb_entries > 64)
      fail($sformatf("CONFIG gives %0d store-buffer entries", sb_entries));

    phase = "fields and reserved bits";
    register_write(PROMO_COUNT, 32'hFFFF_FFFF);
    expect_register(PROMO_COUNT, 32'h7F, "all ones written");
    register_write(SB_WATERMARK, 32'hFFFF_FFFF);
    expect_register(SB_WATERMARK, 32'h7F, "all ones written");
    register_write(FILL_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(FILL_TIMEOUT, 32'hFFFF, "all ones written");
    register_write(CTRL, 32'hFFFF_FFFD);
    expect_register(CTRL, 32'h1, "all ones but flush written");
    register_write(PROMO_COUNT, 32'hA5A5_A555);
    expect_register(PROMO_COUNT, 32'h55, "pattern written");
    register_write(SB_WATERMARK, 32'h5A5A_5A2A);
    expect_register(SB_WATERMARK, 32'h2A, "pattern written");
    register_write(FILL_TIMEOUT, 32'h1234_5678);
    expect_register(FILL_TIMEOUT, 32'h5678, "pattern written");
    register_write(CONFIG, 32'h0);
    register_write(STATUS, 32'hFFFF_FFFF);
    register_write(STORE_COUNT, 32'h1234);
    expect_register(CONFIG, 32'(sb_entries), "read-only written");
    expect_register(STATUS, 32'h0, "read-only written");
    expect_register(STORE_COUNT, 32'h0, "read-only written");

    phase = "ERROR responses";
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(1'b1, PROMO_COUNT, 3'(size), 32'h11, rdata, error);
      if (!error)
        fail($sformatf("write of size %0d got no ERROR response", size));
      ahb_transfer(1'b0, PROMO_COUNT, 3'(size), 32'h0, rdata, error);
      if (!error)
        fail($sformatf("read of size %0d got no ERROR response", size));
    end
    bad_addresses = '{12'h002, 12'h006, 12'h02C, 12'h030, 12'h100, 12'h804, 12'hFFC};
    foreach (bad_addresses[i]) begin
      ahb_transfer(1'b1, bad_addresses[i], 3'd2, 32'h3, rdata, error);
      if (!error)
        fail($sformatf("write to address %h got no ERROR response", bad_addresses[i]));
      ahb_transfer(1'b0, bad_addresses[i], 3'd2, 32'h0, rdata, error);
      if (!error)
        fail($sformatf("read of address %h got no ERROR response", bad_addresses[i]));
    end
    ahb_transfer(1'b1, PROMO_COUNT, 3'd2, 32'h22, rdata, error, 2'b00);
    if (error)
      fail("IDLE transfer got an ERROR response");
    ahb_transfer(1'b1, PROMO_COUNT, 3'd2, 32'h23, rdata, error, 2'b01);
    if (error)
      fail("BUSY transfer got an ERROR response");
    ahb_transfer(1'b1, PROMO_COUNT, 3'd2, 32'h24, rdata, error, 2'b10, 1'b0);
    if (error)
      fail("unselected transfer got an ERROR response");
    expect_register(PROMO_COUNT, 32'h55, "after refused transfers");
    expect_register(SB_WATERMARK, 32'h2A, "after refused transfers");
    expect_register(CTRL, 32'h1, "after refused transfers");

    // A write is addressed here while another subordinate holds HREADY low.
    // Its address phase counts only at the edge where HREADY is high.
    phase = "wait states of another subordinate";
    for (int waits = 1; waits < 4; waits++) begin
      @(negedge hclk);
      ahb_sel = 1'b0;
      other_selected = 1'b1;
      other_ready = 1'b0;
      ahb_trans = 2'b10;
      ahb_addr = 12'h040;
      ahb_write = 1'b1;
      ahb_size = 3'd2;
      @(negedge hclk);
      other_selected = 1'b0;
      ahb_sel = 1'b1;
      ahb_addr = waits == 2 ? SB_WATERMARK : PROMO_COUNT;
      repeat (waits) begin
        if (ahb_ready !== 1'b0)
          fail("HREADY is not low in the other subordinate's wait state");
        if (ahb_readyout !== 1'b1)
          fail("HREADYOUT low while the other subordinate is in its data phase");
        @(negedge hclk);
      end
      other_ready = 1'b1;
      ahb_data_phase(1'b1, 32'h30 + 32'(waits), 1'b0, rdata, error);
      if (error)
        fail("write after another subordinate's wait states got an ERROR response");
    end
    expect_register(PROMO_COUNT, 32'h33, "written after another subordinate's wait states");
    expect_register(SB_WATERMARK, 32'h32, "written after another subordinate's wait states");
    expect_register(CTRL, 32'h1, "after another subordinate's wait states");

    phase = "enable clear stops acceptance";
    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 127);
    configure(FILL_TIMEOUT, 32'hFFFF);
    configure(CTRL, 32'h0);
    stores_before = stores_accepted;
    probes_before = probes_accepted;
    line = new_cold_line();
    store(line, '1);
    probe(line);
    step(200);
    if (stores_accepted != stores_before || probes_accepted != probes_before)
      fail("a store or probe was accepted with CTRL.enable clear");
    register_write(CTRL, 32'h1);
    wait_inputs_taken(2000);

    phase = "occupancy and flush";
    for (int n = 0; n < 19; n++)
      store(new_cold_line(), any_mask(50));
    wait_inputs_taken();
    repeat (12) @(posedge hclk);
    register_read(STATUS, status);
    if (status[6:0] !== 7'd20)
      fail($sformatf("STATUS occupancy %0d with 20 lines buffered", status[6:0]));
    if (status[12:8] !== 5'd0)
      fail($sformatf("STATUS shows %0d hot-page frames with none promoted", status[12:8]));
    probe(line);
    wait_inputs_taken();
    flush();
    void'(compare_images());
    probe_when_quiet('{line});
  endtask

  // bytes that the back end lacked at a flush write, with the host's store
  // numbers at the write
  line_image flush_due [line_address_t];

  // only lines stored since the last core reset can lack a byte
  function automatic void note_flush_due();
    flush_due.delete();
    foreach (stored_since_reset[address])
      if (!back_holds(address, '1))
        flush_due[address] = lines[address].host.copy();
  endfunction

  // A noted byte has left once the back end holds its store or a newer one.
  // Lines that have left are dropped, and one that has not is named.
  function automatic bit flush_due_left(output line_address_t waiting);
    line_address_t done [$];
    bit all_left;
    all_left = 1'b1;
    foreach (flush_due[address]) begin
      bit left;
      left = 1'b1;
      for (int b = 0; b < 64; b++)
        if (lines[address].back.version[b] < flush_due[address].version[b]) begin
          left = 1'b0;
          break;
        end
      if (left) begin
        done.push_back(address);
      end else if (all_left) begin
        waiting = address;
        all_left = 1'b0;
      end
    end
    foreach (done[i])
      flush_due.delete(done[i]);
    return all_left;
  endfunction

  task automatic wait_flush_end(int limit_cycles, string label);
    logic [31:0] value;
    longint started;
    started = cycle_count;
    do begin
      register_read(CTRL, value);
      if (cycle_count - started > limit_cycles) begin
        fail($sformatf("%s: CTRL.flush still reads 1 after %0d cycles", label, limit_cycles));
        return;
      end
    end while (value[1] !== 1'b0);
  endtask

  // A second flush write while the first waits for the east port must also
  // cover the partial line stored between the two writes.
  task automatic run_flush_twice();
    line_address_t line;
    line_address_t waiting;
    logic [31:0] value;
    longint started;
    int tries;
    allow_cycles(20000);

    phase = "full cold line taken into the open sector";
    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 1);
    configure(FILL_TIMEOUT, 3000);
    tries = 0;
    do begin
      line = new_cold_line();
      store(line, '1);
      wait_inputs_taken();
      // the packer offers a place only in every second cycle, so the spacing alternates
      step(40 + tries);
      tries++;
    end while (back_holds(line, '1) && tries < 8);
    if (back_holds(line, '1)) begin
      fail("every one of 8 full cold lines left alone, so none waits in the open sector");
      return;
    end
    configure(SB_WATERMARK, 127);

    phase = "flush written with the east port held, then a partial store over the packed line";
    ln_ready_mode = READY_LOW;
    register_write(CTRL, 32'h3);
    step(300);
    store(line, 64'hFF);
    probe(line);
    wait_inputs_taken();
    step(50);

    phase = "flush written again";
    register_write(CTRL, 32'h3);
    note_flush_due();

    phase = "east port released for the eight header beats and the packed line";
    ln_beats_left = 9;
    ln_ready_mode = READY_COUNTED;
    started = cycle_count;
    while (ln_beats_left > 0 && cycle_count - started < 2000)
      step();
    ln_ready_mode = READY_LOW;
    if (!sector_beats.exists(line) || back_holds(line, '1))
      fail($sformatf("the first nine east beats were not the sector of line %h alone", line));

    phase = "flush watched while the partial line waits for the east port";
    started = cycle_count;
    while (cycle_count - started < 600) begin
      register_read(CTRL, value);
      if (value[1] !== 1'b1) begin
        if (!flush_due_left(waiting))
          fail($sformatf("CTRL.flush reads 0 while line %h, stored before the last flush write, has not left on ln_", waiting));
        break;
      end
    end
    ln_ready_mode = READY_ALWAYS;
    wait_flush_end(2000, "flush written twice, east port released");
    probe_when_quiet('{line});
  endtask

  int unsigned traffic_pages [$];

  task automatic flush_traffic();
    while (traffic_on) begin
      if (stimulus.below(100) < 70)
        store(line_at(traffic_pages[stimulus.below(traffic_pages.size())], stimulus.below(64)), any_mask(25));
      if (stimulus.below(100) < 20 && probe_queue.size() < 2)
        probe(line_at(traffic_pages[stimulus.below(traffic_pages.size())], stimulus.below(64)));
      step();
      keep_offering(3);
    end
  endtask

  // The block can hold about 1,250 beats at the write (the store buffer, 16
  // frames of 64 lines and two sectors with their headers), which leave
  // within 8,000 cycles even if new stores take most of the port. Once the
  // last of them has left, the flush may still stream the rest of a frame
  // and must then end within 1,000 cycles, while stores go on.
  localparam int FLUSH_DUE_CYCLES = 8000;
  localparam int FLUSH_END_CYCLES = 1000;

  task automatic run_flush_under_traffic();
    line_address_t waiting;
    logic [31:0] value;
    longint written;
    longint left_cycle;
    allow_cycles(30000);
    configure(PROMO_COUNT, 4);
    configure(FILL_TIMEOUT, 200);
    traffic_pages.delete();
    for (int k = 0; k < 20; k++)
      traffic_pages.push_back(32'h0F20_0000 + k);

    phase = "stores and probes to twenty pages, ln_ready high for 30 cycles in 40";
    ln_ready_mode = READY_PERIODIC;
    traffic_on = 1'b1;
    fork
      flush_traffic();
    join_none
    step(1500);

    phase = "flush written in traffic";
    register_write(CTRL, 32'h3);
    note_flush_due();
    written = cycle_count;
    left_cycle = -1;
    $display("flush in traffic: %0d lines hold bytes that must leave before it ends", flush_due.num());
    forever begin
      register_read(CTRL, value);
      if (left_cycle < 0 && flush_due_left(waiting)) begin
        left_cycle = cycle_count;
        $display("flush in traffic: the last byte stored before the write left within %0d cycles of it", left_cycle - written);
      end
      if (value[1] !== 1'b1) begin
        if (left_cycle < 0)
          fail($sformatf("CTRL.flush reads 0 while line %h, stored before the flush was written, has not left on ln_", waiting));
        else
          $display("flush in traffic: CTRL.flush read 0 %0d cycles after the write", cycle_count - written);
        break;
      end
      if (left_cycle >= 0 && cycle_count - left_cycle > FLUSH_END_CYCLES) begin
        fail($sformatf("CTRL.flush still reads 1 %0d cycles after every byte stored before the flush was written had left, with stores continuing",
                       cycle_count - left_cycle));
        break;
      end
      if (left_cycle < 0 && cycle_count - written > FLUSH_DUE_CYCLES) begin
        fail($sformatf("line %h, stored before the flush was written, has not left on ln_ %0d cycles after the write, with stores continuing",
                       waiting, cycle_count - written));
        break;
      end
    end
    traffic_on = 1'b0;
    wait_inputs_taken();
  endtask

  // CTRL.flush may read 0 only once every byte noted at the last write has left
  task automatic read_flush_bit(input string label, output bit cleared, output bit early);
    logic [31:0] value;
    line_address_t waiting;
    register_read(CTRL, value);
    cleared = value[1] !== 1'b1;
    early = cleared && !flush_due_left(waiting);
    if (early)
      fail($sformatf("%s: CTRL.flush reads 0 while line %h, stored before the last flush write, has not left on ln_", label, waiting));
  endtask

  realtime clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  // Each hclk edge falls 0.6 of a clk cycle later in that cycle than the one
  // before, so one of five edges in a row falls in each fifth of it.
  task automatic hclk_fall_in_fifth(int fifth);
    real place;
    for (int n = 0; n < 10; n++) begin
      @(negedge hclk);
      place = ($realtime - clk_rise_time) / period_ns;
      if (place >= fifth / 5.0 && place < (fifth + 1) / 5.0)
        return;
    end
  endtask

  // A flush written while another waits for one line at the east port must not
  // be lost when it reaches the core in the cycle in which that line leaves
  // and ends the first flush. The release of ln_ready is swept across that
  // cycle, with the write that clears enable started in each fifth of the
  // clk cycle.
  localparam int RELEASE_FIRST = 15;
  localparam int RELEASE_LAST = 20;
  localparam int FLUSH_WATCH_CYCLES = 150;

  task automatic run_flush_last_cycle();
    line_address_t first;
    line_address_t second;
    longint enable_seen;
    longint started;
    string label;
    bit cleared;
    bit early;
    int trials;
    int early_reads;
    allow_cycles(15000);
    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 127);
    trials = 0;
    early_reads = 0;
    for (int fifth = 0; fifth < 5; fifth++)
      for (int delay = RELEASE_FIRST; delay <= RELEASE_LAST; delay++) begin
        phase = "partial line held at the east port by a flush";
        first = new_cold_line();
        store(first, stimulus.partial_mask());
        wait_inputs_taken();
        ln_ready_mode = READY_LOW;
        register_write(CTRL, 32'h3);
        step(50);

        phase = "partial line stored during the flush, then the flush written again";
        second = new_cold_line();
        store(second, stimulus.partial_mask());
        wait_inputs_taken();
        // st_ready falls a fixed time after the transfer that clears enable, so
        // this write pins the phase of the register crossing, and the flush
        // written next reaches the core at a nearly fixed delay from the fall
        hclk_fall_in_fifth(fifth);
        register_write(CTRL, 32'h0);
        started = cycle_count;
        while (st_ready === 1'b1 && cycle_count - started < 200)
          step();
        if (st_ready === 1'b1) begin
          fail("st_ready still high 200 cycles after CTRL.enable was cleared");
          return;
        end
        enable_seen = cycle_count;
        register_write(CTRL, 32'h3);
        note_flush_due();

        phase = "east port released for the first line alone";
        while (cycle_count < enable_seen + delay)
          step();
        ln_beats_left = 1;
        ln_ready_mode = READY_COUNTED;

        phase = "flush watched while the second line waits for the east port";
        label = $sformatf("ln_ready released %0d cycles after st_ready fell", delay);
        cleared = 1'b0;
        early = 1'b0;
        started = cycle_count;
        while (!cleared && cycle_count - started < FLUSH_WATCH_CYCLES)
          read_flush_bit(label, cleared, early);
        if (!back_holds(first, '1) || back_holds(second, '1))
          fail($sformatf("%s: the one east beat released was not line %h alone", label, first));

        phase = "flush watched with the east port ready";
        ln_ready_mode = READY_ALWAYS;
        started = cycle_count;
        while (!cleared && cycle_count - started < 2000)
          read_flush_bit(label, cleared, early);
        if (!cleared)
          fail($sformatf("%s: CTRL.flush still reads 1 2000 cycles after the east port was released", label));
        early_reads += int'(early);
        trials++;
      end
    $display("flush in the last cycle: %0d trials with ln_ready released %0d to %0d cycles after st_ready fell, CTRL.flush read 0 early in %0d",
             trials, RELEASE_FIRST, RELEASE_LAST, early_reads);
  endtask

  // Traffic, then both resets, asserted together at eight points of the
  // hclk cycle or with hresetn four hclk cycles ahead, held for six hclk
  // cycles and released with rst_n from 3 clk cycles after to 11 before
  // hresetn.
  task automatic run_first_status();
    int leads [8];
    string how;
    leads = '{-3, -1, 1, 3, 5, 6, 8, 11};
    allow_cycles(12000);
    for (int n = 0; n < 16; n++) begin
      phase = "150 stores and 50 probes before both resets";
      for (int k = 0; k < 150; k++) begin
        line_address_t address;
        address = line_at(32'h0F30_0000 + stimulus.below(8), stimulus.below(64));
        store(address, any_mask(50));
        if (k % 3 == 0)
          probe(address);
        keep_offering();
      end
      wait_inputs_taken();
      step(20);

      phase = "first status words after both resets";
      @(posedge hclk);
      if (n < 8) begin
        #(0.3 + 0.5 * n);
        rst_n = 1'b0;
        hresetn = 1'b0;
        how = $sformatf("both resets asserted %.1f ns after an hclk edge", 0.3 + 0.5 * n);
      end else begin
        #0.7 hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #0.7 rst_n = 1'b0;
        how = "hresetn asserted four hclk cycles before rst_n";
      end
      repeat (6) @(posedge hclk);
      release_resets(leads[n % 8], 1'b1, how);
      wait_core_ready();
      clear_counts();
    end
  endtask

  task automatic run_random();
    int unsigned pages [8];
    allow_cycles(30000);
    foreach (pages[k])
      pages[k] = 32'h0C00_0000 + k + 8 * stimulus.below(4);
    for (int epoch = 0; epoch < 8; epoch++) begin
      int unsigned focus;
      configure(SB_WATERMARK, 1 + stimulus.below(127));
      configure(PROMO_COUNT, stimulus.below(24));
      configure(FILL_TIMEOUT, stimulus.below(600));
      case (stimulus.below(3))
        0: ln_ready_mode = READY_ALWAYS;
        1: ln_ready_mode = READY_RANDOM;
        default: ln_ready_mode = READY_STRETCHES;
      endcase
      mq_ready_mode = stimulus.below(2) != 0 ? READY_ALWAYS : READY_RANDOM;
      focus = stimulus.below(8);
      for (int n = 0; n < 500; n++) begin
        int unsigned page;
        int unsigned choice;
        logic [63:0] enables;
        page = stimulus.below(3) == 0 ? pages[focus] : pages[stimulus.below(8)];
        choice = stimulus.below(100);
        enables = choice < 50 ? '1 : choice < 90 ? stimulus.partial_mask() : '0;
        if (stimulus.below(5) != 0)
          store(line_at(page, stimulus.below(64)), enables);
        if (stimulus.below(100) < 30 && probe_queue.size() < 3)
          probe(line_at(pages[stimulus.below(8)], stimulus.below(64)));
        step();
        keep_offering(3);
      end
      if (epoch == 4) begin
        wait_inputs_taken();
        flush();
      end
    end
    wait_inputs_taken();
  endtask

  // east ports ready and the block emptied, whatever the run before left
  task automatic start_clean();
    ln_ready_mode = READY_ALWAYS;
    mq_ready_mode = READY_ALWAYS;
    flush();
    wait_quiet(40);
  endtask

  // The open sector closes FILL_TIMEOUT cycles after its first reservation,
  // so a lone packed line reaches the back end a sector's drain later.
  task automatic run_fill_timeout();
    line_address_t line;
    longint taken;
    int tries;
    allow_cycles(6000);
    start_clean();

    phase = "lone full cold line packed with FILL_TIMEOUT at 300";
    configure(PROMO_COUNT, 0);
    configure(FILL_TIMEOUT, 300);
    configure(SB_WATERMARK, 1);
    tries = 0;
    do begin
      line = new_cold_line();
      store(line, '1);
      wait_inputs_taken();
      taken = cycle_count;
      // the packer offers a place only in every second cycle, so the spacing alternates
      step(40 + tries);
      tries++;
    end while (back_holds(line, '1) && tries < 8);
    if (back_holds(line, '1)) begin
      $display("note: every one of 8 full cold lines left alone, so the fill timeout was not measured");
      return;
    end

    phase = "open sector closed by its fill timeout";
    while (!back_holds(line, '1) && cycle_count - taken < 1000)
      step();
    if (cycle_count - taken < 300 || cycle_count - taken > 700)
      fail($sformatf("a lone packed line reached the back end %0d cycles after its store, where FILL_TIMEOUT 300 and a sector's drain allow 300 to 700",
                     cycle_count - taken));
    else
      $display("fill timeout: the lone packed line left %0d cycles after its store", cycle_count - taken);
    configure(SB_WATERMARK, 127);
  endtask

  // A waiting probe holds back later stores to its line only until it has
  // read that line, so with the east ports moving again every probe returns
  // and the stores are taken. A block that stops is reported once, and the
  // run is then given a short budget, since it can only end at the watchdog.
  task automatic expect_progress(int limit, string since);
    int waited;
    waited = 0;
    while (waited < limit && (store_queue.size() != 0 || probe_queue.size() != 0 || st_valid === 1'b1
                              || pq_valid === 1'b1 || pending_returns.size() != 0)) begin
      step();
      waited++;
    end
    if (pending_returns.size() != 0) begin
      probe_record oldest;
      oldest = pending_returns[0];
      fail($sformatf("probe of line %h (tag %0d) accepted at cycle %0d has no return %0d cycles after %s, though every accepted probe gets exactly one return",
                     oldest.address, oldest.tag, oldest.accept_cycle, limit, since));
    end
    if (st_valid === 1'b1 || store_queue.size() != 0)
      fail($sformatf("a store is still offered %0d cycles after %s, with st_ready low since cycle %0d and %0d stores queued",
                     limit, since, last_store_cycle + 1, store_queue.size()));
    if (pq_valid === 1'b1 || probe_queue.size() != 0)
      fail($sformatf("a probe is still offered %0d cycles after %s, with %0d probes queued", limit, since, probe_queue.size()));
    if (pending_returns.size() != 0 || st_valid === 1'b1 || pq_valid === 1'b1) begin
      store_queue.delete();
      probe_queue.delete();
      allow_cycles(3000);
      block_stopped = 1'b1;
    end
  endtask

  // The miss queue is filled with mq_ready low, so the probe of the line
  // waits at its lookup while stores to other lines are still decided. The
  // store numbers then run more than half their range past the probe's, and
  // the 8th and 10th stores after the one to the probe's line, to that line
  // again, must still wait for the probe and no longer. The probe is taken
  // with that store and, in a second try, one cycle after it.
  task automatic run_probe_wait_stores();
    allow_cycles(12000);
    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 127);
    configure(FILL_TIMEOUT, 1024);
    start_clean();
    for (int delay = 0; delay < 2; delay++) begin
      line_address_t line;
      longint release_cycle;
      phase = $sformatf("probe waiting at its lookup while stores to other lines go on, taken %0d cycles after the store", delay);
      line = new_cold_line();
      store(line, stimulus.partial_mask());
      wait_inputs_taken();
      step(10);
      mq_ready_mode = READY_LOW;
      for (int n = 0; n < 13; n++)
        probe(new_cold_line());
      wait_inputs_taken();
      store(line, stimulus.partial_mask());
      for (int n = 1; n <= 200; n++)
        store(n == 8 || n == 10 ? line : new_cold_line(), stimulus.partial_mask());
      step(delay);
      probe(line);
      step(5);
      probe(new_cold_line());
      probe(new_cold_line());
      step(200);
      mq_ready_mode = READY_ALWAYS;
      release_cycle = cycle_count;
      expect_progress(1000, $sformatf("mq_ready rose at cycle %0d, with the probe offered %0d cycles after the store", release_cycle, delay));
      if (error_count != 0)
        return;
      probe_when_quiet('{line});
    end
  endtask

  // Stores in every cycle and probes in half of them go to two lines, one
  // mostly stored and one mostly probed, with one east port ready in one
  // cycle of five. A new pair is taken every 400 cycles, so that no line
  // sees more stores than its data patterns tell apart, and the traffic has
  // its own seed, so that it does not depend on the runs before it.
  task automatic run_probe_wait_traffic();
    allow_cycles(20000);
    stimulus = new(seed + 11);
    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 1);
    configure(FILL_TIMEOUT, 64);
    start_clean();
    for (int round = 0; round < 4; round++) begin
      bit stalled;
      longint ready_cycle;
      phase = round == 2 ? "stores and probes over two lines, ln_ready high in one cycle of five"
                         : "stores and probes over two lines, mq_ready high in one cycle of five";
      if (round == 2)
        ln_ready_mode = READY_SPARSE;
      else
        mq_ready_mode = READY_SPARSE;
      stalled = 1'b0;
      for (int pairs = 0; pairs < 5 && !stalled; pairs++) begin
        line_address_t stored;
        line_address_t probed;
        stored = new_cold_line();
        probed = line_at(stored[33:6], stored[5:0] ^ 6'd1);
        for (int n = 0; n < 400 && !stalled; n++) begin
          if (store_queue.size() < 2)
            store(stimulus.below(5) == 0 ? probed : stored, stimulus.partial_mask());
          if (probe_queue.size() < 2 && stimulus.below(2) == 0)
            probe(probed);
          step();
          stalled = cycle_count - last_store_cycle > 500
                 || (pending_returns.size() != 0 && cycle_count - pending_returns[0].accept_cycle > 500);
        end
      end
      mq_ready_mode = READY_ALWAYS;
      ln_ready_mode = READY_ALWAYS;
      ready_cycle = cycle_count;
      expect_progress(1000, $sformatf("both east ports were made ready at cycle %0d", ready_cycle));
      if (error_count != 0)
        return;
      wait_quiet(40);
    end
  endtask

  // Packing is opportunistic, so the full store is repeated until the line
  // stays in the block instead of leaving east alone.
  task automatic pack_line(line_address_t line);
    for (int tries = 0; tries < 8; tries++) begin
      store(line, '1);
      wait_inputs_taken();
      step(12 + tries % 3);
      if (!back_holds(line, '1))
        return;
    end
    $display("line %h left east alone in 8 tries to pack it", line);
  endtask

  // The packer takes a line only in every second cycle, and an entry that
  // finds it busy is passed over until a sector has drained, so eviction is
  // started again, each time one hclk cycle later, until the occupancy shows
  // that the line has left.
  task automatic leave_buffer();
    logic [31:0] value;
    for (int tries = 0; tries < 8; tries++) begin
      repeat (tries) @(negedge hclk);
      configure(SB_WATERMARK, 1);
      repeat (8) @(posedge hclk);
      register_read(STATUS, value);
      if (value[6:0] == 7'd0)
        return;
      configure(SB_WATERMARK, 127);
    end
    $display("the store-buffer line did not leave in 8 starts of eviction");
  endtask

  // A line of a cold page is packed, and a full line of a hot page whose
  // address equals it in bits 15:0 is then evicted from the store buffer.
  // A later full store to the hot line goes to its frame, and the frame is
  // demoted, by a flush with ln_ready held low for a while or by promotions
  // of four other pages of its set. The back end must never see the hot
  // line go back, so no beat with the buffered store may follow the frame's.
  task automatic false_hit_try(int unsigned hot, int unsigned cold, int unsigned index, logic [63:0] first_enables,
                               int delay, int hold, bit by_promotion);
    line_address_t line;
    line = line_at(hot, index);
    configure(PROMO_COUNT, 1);
    configure(SB_WATERMARK, 127);
    configure(FILL_TIMEOUT, 3000);
    make_hot(hot, index ^ 6'h3F);

    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 1);
    pack_line(line_at(cold, index));

    configure(SB_WATERMARK, 127);
    store(line, first_enables);
    step(1);
    store(line, '1);
    wait_inputs_taken();
    leave_buffer();
    step(delay);
    store(line, '1);
    wait_inputs_taken();

    if (by_promotion) begin
      configure(PROMO_COUNT, 1);
      for (int k = 1; k <= 4; k++) begin
        store(line_at(hot + 4 * k, index), '1);
        wait_inputs_taken();
        wait_promotions();
      end
      wait_quiet(40);
      flush();
    end else begin
      ln_ready_mode = READY_LOW;
      start_flush();
      step(hold);
      ln_ready_mode = READY_ALWAYS;
      wait_flush();
    end
    probe_when_quiet('{line, line_at(cold, index)});
  endtask

  task automatic run_false_hit_flush();
    allow_cycles(12000);
    phase = "full line of a hot page packed on a false hit, then a flush with the east port held";
    start_clean();
    false_hit_try(32'h0BA7_9004, 32'h0BA7_8004, 0, 64'hF, 0, 300, 1'b0);
  endtask

  // The pairs share page bits 11:0, and the cases sweep the first store's
  // enables, the gap before the store to the frame, the hold of ln_ready
  // and the kind of demotion.
  task automatic run_false_hit_sweep();
    allow_cycles(40000);
    for (int k = 0; k < 8; k++) begin
      int unsigned hot;
      int unsigned cold;
      phase = $sformatf("false slot-search hit, case %0d", k);
      start_clean();
      hot = 32'h0BB0_0000 + 32'h10 * k + stimulus.below(4);
      cold = hot ^ (32'h1000 << stimulus.below(16));
      false_hit_try(hot, cold, stimulus.below(64), stimulus.partial_mask(), 8 * (k % 4), 100 * (k % 4), k >= 4);
    end
  endtask

  // A sector of 64 slots drains in about 350 cycles, with a header beat about
  // every eleventh cycle and a line beat at most every fourth, and the
  // barred entries then leave east alone. Once every entry that could leave
  // is barred by a packed copy, a flush or a waiting store must therefore
  // end within this bound, far below the FILL_TIMEOUT that the runs set.
  localparam int BARRED_CYCLES = 1000;

  // Full cold lines are packed into the open sector, each on its own page,
  // and a partial store to each then takes an entry behind its packed copy.
  // Packing is opportunistic, so a line that left east alone is replaced.
  task automatic pack_and_bar(int count, int unsigned fill_timeout, output line_address_t barred [$]);
    int tries;
    configure(PROMO_COUNT, 0);
    configure(SB_WATERMARK, 1);
    configure(FILL_TIMEOUT, fill_timeout);
    barred.delete();
    tries = 0;
    while (barred.size() < count && tries < 4 * count) begin
      line_address_t line;
      line = new_cold_line();
      store(line, '1);
      wait_inputs_taken();
      step(12 + tries % 3);
      if (!back_holds(line, '1))
        barred.push_back(line);
      tries++;
    end
    if (barred.size() < count)
      fail($sformatf("only %0d of %0d full cold lines were packed", barred.size(), count));
    configure(SB_WATERMARK, 127);
    foreach (barred[n])
      store(barred[n], 64'hF);
  endtask

  // a sector held open by a failing block is closed by a short timeout, so
  // that the run can go on
  task automatic flush_barred(int count);
    logic [31:0] value;
    longint started;
    register_write(CTRL, 32'h3);
    started = cycle_count;
    do
      register_read(CTRL, value);
    while (value[1] === 1'b1 && cycle_count - started <= BARRED_CYCLES);
    if (value[1] === 1'b1) begin
      fail($sformatf("flush with %0d entries barred by packed copies still running after %0d cycles, so the open sector was not closed at once",
                     count, cycle_count - started));
      configure(FILL_TIMEOUT, 1);
      flush();
    end
    $display("flush with %0d entries barred by packed copies ended after %0d cycles", count, cycle_count - started);
  endtask

  task automatic stores_barred(int count, string label);
    int waited;
    int longest;
    bit released;
    waited = 0;
    longest = 0;
    released = 1'b0;
    while (store_queue.size() != 0 || st_valid === 1'b1) begin
      step();
      if (st_valid === 1'b1 && st_ready !== 1'b1)
        waited++;
      else
        waited = 0;
      if (waited > longest)
        longest = waited;
      if (waited > BARRED_CYCLES && !released) begin
        fail($sformatf("%s: a store waited more than %0d cycles with %0d entries barred by packed copies, so the open sector was not closed at once",
                       label, BARRED_CYCLES, count));
        released = 1'b1;
        configure(FILL_TIMEOUT, 1);
      end
    end
    $display("%s: the longest wait of a store was %0d cycles", label, longest);
  endtask

  task automatic run_barred_flush();
    line_address_t barred [$];
    allow_cycles(12000);
    phase = "flush with ten entries barred by packed copies";
    start_clean();
    pack_and_bar(10, 20000, barred);
    wait_inputs_taken();
    flush_barred(10);
    probe_when_quiet('{barred[0], barred[9]});
  endtask

  // Every number of barred entries that stays below the eviction level is
  // flushed, and then every entry is barred and four more stores are
  // offered. Two of them wait in the skid, so st_ready falls for the others.
  task automatic run_barred_sweep();
    line_address_t barred [$];
    int counts [$];
    allow_cycles(40000);
    counts = '{1, 2, 3, 5, 9, 17, sb_entries - 5};
    foreach (counts[i]) begin
      phase = $sformatf("flush with %0d entries barred by packed copies", counts[i]);
      start_clean();
      pack_and_bar(counts[i], 20000, barred);
      wait_inputs_taken();
      flush_barred(counts[i]);
    end

    phase = "store waiting with every entry barred by a packed copy";
    start_clean();
    pack_and_bar(sb_entries, 20000, barred);
    repeat (4)
      store(new_cold_line(), 64'hF);
    stores_barred(sb_entries, phase);
    probe_when_quiet('{barred[0], barred[sb_entries - 1]});
  endtask

  // Each test runs in a process of its own, started by its number from the
  // list in +test=, which keeps the simulator's code for each process small.
  int launched = -1;

  always begin wait (launched == 0); run_workload(); launched = -1; end
  always begin wait (launched == 1); run_cold_stream(); launched = -1; end
  always begin wait (launched == 2); run_probes(); launched = -1; end
  always begin wait (launched == 3); run_partial_bank(); launched = -1; end
  always begin wait (launched == 4); run_packed_repeat(); launched = -1; end
  always begin wait (launched == 5); run_promote_backpressure(); launched = -1; end
  always begin wait (launched == 6); run_watermark(); launched = -1; end
  always begin wait (launched == 7); run_probe_storm(); launched = -1; end
  always begin wait (launched == 8); run_core_reset(); launched = -1; end
  always begin wait (launched == 9); run_fabric_reset(); launched = -1; end
  always begin wait (launched == 10); run_registers(); launched = -1; end
  always begin wait (launched == 11); run_flush_twice(); launched = -1; end
  always begin wait (launched == 12); run_flush_under_traffic(); launched = -1; end
  always begin wait (launched == 13); run_first_status(); launched = -1; end
  always begin wait (launched == 14); run_random(); launched = -1; end
  always begin wait (launched == 15); run_probe_wait_stores(); launched = -1; end
  always begin wait (launched == 16); run_probe_wait_traffic(); launched = -1; end
  always begin wait (launched == 17); run_false_hit_flush(); launched = -1; end
  always begin wait (launched == 18); run_false_hit_sweep(); launched = -1; end
  always begin wait (launched == 19); run_barred_flush(); launched = -1; end
  always begin wait (launched == 20); run_barred_sweep(); launched = -1; end
  always begin wait (launched == 21); run_fill_timeout(); launched = -1; end
  always begin wait (launched == 22); run_flush_last_cycle(); launched = -1; end

  // Both resets are held from time zero and released in an order that
  // depends on the seed, so that the runs cover both orders.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    phase = "first status words after power-up";
    repeat (48) @(posedge clk);
    release_resets(int'(seed % 12) - 2, 1'b1);
    wait_core_ready();
    begin
      logic [31:0] value;
      if ($isunknown({ahb_readyout, ahb_resp}))
        fail("HREADYOUT or HRESP unknown after reset");
      register_read(CONFIG, value);
      sb_entries = int'(value[6:0]);
    end

    // +test= takes a comma-separated list, run in order in one simulation
    begin
      string names [$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (names[i]) begin
        start_test(names[i], i);
        case (names[i])
          "workload": launched = 0;
          "cold_stream": launched = 1;
          "probes": launched = 2;
          "partial_bank": launched = 3;
          "packed_repeat": launched = 4;
          "promote_backpressure": launched = 5;
          "watermark": launched = 6;
          "probe_storm": launched = 7;
          "core_reset": launched = 8;
          "fabric_reset": launched = 9;
          "registers": launched = 10;
          "flush_twice": launched = 11;
          "flush_under_traffic": launched = 12;
          "first_status": launched = 13;
          "random": launched = 14;
          "probe_wait_stores": launched = 15;
          "probe_wait_traffic": launched = 16;
          "false_hit_flush": launched = 17;
          "false_hit_sweep": launched = 18;
          "barred_flush": launched = 19;
          "barred_sweep": launched = 20;
          "fill_timeout": launched = 21;
          "flush_last_cycle": launched = 22;
          default: fail($sformatf("unknown test %s", names[i]));
        endcase
        wait (launched < 0);
        finish_run();
      end
    end

    if (max_probe_cycles >= 0 && quiet_probes > 0)
      $display("FIGURE probe_cycles %0d", max_probe_cycles);
    if (error_count != 0) begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
