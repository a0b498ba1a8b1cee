module wcb_packer
  import wcb_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic [15:0]  rg_fill_timeout,

  output logic         pk_take_ready,
  input  logic         sb_pk_reserve,
  input  logic [33:0]  sb_pk_addr,
  input  logic         sb_pk_fill,
  input  logic [511:0] sb_pk_fill_data,
  // the search and the page query compare low bits only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]  sb_pk_search_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         pk_sb_search_hit,
  input  logic         sb_pk_blocked,

  input  logic         pm_pk_query,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]  pm_pk_page,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         pk_pm_hit,
  input  logic         pm_pk_close,

  input  logic [33:0]  pb_addr,
  output logic         pk_pb_hit,
  input  logic         pb_pk_read,
  output logic [511:0] pk_pb_data,
  output logic         pk_starved,

  output logic         pk_eg_valid,
  input  logic         eg_pk_ready,
  output logic [1:0]   pk_eg_kind,
  output logic [33:0]  pk_eg_addr,
  output logic [511:0] pk_eg_data,
  output logic         pk_eg_close,
  output logic         pk_eg_urgent,
  input  logic         eg_pk_left,
  input  logic         eg_line_slack,

  output logic         pk_draining,
  output logic         pk_open_used,
  output logic         ev_sector
);

  localparam int SLOTS = 2 * SECTOR_SLOTS;
  localparam int SEARCH_BITS = 16;
  localparam int PAGE_QUERY_BITS = 12;

  // slot state
  logic [33:0]       slot_addr [SLOTS];
  logic [SLOTS-1:0]  slot_valid;
  logic [SLOTS-1:0]  slot_filled;
  logic [6:0]        sector_count [2];
  logic              open_sector;
  logic              draining;
  logic              drain_sector;
  logic [15:0]       fill_timer;
  logic              close_request;
  logic              close_now;

  // reservation and fill
  logic              reserve;
  logic [6:0]        reserve_index;
  logic              reserved_waiting;
  logic [6:0]        reserved_index;
  logic              fill_pending;
  logic [6:0]        fill_index;
  logic [511:0]      fill_data;

  // remap port
  logic              remap_write;
  logic [6:0]        remap_write_index;
  logic [33:0]       remap_write_addr;
  logic              remap_read;
  logic [6:0]        remap_read_index;
  logic [63:0]       remap_rdata;

  // sector ports
  logic [1:0]        probe_read;
  logic [1:0]        operation_valid;
  logic [1:0]        operation_write;
  logic [5:0]        operation_slot [2];
  logic [1:0]        operation_done;
  logic [511:0]      sector_rdata [2];

  // drain sequence
  logic              header_phase;
  logic [2:0]        header_beat;
  logic [3:0]        header_lane;
  logic [6:0]        line_slot;
  logic              line_issued;
  logic              header_issue;
  logic              header_issue_filled;
  logic [2:0]        header_issue_lane;
  logic              line_issue;
  logic              header_capture;
  logic              header_capture_filled;
  logic [2:0]        header_capture_lane;
  logic              line_capture;
  logic [6:0]        beats_left;
  logic              beat_valid;
  logic              beat_is_line;
  logic [33:0]       beat_addr;
  logic [511:0]      beat_data;
  logic              beat_free;

  // probe path
  logic [SLOTS-1:0]  probe_match;
  logic [6:0]        probe_index;
  logic              probe_capture;
  logic              probe_capture_sector;
  logic              probe_bypass;
  logic [2:0]        starve_count;

  assign reserve = sb_pk_reserve;
  assign reserve_index = {open_sector, sector_count[open_sector][5:0]};
  assign drain_sector = ~open_sector;
  assign beat_free = ~beat_valid | eg_pk_ready;

  // slot cam, written from the remap write register to keep the decode off the reservation path
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic        slot_clk;
    logic [33:0] line_addr;

    wcb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (remap_write && remap_write_index == 7'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line_addr <= remap_write_addr;
    end

    assign slot_addr[slot] = line_addr;
  end

  // search for the store buffer on the low address bits, registered for cycle C
  logic search_match;

  always_comb begin
    search_match = remap_write && remap_write_addr[SEARCH_BITS-1:0] == sb_pk_search_addr[SEARCH_BITS-1:0];
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot] && slot_addr[slot][SEARCH_BITS-1:0] == sb_pk_search_addr[SEARCH_BITS-1:0]) begin
        search_match = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pk_sb_search_hit <= 1'b0;
    end else begin
      pk_sb_search_hit <= search_match;
    end
  end

  // page query, on the low page bits only
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pk_pm_hit <= 1'b0;
    end else begin
      pk_pm_hit <= pm_pk_query && remap_write && remap_write_addr[6 +: PAGE_QUERY_BITS] == pm_pk_page[PAGE_QUERY_BITS-1:0];
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pm_pk_query && slot_valid[slot] && slot_addr[slot][6 +: PAGE_QUERY_BITS] == pm_pk_page[PAGE_QUERY_BITS-1:0]) begin
          pk_pm_hit <= 1'b1;
        end
      end
    end
  end

  // probe lookup, newest filled slot wins
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      probe_match[slot] = slot_valid[slot] && slot_filled[slot] && slot_addr[slot] == pb_addr;
    end
    pk_pb_hit = |probe_match;
    probe_index = '0;
    for (int slot = 0; slot < SECTOR_SLOTS; slot++) begin
      if (probe_match[{drain_sector, 6'(slot)}]) begin
        probe_index = {drain_sector, 6'(slot)};
      end
    end
    for (int slot = 0; slot < SECTOR_SLOTS; slot++) begin
      if (probe_match[{open_sector, 6'(slot)}]) begin
        probe_index = {open_sector, 6'(slot)};
      end
    end
  end

  logic [6:0] probe_read_index;

  always_ff @(posedge clk) begin
    probe_read_index <= probe_index;
  end

  assign probe_read[0] = pb_pk_read & ~probe_read_index[6];
  assign probe_read[1] = pb_pk_read & probe_read_index[6];

  // fill register
  logic fill_clk;

  wcb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (sb_pk_fill),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= sb_pk_fill_data;
  end

  // sector srams, two macros side by side for each sector
  for (genvar sector = 0; sector < 2; sector++) begin : gen_sector
    logic       ram_ce;
    logic       ram_we;
    logic [5:0] ram_addr;

    assign ram_ce = probe_read[sector] | operation_valid[sector];
    assign ram_we = operation_write[sector] & ~probe_read[sector];
    assign ram_addr = probe_read[sector] ? probe_read_index[5:0] : operation_slot[sector];
    assign operation_done[sector] = operation_valid[sector] & ~probe_read[sector];

    wcb_sram_64x256 u_ram_low (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (fill_data[255:0]),
      .rdata (sector_rdata[sector][255:0])
    );

    wcb_sram_64x256 u_ram_high (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (fill_data[511:256]),
      .rdata (sector_rdata[sector][511:256])
    );
  end

  // remap sram, written the cycle after each reservation
  wcb_sram_128x64 u_remap (
    .clk   (clk),
    .ce    (remap_write | remap_read),
    .we    (remap_write),
    .addr  (remap_write ? remap_write_index : remap_read_index),
    .wdata ({1'b1, 29'b0, remap_write_addr}),
    .rdata (remap_rdata)
  );

  always_ff @(posedge clk) begin
    if (reserve) begin
      remap_write_index <= reserve_index;
      remap_write_addr <= sb_pk_addr;
    end
  end

  // sector close
  logic fill_timeout_reached;
  logic open_sector_full;
  logic open_sector_used;

  assign open_sector_used = sector_count[open_sector] != 7'd0;
  assign open_sector_full = sector_count[open_sector][6];
  assign pk_draining = draining;
  assign pk_open_used = open_sector_used;
  assign fill_timeout_reached = fill_timer >= rg_fill_timeout;
  assign close_now = ~draining & open_sector_used
                   & (open_sector_full | fill_timeout_reached | close_request | pm_pk_close | sb_pk_blocked);

  // next background operation and remap read, decided a cycle ahead
  logic       fill_pending_next;
  logic [6:0] fill_index_next;
  logic       line_slot_written;
  logic       line_slot_ready;
  logic       drain_fill_conflict;
  logic       header_slot_filled;
  logic [5:0] header_slot;
  logic [5:0] left_slot;

  assign fill_pending_next = sb_pk_fill | (fill_pending & ~(operation_write[fill_index[6]] & operation_done[fill_index[6]]));
  assign fill_index_next = sb_pk_fill ? reserved_index : fill_index;
  assign header_slot = {header_beat, header_lane[2:0]};
  assign left_slot = 6'(beats_left - 7'd8);
  assign header_slot_filled = {1'b0, header_slot} < sector_count[drain_sector];
  assign drain_fill_conflict = fill_pending_next & fill_index_next[6] == drain_sector;
  assign line_slot_written = slot_filled[{drain_sector, line_slot[5:0]}];
  assign line_slot_ready = draining & ~header_phase & line_slot < sector_count[drain_sector]
                         & ~line_issued & ~(line_issue & operation_done[drain_sector]) & beat_free
                         & line_slot_written & ~drain_fill_conflict & ~reserve;

  always_ff @(posedge clk) begin
    for (int sector = 0; sector < 2; sector++) begin
      if (fill_pending_next && fill_index_next[6] == sector[0]) begin
        operation_write[sector] <= 1'b1;
        operation_slot[sector] <= fill_index_next[5:0];
      end else begin
        operation_write[sector] <= 1'b0;
        operation_slot[sector] <= line_slot[5:0];
      end
    end
    remap_read_index <= line_slot_ready ? {drain_sector, line_slot[5:0]} : {drain_sector, header_slot};
    header_issue_lane <= header_lane[2:0];
    header_issue_filled <= header_slot_filled;
    header_capture_lane <= header_issue_lane;
    header_capture_filled <= header_issue_filled;
  end

  // control state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_valid <= '0;
      slot_filled <= '0;
      sector_count[0] <= '0;
      sector_count[1] <= '0;
      open_sector <= 1'b0;
      draining <= 1'b0;
      fill_timer <= '0;
      close_request <= 1'b0;
      reserved_waiting <= 1'b0;
      fill_pending <= 1'b0;
      remap_write <= 1'b0;
      remap_read <= 1'b0;
      operation_valid <= '0;
      header_phase <= 1'b1;
      header_beat <= '0;
      header_lane <= '0;
      line_slot <= '0;
      line_issued <= 1'b0;
      header_issue <= 1'b0;
      line_issue <= 1'b0;
      header_capture <= 1'b0;
      line_capture <= 1'b0;
      beats_left <= '0;
      beat_valid <= 1'b0;
      pk_take_ready <= 1'b0;
      pk_eg_close <= 1'b0;
      pk_eg_urgent <= 1'b0;
      ev_sector <= 1'b0;
    end else begin

      // reservation
      if (remap_write) begin
        slot_valid[remap_write_index] <= 1'b1;
      end
      if (reserve) begin
        sector_count[open_sector] <= sector_count[open_sector] + 7'd1;
        reserved_waiting <= 1'b1;
        reserved_index <= reserve_index;
      end
      remap_write <= reserve;

      // fill arrives, visible to probes from the next cycle
      if (sb_pk_fill) begin
        slot_filled[reserved_index] <= 1'b1;
        reserved_waiting <= 1'b0;
      end
      fill_pending <= fill_pending_next;
      fill_index <= fill_index_next;

      // open sector timer and close
      if (!open_sector_used || close_now) begin
        fill_timer <= '0;
      end else if (fill_timer != 16'hffff) begin
        fill_timer <= fill_timer + 16'd1;
      end
      if (close_now) begin
        close_request <= 1'b0;
      end else if ((pm_pk_close || sb_pk_blocked || pk_pm_hit) && open_sector_used) begin
        close_request <= 1'b1;
      end
      pk_eg_close <= close_now;

      // a sector closed early, or waited for while it drains, takes turns with the queue
      if (close_now) begin
        pk_eg_urgent <= close_request | pm_pk_close | sb_pk_blocked;
      end else if (draining && (pm_pk_close || sb_pk_blocked || pk_pm_hit)) begin
        pk_eg_urgent <= 1'b1;
      end
      if (close_now) begin
        open_sector <= ~open_sector;
        draining <= 1'b1;
        header_phase <= 1'b1;
        header_beat <= '0;
        header_lane <= '0;
        line_slot <= '0;
        line_issued <= 1'b0;
        beats_left <= '0;
      end

      // background operations on the sector srams
      for (int sector = 0; sector < 2; sector++) begin
        operation_valid[sector] <= (fill_pending_next && fill_index_next[6] == sector[0])
                                 || (line_slot_ready && drain_sector == sector[0]);
      end

      // header entries, one remap read a cycle, none while a write is due
      header_issue <= 1'b0;
      if (draining && header_phase && !header_lane[3] && beat_free && !reserve) begin
        header_issue <= 1'b1;
        header_lane <= header_lane + 4'd1;
      end
      remap_read <= (draining && header_phase && !header_lane[3] && beat_free && !reserve && header_slot_filled)
                  || line_slot_ready;
      header_capture <= header_issue;

      // line beats, one sector read with its remap read
      line_issue <= line_slot_ready;
      if (line_issue && operation_done[drain_sector]) begin
        line_issued <= 1'b1;
      end
      line_capture <= line_issue & operation_done[drain_sector];

      // The drain pointers move when a beat is captured, because the egress
      // reports a taken beat a cycle late and the next reads start then.
      if (eg_pk_ready) begin
        beat_valid <= 1'b0;
      end
      if (header_capture && header_capture_lane == 3'd7) begin
        beat_valid <= 1'b1;
        header_lane <= '0;
        header_beat <= header_beat + 3'd1;
        if (header_beat == 3'd7) begin
          header_phase <= 1'b0;
        end
      end
      if (line_capture) begin
        beat_valid <= 1'b1;
        line_issued <= 1'b0;
        line_slot <= line_slot + 7'd1;
      end

      // beats leave the block, slots drop out of the cam
      ev_sector <= 1'b0;
      if (eg_pk_left) begin
        beats_left <= beats_left + 7'd1;
        if (beats_left >= 7'd8) begin
          slot_valid[{drain_sector, left_slot}] <= 1'b0;
          slot_filled[{drain_sector, left_slot}] <= 1'b0;
        end
        if (beats_left == sector_count[drain_sector] + 7'd7) begin
          sector_count[drain_sector] <= '0;
          draining <= 1'b0;
          pk_eg_urgent <= 1'b0;
          ev_sector <= 1'b1;
        end
      end

      // A line without a packed copy is taken only while the east port has
      // slack, so that a sustained stream leaves as single lines. A line with
      // one may only follow it here, so it is offered a place in the cycle in
      // which it reaches C, whatever the rhythm of the other offers.
      pk_take_ready <= (~pk_take_ready | search_match) & ~reserve & ~reserved_waiting & ~fill_pending_next
                     & (close_now | ~open_sector_full) & (eg_line_slack | search_match);
    end
  end

  // header lanes and line data
  for (genvar lane = 0; lane < HEADER_BEATS; lane++) begin : gen_beat_lane
    logic        lane_clk;
    logic [63:0] lane_data;

    wcb_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (line_capture || (header_capture && header_capture_lane == 3'(lane))),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (line_capture) begin
        lane_data <= sector_rdata[drain_sector][64*lane +: 64];
      end else begin
        lane_data <= header_capture_filled ? {remap_rdata[63], 29'd0, remap_rdata[33:0]} : 64'd0;
      end
    end

    assign beat_data[64*lane +: 64] = lane_data;
  end

  always_ff @(posedge clk) begin
    if (line_capture) begin
      beat_is_line <= 1'b1;
      beat_addr <= remap_rdata[33:0];
    end else if (header_capture) begin
      beat_is_line <= 1'b0;
      beat_addr <= {31'd0, header_beat};
    end
  end

  assign pk_eg_valid = beat_valid;
  assign pk_eg_kind = beat_is_line ? KIND_SECTOR : KIND_HEADER;
  assign pk_eg_addr = beat_addr;
  assign pk_eg_data = beat_data;

  // probe read, with the fill register standing in for a slot not yet written
  always_ff @(posedge clk) begin
    if (core_rst) begin
      probe_capture <= 1'b0;
      starve_count <= '0;
      pk_starved <= 1'b0;
    end else begin
      probe_capture <= pb_pk_read;
      pk_starved <= 1'b0;
      if (|(operation_valid & probe_read)) begin
        starve_count <= starve_count + 3'd1;
        if (starve_count == 3'd3) begin
          starve_count <= '0;
          pk_starved <= 1'b1;
        end
      end else begin
        starve_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    probe_capture_sector <= probe_read_index[6];
    probe_bypass <= fill_pending & fill_index == probe_read_index;
  end

  logic probe_data_clk;

  wcb_clock_gate u_probe_data_gate (
    .clk         (clk),
    .enable      (probe_capture),
    .test_enable (scan_en),
    .gated_clk   (probe_data_clk)
  );

  always_ff @(posedge probe_data_clk) begin
    pk_pb_data <= probe_bypass ? fill_data : sector_rdata[probe_capture_sector];
  end

  // interface rules
  property take_not_twice;
    @(posedge clk) disable iff (core_rst !== 1'b0) sb_pk_reserve |=> !pk_take_ready;
  endproperty
  assert property (take_not_twice);

  property reserve_when_ready;
    @(posedge clk) disable iff (core_rst !== 1'b0) sb_pk_reserve |-> pk_take_ready;
  endproperty
  assert property (reserve_when_ready);

  property taken_when_offered;
    @(posedge clk) disable iff (core_rst !== 1'b0) eg_pk_ready |-> beat_valid;
  endproperty
  assert property (taken_when_offered);

  property fill_after_reserve;
    @(posedge clk) disable iff (core_rst !== 1'b0) sb_pk_fill |-> reserved_waiting;
  endproperty
  assert property (fill_after_reserve);

endmodule
