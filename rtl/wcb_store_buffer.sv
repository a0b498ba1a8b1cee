module wcb_store_buffer #(
  parameter int SB_ENTRIES = wcb_pkg::SB_ENTRIES
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // west port and its input register
  input  logic         st_valid,
  output logic         st_ready,
  input  logic         in_valid,
  input  logic [33:0]  in_addr,
  input  logic [63:0]  in_be,
  input  logic [511:0] in_data,
  input  logic [3:0]   in_seq,
  output logic         in_taken,

  // configuration and status
  input  logic         rg_enable,
  input  logic [6:0]   rg_watermark,
  input  logic [6:0]   rg_promo_count,
  input  logic         rg_flush_start,
  output logic [6:0]   sb_occupancy,
  output logic         sb_flush_busy,
  output logic         ev_store,

  // hot pages
  output logic [33:0]  sb_sd_addr,
  input  logic         hp_sd_hot,
  input  logic         hp_sd_dirty,
  input  logic [3:0]   hp_sd_frame,
  input  logic         hp_sd_bank_ready,
  output logic         sb_hs_valid,
  output logic         sb_hs_valid_q,
  output logic [3:0]   sb_hs_frame,
  output logic [5:0]   sb_hs_idx,
  output logic [63:0]  sb_hs_be,
  output logic [511:0] sb_hs_data,
  output logic [33:0]  sb_ev_addr,
  input  logic         hp_ev_hot,
  input  logic [3:0]   hp_ev_frame,
  output logic         sb_hm_reserve,
  output logic [3:0]   sb_hm_frame,
  output logic [5:0]   sb_hm_idx,
  input  logic [3:0]   hp_hm_ready,
  output logic         sb_hm_fill,
  output logic [1:0]   sb_hm_fill_bank,
  output logic [511:0] sb_hm_fill_data,

  // promotion
  output logic         sb_pm_request,
  output logic [27:0]  sb_pm_page,
  input  logic         pm_promoting,
  input  logic [27:0]  pm_promo_page,
  input  logic         pm_sb_move,
  input  logic [3:0]   pm_sb_frame,
  output logic         sb_pm_move_done,

  // packer
  output logic         sb_pk_reserve,
  output logic [33:0]  sb_pk_addr,
  input  logic         pk_take_ready,
  output logic         sb_pk_fill,
  output logic [511:0] sb_pk_fill_data,
  output logic [33:0]  sb_pk_search_addr,
  input  logic         pk_sb_search_hit,
  output logic         sb_pk_blocked,
  input  logic         ev_sector,

  // egress
  output logic         sb_eg_reserve,
  output logic [33:0]  sb_eg_addr,
  input  logic         eg_line_ready,
  output logic         sb_eg_fill,
  output logic [511:0] sb_eg_fill_data,
  output logic [63:0]  sb_eg_fill_mask,

  // probe
  input  logic         pb_valid,
  input  logic [33:0]  pb_addr,
  input  logic [3:0]   pb_seq,
  input  logic         pb_queued,
  output logic         sb_pb_hit,
  output logic [5:0]   sb_pb_entry,
  output logic         sb_pb_pending,
  input  logic         pb_sb_read,
  input  logic [5:0]   pb_sb_entry,
  output logic [511:0] sb_pb_data,
  output logic [63:0]  sb_pb_mask,
  output logic         sb_starved
);

  localparam logic [1:0] DEST_EAST = 2'd0;
  localparam logic [1:0] DEST_PACKER = 2'd1;
  localparam logic [1:0] DEST_FRAME = 2'd2;

  localparam logic [1:0] KIND_EVICT = 2'd0;
  localparam logic [1:0] KIND_RELIEF = 2'd1;
  localparam logic [1:0] KIND_MOVE = 2'd2;

  // lowest set bit, through a prefix OR instead of a carry chain
  function automatic logic [SB_ENTRIES-1:0] lowest_one(input logic [SB_ENTRIES-1:0] vector);
    logic [SB_ENTRIES-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < SB_ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  function automatic logic [5:0] encode(input logic [SB_ENTRIES-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int e = 0; e < SB_ENTRIES; e++) begin
      index = index | ({6{onehot[e]}} & 6'(e));
    end
    return index;
  endfunction

  // two or more bits set, as a balanced tree
  function automatic logic several(input logic [SB_ENTRIES-1:0] vector);
    logic [63:0] any_level;
    logic [63:0] many_level;
    any_level = 64'(vector);
    many_level = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        many_level[i] = many_level[2*i] | many_level[2*i+1] | (any_level[2*i] & any_level[2*i+1]);
        any_level[i] = any_level[2*i] | any_level[2*i+1];
      end
    end
    return many_level[0];
  endfunction

  // population count as an adder tree
  function automatic logic [6:0] ones_count(input logic [SB_ENTRIES-1:0] vector);
    logic [6:0] partial [64];
    for (int i = 0; i < 64; i++) begin
      partial[i] = (i < SB_ENTRIES) ? 7'(vector[i % SB_ENTRIES]) : 7'd0;
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        partial[i] = partial[2*i] + partial[2*i+1];
      end
    end
    return partial[0];
  endfunction

  function automatic logic [511:0] byte_bits(input logic [63:0] enables);
    logic [511:0] bits;
    for (int i = 0; i < 64; i++) begin
      bits[8*i +: 8] = {8{enables[i]}};
    end
    return bits;
  endfunction

  // store accepted no later than the probe
  function automatic logic not_after(input logic [3:0] store_seq, input logic [3:0] probe_seq);
    logic [3:0] distance;
    distance = probe_seq - store_seq;
    return distance < 4'd8;
  endfunction

  // skid slots
  logic         slot_head;
  logic         slot_tail;
  logic [1:0]   slot_count;
  logic [33:0]  slot_addr [2];
  logic [63:0]  slot_be [2];
  logic [511:0] slot_data [2];
  logic [3:0]   slot_seq [2];
  logic         slot_full [2];
  logic         slot_none [2];
  logic [1:0]   slot_clock;
  logic         slot_load;

  // entries
  logic [SB_ENTRIES-1:0] entry_valid;
  logic [SB_ENTRIES-1:0] entry_leaving;
  logic [SB_ENTRIES-1:0] entry_full;
  logic [SB_ENTRIES-1:0] entry_packed;
  logic [SB_ENTRIES-1:0] entry_recheck;
  logic                  second_turn;
  logic [SB_ENTRIES-1:0] entry_promoting;
  logic [SB_ENTRIES-1:0] entry_flush;
  logic [33:0]           entry_tag [SB_ENTRIES];
  logic [SB_ENTRIES-1:0] entry_clock;
  logic [SB_ENTRIES-1:0] older_than [SB_ENTRIES];

  // free entry chosen one cycle ahead
  logic                  chosen_valid;
  logic [SB_ENTRIES-1:0] chosen_onehot;
  logic [5:0]            chosen_index;
  logic [SB_ENTRIES-1:0] free_pick;

  // decision
  logic                  head_valid;
  logic [33:0]           head_addr;
  logic                  head_full;
  logic                  head_none;
  logic [3:0]            head_seq;
  logic                  head_promoting;
  logic                  head_load;
  logic                  head_clock;
  logic                  to_bank_line;
  logic                  fence;
  logic                  decide;
  logic [SB_ENTRIES-1:0] page_equal;
  logic [SB_ENTRIES-1:0] store_match;
  logic                  hit;
  logic                  to_bank;
  logic                  wants_entry;
  logic                  alloc;
  logic                  pop;
  logic                  store_wait;
  logic [2:0]            undecided_base;
  logic                  ready_next;
  logic                  seq_known;
  logic                  seq_limit;

  // write stage
  logic                  write_valid;
  logic                  write_alloc;
  logic [5:0]            merge_entry;
  logic [5:0]            alloc_entry;
  logic [5:0]            write_entry;
  logic                  flush_start_q;
  logic                  write_slot;
  logic                  count_valid;
  logic [SB_ENTRIES-1:0] count_match;
  logic [6:0]            page_lines;
  logic [6:0]            promo_level;
  logic [511:0]          write_bits;

  // promotion
  logic                  promoting_seen;
  logic                  promo_restart;
  logic                  steal_pending;
  logic                  steal;
  logic [1:0]            steal_wait;
  logic                  steal_starved;
  logic [27:0]           probe_page;
  logic [SB_ENTRIES-1:0] promo_equal;
  logic                  move_active;
  logic [3:0]            move_frame;
  logic                  move_done;

  // eviction choice
  logic                  evict_level;
  logic                  evict_want;
  logic                  store_wait_q;
  logic [SB_ENTRIES-1:0] base_eligible;
  logic [SB_ENTRIES-1:0] in_flight;
  logic [SB_ENTRIES-1:0] move_eligible;
  logic [SB_ENTRIES-1:0] evict_eligible;
  logic [SB_ENTRIES-1:0] relief_eligible;
  logic [SB_ENTRIES-1:0] recheck_eligible;
  logic [SB_ENTRIES-1:0] evict_oldest;
  logic [SB_ENTRIES-1:0] pick_onehot;
  logic [1:0]            pick_kind;
  logic                  pick_valid;
  logic                  any_packed;
  logic [33:0]           pick_addr;
  logic                  pick_full;

  // next candidate, searched in the slot cam in cycle C - 1
  logic                  next_valid;
  logic [SB_ENTRIES-1:0] next_onehot;
  logic [33:0]           next_addr;
  logic                  next_full;
  logic [1:0]            next_kind;

  // candidate in cycle C
  logic                  cand_valid;
  logic [SB_ENTRIES-1:0] cand_onehot;
  logic [5:0]            cand_index;
  logic [33:0]           cand_addr;
  logic                  cand_full;
  logic [1:0]            cand_kind;
  logic [1:0]            cand_bank;
  logic                  cand_promoting;
  logic                  head_on_cand;
  logic                  read_free;
  logic                  cand_go;
  logic                  dest_ok;
  logic [1:0]            dest;
  logic                  leave;
  logic                  mark_packed;

  // read and fill
  logic                  read_pending;
  logic [5:0]            read_entry;
  logic [1:0]            read_dest;
  logic [1:0]            read_bank;
  logic                  read_issue;
  logic                  read_any;
  logic                  fill_valid;
  logic [5:0]            fill_entry;
  logic [1:0]            fill_dest;
  logic [1:0]            fill_bank;
  logic [SB_ENTRIES-1:0] fill_onehot;
  logic [2:0]            starve_count;
  logic [5:0]            read_addr;
  logic [511:0]          lane_rdata;
  logic [63:0]           mask_rdata;

  // probe lookup
  logic [SB_ENTRIES-1:0] probe_match;
  logic                  slot_pending [2];
  logic                  input_pending;

  assign sb_sd_addr = head_addr;

  // input register moves into the skid
  assign in_taken = in_valid & (slot_count != 2'd2);
  assign slot_load = in_taken;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    wcb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load & (slot_tail == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[k])
    );

    logic [33:0]  addr_q;
    logic [63:0]  be_q;
    logic [511:0] data_q;
    logic [3:0]   seq_q;
    logic         full_q;
    logic         none_q;

    always_ff @(posedge slot_clock[k]) begin
      addr_q <= in_addr;
      be_q <= in_be;
      data_q <= in_data & byte_bits(in_be);
      seq_q <= in_seq;
      full_q <= &in_be;
      none_q <= ~|in_be;
    end

    assign slot_addr[k] = addr_q;
    assign slot_be[k] = be_q;
    assign slot_data[k] = data_q;
    assign slot_seq[k] = seq_q;
    assign slot_full[k] = full_q;
    assign slot_none[k] = none_q;
  end

  // The head slot is copied into its own register, so that the decision
  // starts from flops. The register loads whenever the head leaves or is
  // empty, and its source does not depend on the decision.
  assign head_load = pop | !head_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & !pop) | (slot_count == 2'd2) | in_taken;
    end
  end

  wcb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (slot_count == 2'd2) begin
      head_addr <= slot_addr[!slot_head];
      head_full <= slot_full[!slot_head];
      head_none <= slot_none[!slot_head];
      head_seq <= slot_seq[!slot_head];
    end else begin
      head_addr <= in_addr;
      head_full <= &in_be;
      head_none <= ~|in_be;
      head_seq <= in_seq;
    end
  end

  // probe fence: a store accepted after the probe in P1 waits if it is to the
  // probe's line, or if more probes queue behind it, whose lines are not compared
  always_comb begin
    logic [3:0] distance;
    distance = head_seq - pb_seq;
    fence = pb_valid & (distance != 4'd0) & (distance < 4'd8) & (pb_queued | (head_addr == pb_addr));
  end

  assign decide = head_valid & !fence;

  // tag match
  for (genvar e = 0; e < SB_ENTRIES; e++) begin : g_match
    assign page_equal[e] = entry_tag[e][33:6] == head_addr[33:6];
    assign store_match[e] = entry_valid[e] & !entry_leaving[e] & page_equal[e] & (entry_tag[e][5:0] == head_addr[5:0]);
  end

  assign hit = |store_match;

  // store decision, in which the match arrives last and only gates the rest
  // Until its move ends, a full store to a clean line of the promoting page
  // takes an entry and reaches the frame with the move, so that stores and
  // the move do not meet at the banks.
  assign to_bank_line = hp_sd_hot & (hp_sd_dirty | (head_full & !head_promoting));
  assign to_bank = !hit & to_bank_line;
  assign wants_entry = !hit & !to_bank_line & !head_none;
  assign alloc = decide & wants_entry & chosen_valid;
  assign sb_hs_valid = decide & !head_none & to_bank & hp_sd_bank_ready;
  assign pop = decide & (head_none | hit | (to_bank_line ? hp_sd_bank_ready : chosen_valid));
  assign store_wait = decide & wants_entry & !chosen_valid;

  // st_ready for the next cycle, with room for every store still arriving
  always_comb begin
    logic input_next;
    input_next = (st_valid & st_ready) | (in_valid & !in_taken);
    undecided_base = 3'(slot_count) + 3'(slot_load) + 3'(input_next);
  end

  assign ready_next = pop ? (undecided_base <= 3'd3) : (undecided_base <= 3'd2);

  // The input register keeps the number of the last accepted store. No store
  // is numbered more than seven past the probe at P1, so that the 4-bit
  // numbers in the fence and the pending checks never wrap onto it.
  assign seq_limit = pb_valid & seq_known & (4'(in_seq - pb_seq) >= 4'd6);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      st_ready <= 1'b0;
      seq_known <= 1'b0;
      slot_head <= '0;
      slot_tail <= '0;
      slot_count <= '0;
      ev_store <= 1'b0;
    end else begin
      st_ready <= ready_next & rg_enable & !seq_limit;
      seq_known <= seq_known | (st_valid & st_ready);
      slot_head <= slot_head ^ pop;
      slot_tail <= slot_tail ^ slot_load;
      slot_count <= slot_count + 2'(slot_load) - 2'(pop);
      ev_store <= st_valid & st_ready;
    end
  end

  // free entry for the next allocation
  always_comb begin
    logic [SB_ENTRIES-1:0] free_entries;
    free_entries = ~entry_valid & ~chosen_onehot;
    free_pick = lowest_one(free_entries);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      chosen_valid <= 1'b0;
      chosen_onehot <= '0;
      chosen_index <= '0;
    end else if (alloc | !chosen_valid) begin
      chosen_valid <= |free_pick;
      chosen_onehot <= free_pick;
      chosen_index <= encode(free_pick);
    end
  end

  // head predicate on the promoting page, written into the chosen entry
  assign head_promoting = pm_promoting & (head_addr[33:6] == pm_promo_page);

  // tags, loaded into the chosen entry in every cycle and made valid only on allocation
  for (genvar e = 0; e < SB_ENTRIES; e++) begin : g_tag
    wcb_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (chosen_onehot[e] & head_valid),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [33:0] tag_q;

    always_ff @(posedge entry_clock[e]) begin
      tag_q <= head_addr;
    end

    assign entry_tag[e] = tag_q;
  end

  // age order
  for (genvar i = 0; i < SB_ENTRIES; i++) begin : g_age_row
    assign older_than[i][i] = 1'b0;

    for (genvar j = i + 1; j < SB_ENTRIES; j++) begin : g_age_column
      logic first_older;

      always_ff @(posedge clk) begin
        if (chosen_onehot[i] | chosen_onehot[j]) begin
          first_older <= chosen_onehot[j];
        end
      end

      assign older_than[j][i] = first_older;
      assign older_than[i][j] = !first_older;
    end
  end

  // entry state
  for (genvar e = 0; e < SB_ENTRIES; e++) begin : g_fill
    assign fill_onehot[e] = fill_valid & (fill_entry == 6'(e));
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
      entry_leaving <= '0;
      entry_full <= '0;
      entry_packed <= '0;
      entry_recheck <= '0;
      entry_promoting <= '0;
      entry_flush <= '0;
    end else begin
      for (int e = 0; e < SB_ENTRIES; e++) begin
        if (alloc & chosen_onehot[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (fill_onehot[e]) begin
          entry_valid[e] <= 1'b0;
        end

        if (leave & cand_onehot[e]) begin
          entry_leaving[e] <= 1'b1;
        end else if (fill_onehot[e]) begin
          entry_leaving[e] <= 1'b0;
        end

        if (chosen_onehot[e]) begin
          entry_full[e] <= head_full;
        end else if (write_valid & !write_alloc & (merge_entry == 6'(e)) & slot_full[write_slot]) begin
          entry_full[e] <= 1'b1;
        end

        if (chosen_onehot[e]) begin
          entry_packed[e] <= 1'b0;
        end else if (mark_packed & cand_onehot[e]) begin
          entry_packed[e] <= 1'b1;
        end else if (evict_want & !pick_valid & any_packed) begin
          entry_packed[e] <= 1'b0;
        end

        // a drained sector may have held the packed copy
        if (chosen_onehot[e] | (mark_packed & cand_onehot[e])) begin
          entry_recheck[e] <= 1'b0;
        end else if (ev_sector) begin
          entry_recheck[e] <= entry_packed[e];
        end

        if (!pm_promoting) begin
          entry_promoting[e] <= 1'b0;
        end else if (steal) begin
          entry_promoting[e] <= (entry_valid[e] & promo_equal[e]) | (chosen_onehot[e] & head_promoting);
        end else if (chosen_onehot[e]) begin
          entry_promoting[e] <= head_promoting;
        end

        // an entry allocated with the flush start is marked from its write stage
        if (rg_flush_start) begin
          entry_flush[e] <= (entry_valid[e] & !fill_onehot[e]) | (flush_start_q & write_alloc & (alloc_entry == 6'(e)));
        end else if (flush_start_q & write_alloc & (alloc_entry == 6'(e))) begin
          entry_flush[e] <= 1'b1;
        end else if (fill_onehot[e]) begin
          entry_flush[e] <= 1'b0;
        end
      end
    end
  end

  // write stage (D + 1)
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
      write_alloc <= 1'b0;
      sb_hs_valid_q <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      write_valid <= pop & !head_none & (hit | alloc);
      write_alloc <= alloc;
      sb_hs_valid_q <= sb_hs_valid;
      count_valid <= alloc;
    end
  end

  // loaded in every cycle, because the decision qualifies them a cycle later
  always_ff @(posedge clk) begin
    write_slot <= slot_head;
    merge_entry <= encode(store_match);
    alloc_entry <= chosen_index;
    sb_hs_frame <= hp_sd_frame;
    count_match <= entry_valid & ~entry_leaving & page_equal;
  end

  assign write_entry = write_alloc ? alloc_entry : merge_entry;

  assign sb_hs_idx = slot_addr[write_slot][5:0];
  assign sb_hs_be = slot_be[write_slot];
  assign sb_hs_data = slot_data[write_slot];

  // promotion request, in the cycle after an allocation
  assign page_lines = 7'd1 + ones_count(count_match);

  assign promo_level = (rg_promo_count > 7'd64) ? 7'd64 : rg_promo_count;
  assign sb_pm_request = count_valid & (promo_level != 7'd0) & (page_lines >= promo_level);
  assign sb_pm_page = slot_addr[write_slot][33:6];

  // data lanes and the byte-valid mask
  assign write_bits = byte_bits(slot_be[write_slot]);
  assign read_addr = pb_sb_read ? pb_sb_entry : read_entry;
  assign read_any = pb_sb_read | read_pending;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    wcb_sram_rf64x64 u_lane (
      .wclk  (clk),
      .wen   (write_valid),
      .waddr (write_entry),
      .wmask (write_alloc ? 64'hffff_ffff_ffff_ffff : write_bits[64*lane +: 64]),
      .wdata (slot_data[write_slot][64*lane +: 64]),
      .rclk  (clk),
      .ren   (read_any),
      .raddr (read_addr),
      .rdata (lane_rdata[64*lane +: 64])
    );
  end

  wcb_sram_rf64x64 u_mask (
    .wclk  (clk),
    .wen   (write_valid),
    .waddr (write_entry),
    .wmask (slot_be[write_slot] | {64{write_alloc}}),
    .wdata (slot_be[write_slot] | {64{!write_alloc}}),
    .rclk  (clk),
    .ren   (read_any),
    .raddr (read_addr),
    .rdata (mask_rdata)
  );

  // promotion tracking
  assign promo_restart = pm_promoting & (!promoting_seen | move_done);
  assign steal = steal_pending & (!pb_valid | steal_starved);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      promoting_seen <= 1'b0;
      steal_pending <= 1'b0;
      steal_wait <= '0;
      steal_starved <= 1'b0;
      move_active <= 1'b0;
      move_done <= 1'b0;
    end else begin
      promoting_seen <= pm_promoting;
      steal_pending <= promo_restart | (steal_pending & !steal & pm_promoting);
      steal_wait <= (steal_pending & !steal) ? steal_wait + 2'd1 : 2'd0;
      steal_starved <= steal_pending & !steal & (steal_wait == 2'd3);
      move_done <= move_active & !move_done & !steal_pending & !(|move_eligible) & !(next_valid & (next_kind == KIND_MOVE)) & !(cand_valid & (cand_kind == KIND_MOVE));
      if (pm_sb_move) begin
        move_active <= 1'b1;
      end else if (move_done | !pm_promoting) begin
        move_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pm_sb_move) begin
      move_frame <= pm_sb_frame;
    end
  end

  assign sb_pm_move_done = move_done;

  // occupancy and the eviction trigger
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sb_occupancy <= '0;
      evict_level <= 1'b0;
      flush_start_q <= 1'b0;
      sb_flush_busy <= 1'b0;
    end else begin
      sb_occupancy <= sb_occupancy + 7'(write_alloc) - 7'(fill_valid);
      evict_level <= (sb_occupancy >= rg_watermark) | (sb_occupancy >= 7'(SB_ENTRIES - 4));
      flush_start_q <= rg_flush_start;
      sb_flush_busy <= (|entry_flush) | flush_start_q;
    end
  end

  assign evict_want = evict_level | sb_flush_busy | store_wait_q;

  // eviction and move choice, two cycles ahead of C
  assign in_flight = (next_onehot & {SB_ENTRIES{next_valid}}) | (cand_onehot & {SB_ENTRIES{cand_valid}});
  assign base_eligible = entry_valid & ~entry_leaving & ~in_flight;
  assign move_eligible = base_eligible & entry_promoting & entry_full & {SB_ENTRIES{move_active}};
  // Full lines of the promoting page leave east alone until the move starts,
  // so that a promotion that waits for its victim's demotion does not fill
  // the buffer, and then wait for the move.
  assign evict_eligible = base_eligible & ~entry_packed & ~(entry_promoting & entry_full & {SB_ENTRIES{move_active}});
  assign relief_eligible = base_eligible & ~entry_packed & entry_promoting & entry_full;
  assign recheck_eligible = base_eligible & entry_packed & entry_recheck & ~(entry_promoting & entry_full);
  assign any_packed = |(entry_valid & ~entry_leaving & entry_packed);

  for (genvar e = 0; e < SB_ENTRIES; e++) begin : g_oldest
    assign evict_oldest[e] = evict_eligible[e] & !(|(evict_eligible & older_than[e]));
  end

  // Every second cycle, marked entries due for a search go before the oldest
  // entry and the oldest entry before a move, so that neither stops eviction.
  always_comb begin
    pick_onehot = '0;
    pick_kind = KIND_EVICT;
    if (|move_eligible & !(evict_want & second_turn & |evict_eligible)) begin
      pick_onehot = lowest_one(move_eligible);
      pick_kind = KIND_MOVE;
    end else if (evict_want & second_turn & |recheck_eligible) begin
      pick_onehot = lowest_one(recheck_eligible);
    end else if (evict_want & |evict_eligible) begin
      pick_onehot = evict_oldest;
    end else if (evict_want & |recheck_eligible) begin
      pick_onehot = lowest_one(recheck_eligible);
    end else if (store_wait_q) begin
      pick_onehot = lowest_one(relief_eligible);
      pick_kind = KIND_RELIEF;
    end
    pick_valid = |pick_onehot;
  end

  always_comb begin
    pick_addr = '0;
    pick_full = 1'b0;
    for (int e = 0; e < SB_ENTRIES; e++) begin
      pick_addr = pick_addr | ({34{pick_onehot[e]}} & entry_tag[e]);
      pick_full = pick_full | (pick_onehot[e] & entry_full[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      next_valid <= 1'b0;
      next_onehot <= '0;
      cand_valid <= 1'b0;
      cand_onehot <= '0;
      store_wait_q <= 1'b0;
      sb_pk_blocked <= 1'b0;
      second_turn <= 1'b0;
    end else begin
      next_valid <= pick_valid;
      next_onehot <= pick_onehot;
      cand_valid <= next_valid;
      cand_onehot <= next_onehot;
      store_wait_q <= store_wait;
      second_turn <= !second_turn;
      // Entries between their pick and C are left out, because the marks
      // may be cleared while those are on their way.
      sb_pk_blocked <= (store_wait_q | sb_flush_busy) & !(|evict_eligible) & any_packed;
    end
  end

  always_ff @(posedge clk) begin
    next_addr <= pick_addr;
    next_full <= pick_full;
    next_kind <= pick_kind;
    cand_index <= encode(next_onehot);
    cand_addr <= next_addr;
    cand_full <= next_full;
    cand_kind <= next_kind;
  end

  // The slot cam answers from a flop for the line searched a cycle earlier.
  // No newer entry of a line can be searched in the cycle in which its older
  // copy is reserved, because that copy still matched when the entry was picked.
  assign sb_pk_search_addr = next_addr;

  // destination in cycle C
  assign sb_ev_addr = cand_addr;
  assign cand_bank = wcb_pkg::bank_of(cand_addr[5:0]);
  assign cand_promoting = pm_promoting & (cand_addr[33:6] == pm_promo_page);
  assign head_on_cand = head_valid & (head_addr == cand_addr);
  assign read_free = !read_pending | !pb_sb_read;
  assign cand_go = cand_valid & !head_on_cand & read_free;

  always_comb begin
    dest = DEST_EAST;
    dest_ok = 1'b0;
    mark_packed = 1'b0;
    if (cand_kind == KIND_MOVE) begin
      dest = DEST_FRAME;
      dest_ok = hp_hm_ready[cand_bank];
    end else if (hp_ev_hot & cand_full & (cand_kind == KIND_EVICT)) begin
      dest = DEST_FRAME;
      dest_ok = hp_hm_ready[cand_bank];
    end else if (pk_sb_search_hit) begin
      dest = DEST_PACKER;
      dest_ok = (cand_kind == KIND_EVICT) & cand_full & !cand_promoting & pk_take_ready;
      mark_packed = !dest_ok;
    end else if (cand_promoting & cand_full & (cand_kind == KIND_EVICT)) begin
      dest_ok = !move_active & eg_line_ready;
    end else if (!hp_ev_hot & cand_full & (cand_kind == KIND_EVICT) & pk_take_ready) begin
      dest = DEST_PACKER;
      dest_ok = 1'b1;
    end else begin
      dest_ok = eg_line_ready;
    end
  end

  assign leave = cand_go & dest_ok;

  assign sb_pk_reserve = leave & (dest == DEST_PACKER);
  assign sb_pk_addr = cand_addr;
  assign sb_eg_reserve = leave & (dest == DEST_EAST);
  assign sb_eg_addr = cand_addr;
  assign sb_hm_reserve = leave & (dest == DEST_FRAME);
  assign sb_hm_frame = (cand_kind == KIND_MOVE) ? move_frame : hp_ev_frame;
  assign sb_hm_idx = cand_addr[5:0];

  // regfile read, probes first
  assign read_issue = read_pending & !pb_sb_read;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_pending <= 1'b0;
      fill_valid <= 1'b0;
      starve_count <= '0;
      sb_starved <= 1'b0;
    end else begin
      read_pending <= leave | (read_pending & pb_sb_read);
      fill_valid <= read_issue;
      if (read_pending & pb_sb_read) begin
        starve_count <= (starve_count == 3'd7) ? starve_count : starve_count + 3'd1;
      end else begin
        starve_count <= '0;
      end
      sb_starved <= (read_pending & pb_sb_read & (starve_count == 3'd3)) | (steal_pending & !steal & (steal_wait == 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      read_entry <= cand_index;
      read_dest <= dest;
      read_bank <= cand_bank;
    end

    if (read_issue) begin
      fill_entry <= read_entry;
      fill_dest <= read_dest;
      fill_bank <= read_bank;
    end
  end

  // fills, in reservation order, straight from the regfiles, which hold
  // their read data until the next read
  assign sb_pk_fill = fill_valid & (fill_dest == DEST_PACKER);
  assign sb_pk_fill_data = lane_rdata;
  assign sb_eg_fill = fill_valid & (fill_dest == DEST_EAST);
  assign sb_eg_fill_data = lane_rdata;
  assign sb_eg_fill_mask = mask_rdata;
  assign sb_hm_fill = fill_valid & (fill_dest == DEST_FRAME);
  assign sb_hm_fill_bank = fill_bank;
  assign sb_hm_fill_data = lane_rdata;

  // probe lookup at P1, whose page compare also marks the promoting page in a cycle without a probe
  assign probe_page = steal ? pm_promo_page : pb_addr[33:6];

  for (genvar e = 0; e < SB_ENTRIES; e++) begin : g_probe
    assign promo_equal[e] = entry_tag[e][33:6] == probe_page;
    assign probe_match[e] = entry_valid[e] & promo_equal[e] & (entry_tag[e][5:0] == pb_addr[5:0]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot_pending
    always_comb begin
      logic undecided;
      logic to_bank_now;
      undecided = (slot_count == 2'd2) | ((slot_count == 2'd1) & (slot_head == 1'(k)));
      to_bank_now = sb_hs_valid_q & (write_slot == 1'(k));
      slot_pending[k] = (slot_addr[k] == pb_addr) & ((undecided & not_after(slot_seq[k], pb_seq)) | to_bank_now);
    end
  end

  assign input_pending = in_valid & (in_addr == pb_addr) & not_after(in_seq, pb_seq);

  assign sb_pb_hit = pb_valid & (|probe_match);
  assign sb_pb_entry = encode(probe_match);
  assign sb_pb_pending = pb_valid & (several(probe_match) | slot_pending[0] | slot_pending[1] | input_pending);
  assign sb_pb_data = lane_rdata;
  assign sb_pb_mask = mask_rdata;

  // interface rules
  reserve_once: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    $onehot0({sb_pk_reserve, sb_eg_reserve, sb_hm_reserve}));

  fill_once: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    $onehot0({sb_pk_fill, sb_eg_fill, sb_hm_fill}));

  leave_unmatched: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !(|(store_match & entry_leaving)));

  search_covered: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !(sb_pk_reserve & next_valid & (next_addr == cand_addr)));

endmodule
