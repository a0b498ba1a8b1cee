module wcb_hot_pages
  import wcb_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // store decision lookup
  input  logic [33:0]  sb_sd_addr,
  output logic         hp_sd_hot,
  output logic         hp_sd_dirty,
  output logic [3:0]   hp_sd_frame,
  output logic         hp_sd_bank_ready,

  // store request
  input  logic         sb_hs_valid,
  input  logic         sb_hs_valid_q,
  input  logic [3:0]   sb_hs_frame,
  input  logic [5:0]   sb_hs_idx,
  input  logic [63:0]  sb_hs_be,
  input  logic [511:0] sb_hs_data,

  // eviction lookup
  input  logic [33:0]  sb_ev_addr,
  output logic         hp_ev_hot,
  output logic [3:0]   hp_ev_frame,

  // line move
  input  logic         sb_hm_reserve,
  input  logic [3:0]   sb_hm_frame,
  input  logic [5:0]   sb_hm_idx,
  output logic [3:0]   hp_hm_ready,
  input  logic         sb_hm_fill,
  input  logic [1:0]   sb_hm_fill_bank,
  input  logic [511:0] sb_hm_fill_data,

  // promotion
  input  logic [27:0]  pm_hp_page,
  output logic         hp_pm_held,
  output logic [1:0]   hp_pm_victim_way,
  output logic         hp_pm_victim_valid,
  output logic [15:0]  hp_frame_valid,
  input  logic         pm_hp_assign,
  input  logic         pm_hp_release,
  input  logic [3:0]   pm_hp_frame,
  input  logic [27:0]  pm_promo_page,

  // demotion
  input  logic         pm_dm_active,
  input  logic [3:0]   pm_dm_frame,
  input  logic [6:0]   pm_dm_pointer,
  input  logic         pm_dm_read,
  output logic         hp_dm_dirty,
  output logic [27:0]  hp_dm_page,
  output logic         hp_dm_busy,
  output logic         hp_dm_frame_busy,
  output logic         hp_eg_fill,
  output logic [511:0] hp_eg_fill_data,

  // probes
  input  logic         pb_valid,
  input  logic [33:0]  pb_addr,
  input  logic         pb_hp_read,
  output logic         hp_pb_dirty,
  output logic         hp_pb_pending,
  output logic [511:0] hp_pb_data,
  output logic         hp_starved,

  output logic [4:0]   hp_valid_frames
);

  // frame state
  logic [15:0]        frame_valid;
  logic [15:0][25:0]  frame_tag;
  logic [15:0][63:0]  dirty;
  logic [3:0][2:0]    lru;
  logic [15:0]        demoting;

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      demoting[f] = pm_dm_active & (pm_dm_frame == f[3:0]);
    end
  end

  // store decision lookup, every tag and dirty bit in parallel
  logic [1:0]  sd_set;
  logic [5:0]  sd_index;
  logic [15:0] sd_match;
  logic [15:0] sd_dirty;
  logic [15:0] sd_hot;
  logic [1:0]  sd_way;
  logic [3:0]  bank_store_ready;

  assign sd_set = sb_sd_addr[7:6];
  assign sd_index = sb_sd_addr[5:0];

  // a demoting frame takes only stores to its dirty lines. Lines behind the
  // scan pointer are clean, and the line at the pointer stays dirty in the
  // cycle of its demotion read, so a store decided then lands ahead of it.
  always_comb begin
    for (int f = 0; f < 16; f++) begin
      sd_match[f] = frame_valid[f] & (f[3:2] == sd_set) & (frame_tag[f] == sb_sd_addr[33:8]);
      sd_dirty[f] = dirty[f][sd_index];
      sd_hot[f] = sd_match[f] & (!demoting[f] | sd_dirty[f]);
    end
    sd_way = '0;
    for (int f = 0; f < 16; f++) begin
      sd_way = sd_way | ({2{sd_match[f]}} & f[1:0]);
    end
  end

  assign hp_sd_hot = |sd_hot;
  assign hp_sd_dirty = |(sd_match & sd_dirty);
  assign hp_sd_frame = {sd_set, sd_way};
  assign hp_sd_bank_ready = bank_store_ready[bank_of(sd_index)];

  // eviction lookup
  logic [1:0]  ev_set;
  logic [5:0]  ev_index;
  logic [3:0]  ev_match;
  logic [3:0]  ev_hot;
  logic [1:0]  ev_way;

  assign ev_set = sb_ev_addr[7:6];
  assign ev_index = sb_ev_addr[5:0];

  always_comb begin
    ev_way = '0;
    for (int w = 0; w < 4; w++) begin
      ev_match[w] = frame_valid[{ev_set, w[1:0]}] & (frame_tag[{ev_set, w[1:0]}] == sb_ev_addr[33:8]);
      ev_hot[w] = ev_match[w] & (!demoting[{ev_set, w[1:0]}] | dirty[{ev_set, w[1:0]}][ev_index]);
      if (ev_match[w]) begin
        ev_way = w[1:0];
      end
    end
  end

  assign hp_ev_hot = |ev_hot;
  assign hp_ev_frame = {ev_set, ev_way};

  // probe lookup
  logic [1:0]  pb_set;
  logic [5:0]  pb_index;
  logic [1:0]  pb_bank;
  logic [3:0]  pb_match;
  logic [3:0]  pb_dirty;
  logic [1:0]  pb_way;
  logic [3:0]  pb_frame;
  logic [7:0]  pb_row;
  logic [3:0]  bank_pending;
  logic        pb_register_pending;
  logic        pb_pending;
  logic [3:0]  probe_frame_q;

  assign pb_set = pb_addr[7:6];
  assign pb_index = pb_addr[5:0];
  assign pb_bank = bank_of(pb_index);

  always_comb begin
    pb_way = '0;
    for (int w = 0; w < 4; w++) begin
      pb_match[w] = frame_valid[{pb_set, w[1:0]}] & (frame_tag[{pb_set, w[1:0]}] == pb_addr[33:8]);
      pb_dirty[w] = pb_match[w] & dirty[{pb_set, w[1:0]}][pb_index];
      if (pb_match[w]) begin
        pb_way = w[1:0];
      end
    end
  end

  assign pb_frame = {pb_set, pb_way};
  assign pb_row = {pb_frame, pb_index[5:2]};
  assign pb_register_pending = sb_hs_valid_q & (sb_hs_frame == pb_frame) & (sb_hs_idx == pb_index);
  assign pb_pending = |pb_match & (bank_pending[pb_bank] | pb_register_pending);
  assign hp_pb_dirty = |pb_dirty;
  assign hp_pb_pending = pb_pending;

  // promotion lookup
  logic [3:0]  pm_match;
  logic [3:0]  pm_valid;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      pm_valid[w] = frame_valid[{pm_hp_page[1:0], w[1:0]}];
      pm_match[w] = pm_valid[w] & (frame_tag[{pm_hp_page[1:0], w[1:0]}] == pm_hp_page[27:2]);
    end
  end

  assign hp_pm_held = |pm_match;
  assign hp_pm_victim_valid = &pm_valid;

  // first invalid way, else the pseudo-LRU way
  always_comb begin
    if (!pm_valid[0]) begin
      hp_pm_victim_way = 2'd0;
    end else if (!pm_valid[1]) begin
      hp_pm_victim_way = 2'd1;
    end else if (!pm_valid[2]) begin
      hp_pm_victim_way = 2'd2;
    end else if (!pm_valid[3]) begin
      hp_pm_victim_way = 2'd3;
    end else if (lru[pm_hp_page[1:0]][0]) begin
      hp_pm_victim_way = {1'b0, !lru[pm_hp_page[1:0]][1]};
    end else begin
      hp_pm_victim_way = {1'b1, !lru[pm_hp_page[1:0]][2]};
    end
  end

  assign hp_frame_valid = frame_valid;

  always_comb begin
    hp_valid_frames = '0;
    for (int f = 0; f < 16; f++) begin
      hp_valid_frames = hp_valid_frames + {4'd0, frame_valid[f]};
    end
  end

  // demotion lookup
  assign hp_dm_dirty = dirty[pm_dm_frame][pm_dm_pointer[5:0]];
  assign hp_dm_page = {frame_tag[pm_dm_frame], pm_dm_frame[3:2]};

  // tags and valid bits
  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_valid <= '0;
    end else if (pm_hp_assign) begin
      frame_valid[pm_hp_frame] <= 1'b1;
    end else if (pm_hp_release) begin
      frame_valid[pm_hp_frame] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pm_hp_assign) begin
      frame_tag[pm_hp_frame] <= pm_promo_page[27:2];
    end
  end

  // dirty bits
  logic [15:0] sd_frame_hit;
  logic [15:0] hm_frame_hit;
  logic [15:0] dm_frame_hit;

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      sd_frame_hit[f] = sb_hs_valid & sd_hot[f];
      hm_frame_hit[f] = sb_hm_reserve & (sb_hm_frame == f[3:0]);
      dm_frame_hit[f] = pm_dm_read & (pm_dm_frame == f[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      dirty <= '0;
    end else begin
      for (int f = 0; f < 16; f++) begin
        for (int i = 0; i < 64; i++) begin
          // the demotion clears a line in the cycle a store to it may still set it
          if (dm_frame_hit[f] & (pm_dm_pointer[5:0] == i[5:0])) begin
            dirty[f][i] <= 1'b0;
          end else if ((sd_frame_hit[f] & (sd_index == i[5:0])) | (hm_frame_hit[f] & (sb_hm_idx == i[5:0]))) begin
            dirty[f][i] <= 1'b1;
          end
        end
      end
    end
  end

  // pseudo-LRU, touched by stores, probe reads and assignment
  logic [3:0]      touch_frame [3];
  logic [2:0]      touch_valid;
  logic [3:0][2:0] lru_next;

  assign touch_valid[0] = sb_hs_valid_q;
  assign touch_frame[0] = sb_hs_frame;
  assign touch_valid[1] = pb_hp_read;
  assign touch_frame[1] = probe_frame_q;
  assign touch_valid[2] = pm_hp_assign;
  assign touch_frame[2] = pm_hp_frame;

  always_comb begin
    lru_next = lru;
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 3; t++) begin
        if (touch_valid[t] & (touch_frame[t][3:2] == s[1:0])) begin
          lru_next[s][0] = touch_frame[t][1];
          if (touch_frame[t][1]) begin
            lru_next[s][2] = touch_frame[t][0];
          end else begin
            lru_next[s][1] = touch_frame[t][0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lru <= '0;
    end else begin
      lru <= lru_next;
    end
  end

  // demotion read register
  logic       dm_valid;
  logic [3:0] dm_frame;
  logic [5:0] dm_index;
  logic [1:0] dm_bank;
  logic [1:0] dm_next_bank;
  logic [3:0] bank_taken;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      dm_valid <= 1'b0;
    end else if (pm_dm_read) begin
      dm_valid <= 1'b1;
    end else if (|bank_taken) begin
      dm_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pm_dm_read) begin
      dm_frame <= pm_dm_frame;
      dm_index <= pm_dm_pointer[5:0];
    end
  end

  assign dm_bank = bank_of(dm_index);
  assign dm_next_bank = bank_of(pm_dm_pointer[5:0]);
  assign hp_dm_busy = dm_valid;

  // probe claim, registered at the bank
  logic [3:0] probe_claim;
  logic       probe_bus;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      probe_claim[b] = pb_valid & hp_pb_dirty & !pb_pending & (pb_bank == b[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    probe_frame_q <= pb_frame;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      probe_bus <= 1'b0;
    end else begin
      probe_bus <= pb_hp_read;
    end
  end

  // banks
  logic [1:0]   sd_bank;
  logic [1:0]   hs_bank;
  logic [1:0]   hm_bank;
  logic [3:0]   bank_move_ready;
  logic [3:0]   bank_frame_busy;
  logic [3:0]   bank_read_valid;
  logic [3:0]   bank_read_demote;
  logic [3:0]   bank_starved;
  logic [511:0] bank_read_data [4];

  assign sd_bank = bank_of(sd_index);
  assign hs_bank = bank_of(sb_hs_idx);
  assign hm_bank = bank_of(sb_hm_idx);

  // the store request of D + 1, registered here from the decision so that
  // the banks address their macros from flops of their own
  logic [3:0] hs_claim_q;
  logic [7:0] hs_row_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hs_claim_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        hs_claim_q[b] <= sb_hs_valid & (sd_bank == b[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    hs_row_q <= {hp_sd_frame, sd_index[5:2]};
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    wcb_hot_bank u_bank (
      .clk           (clk),
      .core_rst      (core_rst),
      .scan_en       (scan_en),
      .store_claim   (sb_hs_valid & (sd_bank == b)),
      .move_claim    (sb_hm_reserve & (hm_bank == b)),
      .move_row      ({sb_hm_frame, sb_hm_idx[5:2]}),
      .store_ready   (bank_store_ready[b]),
      .move_ready    (bank_move_ready[b]),
      .store_valid   (hs_claim_q[b]),
      .store_row     (hs_row_q),
      .store_be      (sb_hs_be),
      .store_data    (sb_hs_data),
      .fill_valid    (sb_hm_fill & (sb_hm_fill_bank == b)),
      .fill_data     (sb_hm_fill_data),
      .demote_valid  (dm_valid & (dm_bank == b)),
      .demote_soon   ((dm_valid & (dm_bank == b)) | (pm_dm_read & (dm_next_bank == b))),
      .demote_row    ({dm_frame, dm_index[5:2]}),
      .demote_taken  (bank_taken[b]),
      .probe_claim   (probe_claim[b]),
      .probe_row     (pb_row),
      .probe_read    (pb_hp_read),
      .probe_bus     (probe_bus),
      .probe_pending (bank_pending[b]),
      .release_frame (pm_dm_frame),
      .frame_busy    (bank_frame_busy[b]),
      .read_valid    (bank_read_valid[b]),
      .read_demote   (bank_read_demote[b]),
      .read_data     (bank_read_data[b]),
      .starved       (bank_starved[b])
    );
  end

  assign hp_hm_ready = bank_move_ready;
  assign hp_dm_frame_busy = dm_valid | (|bank_frame_busy);
  assign hp_starved = |bank_starved;

  // return bus, one bank at a time
  assign hp_pb_data = bank_read_data[0] | bank_read_data[1] | bank_read_data[2] | bank_read_data[3];
  assign hp_eg_fill_data = hp_pb_data;
  assign hp_eg_fill = |bank_read_demote;

  // interface rules, quiet until the core reset is known
  logic [3:0] frame_in_set;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      frame_in_set[w] = frame_valid[{pm_promo_page[1:0], w[1:0]}] & (frame_tag[{pm_promo_page[1:0], w[1:0]}] == pm_promo_page[27:2]);
    end
  end

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) (bank_read_valid & (bank_read_valid - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !pm_dm_read | !dm_valid);
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) (|hs_claim_q) == sb_hs_valid_q);
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !sb_hs_valid_q | (hs_claim_q[hs_bank] & (hs_row_q == {sb_hs_frame, sb_hs_idx[5:2]})));
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !pm_hp_assign | (pm_hp_frame[3:2] == pm_promo_page[1:0]));
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !pm_hp_assign | !(|frame_in_set));

endmodule
