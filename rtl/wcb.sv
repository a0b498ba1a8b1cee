module wcb #(
  parameter int SB_ENTRIES = wcb_pkg::SB_ENTRIES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // stores
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [33:0]  st_addr,
  input  logic [63:0]  st_be,
  input  logic [511:0] st_data,

  // probes
  input  logic         pq_valid,
  output logic         pq_ready,
  input  logic [33:0]  pq_addr,
  input  logic [7:0]   pq_tag,
  output logic         pr_valid,
  output logic         pr_hit,
  output logic [7:0]   pr_tag,
  output logic [63:0]  pr_mask,
  output logic [511:0] pr_data,

  // east lines
  output logic         ln_valid,
  input  logic         ln_ready,
  output logic [1:0]   ln_kind,
  output logic [33:0]  ln_addr,
  output logic [63:0]  ln_mask,
  output logic [511:0] ln_data,

  // miss requests
  output logic         mq_valid,
  input  logic         mq_ready,
  output logic [33:0]  mq_addr,
  output logic [7:0]   mq_tag,

  // registers
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  // scan
  input  logic         scan_en,
  // the chains are stitched after placement, which drives these outputs
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  logic core_run;
  logic fabric_run;
  logic core_rst;
  logic fabric_rst;
  logic store_ready;
  logic probe_ready;

  // configuration and status
  logic        rg_enable;
  logic [6:0]  rg_promo_count;
  logic [6:0]  rg_watermark;
  logic [15:0] rg_fill_timeout;
  logic        rg_flush_start;
  logic        flush_busy;
  logic [6:0]  sb_occupancy;
  logic [4:0]  hp_valid_frames;
  logic        pm_busy;
  logic        ev_store;
  logic        ev_probe;
  logic        ev_hit;
  logic        ev_promote;
  logic        ev_sector;

  // west input registers
  logic         store_in_valid;
  logic [33:0]  store_in_addr;
  logic [63:0]  store_in_be;
  logic [511:0] store_in_data;
  logic [3:0]   store_in_seq;
  logic         store_in_taken;
  logic [3:0]   store_count;
  logic [3:0]   store_count_next;
  logic         store_clock;
  logic         probe_in_valid;
  logic [33:0]  probe_in_addr;
  logic [7:0]   probe_in_tag;
  logic [3:0]   probe_in_seq;
  logic         probe_in_taken;

  // store buffer and hot pages
  logic [33:0]  sb_sd_addr;
  logic         hp_sd_hot;
  logic         hp_sd_dirty;
  logic [3:0]   hp_sd_frame;
  logic         hp_sd_bank_ready;
  logic         sb_hs_valid;
  logic         sb_hs_valid_q;
  logic [3:0]   sb_hs_frame;
  logic [5:0]   sb_hs_idx;
  logic [63:0]  sb_hs_be;
  logic [511:0] sb_hs_data;
  logic [33:0]  sb_ev_addr;
  logic         hp_ev_hot;
  logic [3:0]   hp_ev_frame;
  logic         sb_hm_reserve;
  logic [3:0]   sb_hm_frame;
  logic [5:0]   sb_hm_idx;
  logic [3:0]   hp_hm_ready;
  logic         sb_hm_fill;
  logic [1:0]   sb_hm_fill_bank;
  logic [511:0] sb_hm_fill_data;

  // promotion
  logic         sb_pm_request;
  logic [27:0]  sb_pm_page;
  logic         pm_promoting;
  logic [27:0]  pm_promo_page;
  logic         pm_sb_move;
  logic [3:0]   pm_sb_frame;
  logic         sb_pm_move_done;
  logic         sb_flush_busy;
  logic [27:0]  pm_hp_page;
  logic         hp_pm_held;
  logic [1:0]   hp_pm_victim_way;
  logic         hp_pm_victim_valid;
  logic [15:0]  hp_frame_valid;
  logic         pm_hp_assign;
  logic         pm_hp_release;
  logic [3:0]   pm_hp_frame;
  logic         pm_dm_active;
  logic [3:0]   pm_dm_frame;
  logic [6:0]   pm_dm_pointer;
  logic         pm_dm_read;
  logic         hp_dm_dirty;
  logic [27:0]  hp_dm_page;
  logic         hp_dm_busy;
  logic         hp_dm_frame_busy;
  logic         pm_eg_reserve;
  logic [33:0]  pm_eg_addr;
  logic         hp_eg_fill;
  logic [511:0] hp_eg_fill_data;
  logic         pm_pk_query;
  logic [27:0]  pm_pk_page;
  logic         pk_pm_hit;
  logic         pm_pk_close;

  // packer and egress
  logic         sb_pk_reserve;
  logic [33:0]  sb_pk_addr;
  logic         pk_take_ready;
  logic         sb_pk_fill;
  logic [511:0] sb_pk_fill_data;
  logic [33:0]  sb_pk_search_addr;
  logic         pk_sb_search_hit;
  logic         sb_pk_blocked;
  logic         sb_eg_reserve;
  logic [33:0]  sb_eg_addr;
  logic         eg_line_ready;
  logic         eg_demote_ready;
  logic [7:0]   eg_line_count;
  logic         sb_eg_fill;
  logic [511:0] sb_eg_fill_data;
  logic [63:0]  sb_eg_fill_mask;
  logic         pk_eg_valid;
  logic         eg_pk_ready;
  logic [1:0]   pk_eg_kind;
  logic [33:0]  pk_eg_addr;
  logic [511:0] pk_eg_data;
  logic         pk_eg_close;
  logic         pk_eg_urgent;
  logic         eg_pk_left;
  logic         pk_draining;
  logic         pk_open_used;
  logic [7:0]   eg_left_count;
  logic         eg_line_slack;

  // probes
  logic         pb_valid;
  logic [33:0]  pb_addr;
  logic [3:0]   pb_seq;
  logic         pb_queued;
  logic         sb_pb_hit;
  logic [5:0]   sb_pb_entry;
  logic         sb_pb_pending;
  logic         hp_pb_dirty;
  logic         hp_pb_pending;
  logic         pk_pb_hit;
  logic         pb_sb_read;
  logic [5:0]   pb_sb_entry;
  logic         pb_hp_read;
  logic         pb_pk_read;
  logic [511:0] sb_pb_data;
  logic [63:0]  sb_pb_mask;
  logic [511:0] hp_pb_data;
  logic [511:0] pk_pb_data;
  logic         sb_starved;
  logic         hp_starved;
  logic         pk_starved;
  logic         eg_miss_ready;
  logic         pb_eg_miss;
  logic [33:0]  pb_eg_addr;
  logic [7:0]   pb_eg_tag;
  logic [7:0]   pb_eg_count;

  // reset synchronizers
  wcb_sync u_core_reset_sync (
    .clk         (clk),
    .rst         (1'b0),
    .reset_value (1'b0),
    .d           (rst_n),
    .q           (core_run)
  );

  wcb_sync u_fabric_reset_sync (
    .clk         (hclk),
    .rst         (1'b0),
    .reset_value (1'b0),
    .d           (hresetn),
    .q           (fabric_run)
  );

  assign core_rst = !core_run;
  assign fabric_rst = !fabric_run;

  assign st_ready = store_ready;
  assign pq_ready = probe_ready;

  assign scan_out = '0;

  // west input registers, numbered so that probes know which stores came first
  assign store_count_next = store_count + 4'(st_valid & st_ready);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      store_in_valid <= 1'b0;
      probe_in_valid <= 1'b0;
      store_count <= '0;
    end else begin
      store_in_valid <= (st_valid & st_ready) | (store_in_valid & !store_in_taken);
      probe_in_valid <= (pq_valid & pq_ready) | (probe_in_valid & !probe_in_taken);
      store_count <= store_count_next;
    end
  end

  wcb_clock_gate u_store_in_gate (
    .clk         (clk),
    .enable      (st_valid & st_ready),
    .test_enable (scan_en),
    .gated_clk   (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_in_addr <= st_addr;
    store_in_be <= st_be;
    store_in_data <= st_data;
    store_in_seq <= store_count_next;
  end

  always_ff @(posedge clk) begin
    if (pq_valid & pq_ready) begin
      probe_in_addr <= pq_addr;
      probe_in_tag <= pq_tag;
      probe_in_seq <= store_count_next;
    end
  end

  wcb_store_buffer #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_store_buffer (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .st_valid          (st_valid),
    .st_ready          (store_ready),
    .in_valid          (store_in_valid),
    .in_addr           (store_in_addr),
    .in_be             (store_in_be),
    .in_data           (store_in_data),
    .in_seq            (store_in_seq),
    .in_taken          (store_in_taken),
    .rg_enable         (rg_enable),
    .rg_watermark      (rg_watermark),
    .rg_promo_count    (rg_promo_count),
    .rg_flush_start    (rg_flush_start),
    .sb_occupancy      (sb_occupancy),
    .sb_flush_busy     (sb_flush_busy),
    .ev_store          (ev_store),
    .sb_sd_addr        (sb_sd_addr),
    .hp_sd_hot         (hp_sd_hot),
    .hp_sd_dirty       (hp_sd_dirty),
    .hp_sd_frame       (hp_sd_frame),
    .hp_sd_bank_ready  (hp_sd_bank_ready),
    .sb_hs_valid       (sb_hs_valid),
    .sb_hs_valid_q     (sb_hs_valid_q),
    .sb_hs_frame       (sb_hs_frame),
    .sb_hs_idx         (sb_hs_idx),
    .sb_hs_be          (sb_hs_be),
    .sb_hs_data        (sb_hs_data),
    .sb_ev_addr        (sb_ev_addr),
    .hp_ev_hot         (hp_ev_hot),
    .hp_ev_frame       (hp_ev_frame),
    .sb_hm_reserve     (sb_hm_reserve),
    .sb_hm_frame       (sb_hm_frame),
    .sb_hm_idx         (sb_hm_idx),
    .hp_hm_ready       (hp_hm_ready),
    .sb_hm_fill        (sb_hm_fill),
    .sb_hm_fill_bank   (sb_hm_fill_bank),
    .sb_hm_fill_data   (sb_hm_fill_data),
    .sb_pm_request     (sb_pm_request),
    .sb_pm_page        (sb_pm_page),
    .pm_promoting      (pm_promoting),
    .pm_promo_page     (pm_promo_page),
    .pm_sb_move        (pm_sb_move),
    .pm_sb_frame       (pm_sb_frame),
    .sb_pm_move_done   (sb_pm_move_done),
    .sb_pk_reserve     (sb_pk_reserve),
    .sb_pk_addr        (sb_pk_addr),
    .pk_take_ready     (pk_take_ready),
    .sb_pk_fill        (sb_pk_fill),
    .sb_pk_fill_data   (sb_pk_fill_data),
    .sb_pk_search_addr (sb_pk_search_addr),
    .pk_sb_search_hit  (pk_sb_search_hit),
    .sb_pk_blocked     (sb_pk_blocked),
    .ev_sector         (ev_sector),
    .sb_eg_reserve     (sb_eg_reserve),
    .sb_eg_addr        (sb_eg_addr),
    .eg_line_ready     (eg_line_ready),
    .sb_eg_fill        (sb_eg_fill),
    .sb_eg_fill_data   (sb_eg_fill_data),
    .sb_eg_fill_mask   (sb_eg_fill_mask),
    .pb_valid          (pb_valid),
    .pb_addr           (pb_addr),
    .pb_seq            (pb_seq),
    .pb_queued         (pb_queued),
    .sb_pb_hit         (sb_pb_hit),
    .sb_pb_entry       (sb_pb_entry),
    .sb_pb_pending     (sb_pb_pending),
    .pb_sb_read        (pb_sb_read),
    .pb_sb_entry       (pb_sb_entry),
    .sb_pb_data        (sb_pb_data),
    .sb_pb_mask        (sb_pb_mask),
    .sb_starved        (sb_starved)
  );

  wcb_hot_pages u_hot_pages (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .sb_sd_addr         (sb_sd_addr),
    .hp_sd_hot          (hp_sd_hot),
    .hp_sd_dirty        (hp_sd_dirty),
    .hp_sd_frame        (hp_sd_frame),
    .hp_sd_bank_ready   (hp_sd_bank_ready),
    .sb_hs_valid        (sb_hs_valid),
    .sb_hs_valid_q      (sb_hs_valid_q),
    .sb_hs_frame        (sb_hs_frame),
    .sb_hs_idx          (sb_hs_idx),
    .sb_hs_be           (sb_hs_be),
    .sb_hs_data         (sb_hs_data),
    .sb_ev_addr         (sb_ev_addr),
    .hp_ev_hot          (hp_ev_hot),
    .hp_ev_frame        (hp_ev_frame),
    .sb_hm_reserve      (sb_hm_reserve),
    .sb_hm_frame        (sb_hm_frame),
    .sb_hm_idx          (sb_hm_idx),
    .hp_hm_ready        (hp_hm_ready),
    .sb_hm_fill         (sb_hm_fill),
    .sb_hm_fill_bank    (sb_hm_fill_bank),
    .sb_hm_fill_data    (sb_hm_fill_data),
    .pm_hp_page         (pm_hp_page),
    .hp_pm_held         (hp_pm_held),
    .hp_pm_victim_way   (hp_pm_victim_way),
    .hp_pm_victim_valid (hp_pm_victim_valid),
    .hp_frame_valid     (hp_frame_valid),
    .pm_hp_assign       (pm_hp_assign),
    .pm_hp_release      (pm_hp_release),
    .pm_hp_frame        (pm_hp_frame),
    .pm_promo_page      (pm_promo_page),
    .pm_dm_active       (pm_dm_active),
    .pm_dm_frame        (pm_dm_frame),
    .pm_dm_pointer      (pm_dm_pointer),
    .pm_dm_read         (pm_dm_read),
    .hp_dm_dirty        (hp_dm_dirty),
    .hp_dm_page         (hp_dm_page),
    .hp_dm_busy         (hp_dm_busy),
    .hp_dm_frame_busy   (hp_dm_frame_busy),
    .hp_eg_fill         (hp_eg_fill),
    .hp_eg_fill_data    (hp_eg_fill_data),
    .pb_valid           (pb_valid),
    .pb_addr            (pb_addr),
    .pb_hp_read         (pb_hp_read),
    .hp_pb_dirty        (hp_pb_dirty),
    .hp_pb_pending      (hp_pb_pending),
    .hp_pb_data         (hp_pb_data),
    .hp_starved         (hp_starved),
    .hp_valid_frames    (hp_valid_frames)
  );

  wcb_promotion u_promotion (
    .clk                (clk),
    .core_rst           (core_rst),
    .sb_pm_request      (sb_pm_request),
    .sb_pm_page         (sb_pm_page),
    .pm_promoting       (pm_promoting),
    .pm_promo_page      (pm_promo_page),
    .pm_hp_page         (pm_hp_page),
    .hp_pm_held         (hp_pm_held),
    .hp_pm_victim_way   (hp_pm_victim_way),
    .hp_pm_victim_valid (hp_pm_victim_valid),
    .hp_frame_valid     (hp_frame_valid),
    .pm_hp_assign       (pm_hp_assign),
    .pm_hp_release      (pm_hp_release),
    .pm_hp_frame        (pm_hp_frame),
    .pm_dm_active       (pm_dm_active),
    .pm_dm_frame        (pm_dm_frame),
    .pm_dm_pointer      (pm_dm_pointer),
    .pm_dm_read         (pm_dm_read),
    .hp_dm_dirty        (hp_dm_dirty),
    .hp_dm_page         (hp_dm_page),
    .hp_dm_busy         (hp_dm_busy),
    .hp_dm_frame_busy   (hp_dm_frame_busy),
    .eg_line_ready      (eg_line_ready),
    .eg_demote_ready    (eg_demote_ready),
    .pm_eg_reserve      (pm_eg_reserve),
    .pm_eg_addr         (pm_eg_addr),
    .eg_line_count      (eg_line_count),
    .eg_left_count      (eg_left_count),
    .pm_pk_query        (pm_pk_query),
    .pm_pk_page         (pm_pk_page),
    .pk_pm_hit          (pk_pm_hit),
    .pm_pk_close        (pm_pk_close),
    .pk_draining        (pk_draining),
    .pk_open_used       (pk_open_used),
    .ev_sector          (ev_sector),
    .pm_sb_move         (pm_sb_move),
    .pm_sb_frame        (pm_sb_frame),
    .sb_pm_move_done    (sb_pm_move_done),
    .sb_flush_busy      (sb_flush_busy),
    .rg_flush_start     (rg_flush_start),
    .flush_busy         (flush_busy),
    .pm_busy            (pm_busy),
    .ev_promote         (ev_promote)
  );

  wcb_packer u_packer (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .rg_fill_timeout   (rg_fill_timeout),
    .pk_take_ready     (pk_take_ready),
    .sb_pk_reserve     (sb_pk_reserve),
    .sb_pk_addr        (sb_pk_addr),
    .sb_pk_fill        (sb_pk_fill),
    .sb_pk_fill_data   (sb_pk_fill_data),
    .sb_pk_search_addr (sb_pk_search_addr),
    .pk_sb_search_hit  (pk_sb_search_hit),
    .sb_pk_blocked     (sb_pk_blocked),
    .pm_pk_query       (pm_pk_query),
    .pm_pk_page        (pm_pk_page),
    .pk_pm_hit         (pk_pm_hit),
    .pm_pk_close       (pm_pk_close),
    .pb_addr           (pb_addr),
    .pk_pb_hit         (pk_pb_hit),
    .pb_pk_read        (pb_pk_read),
    .pk_pb_data        (pk_pb_data),
    .pk_starved        (pk_starved),
    .pk_eg_valid       (pk_eg_valid),
    .eg_pk_ready       (eg_pk_ready),
    .pk_eg_kind        (pk_eg_kind),
    .pk_eg_addr        (pk_eg_addr),
    .pk_eg_data        (pk_eg_data),
    .pk_eg_close       (pk_eg_close),
    .pk_eg_urgent      (pk_eg_urgent),
    .eg_pk_left        (eg_pk_left),
    .pk_draining       (pk_draining),
    .pk_open_used      (pk_open_used),
    .eg_line_slack     (eg_line_slack),
    .ev_sector         (ev_sector)
  );

  wcb_probe u_probe (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .rg_enable     (rg_enable),
    .pq_valid      (pq_valid),
    .pq_ready      (probe_ready),
    .in_valid      (probe_in_valid),
    .in_addr       (probe_in_addr),
    .in_tag        (probe_in_tag),
    .in_seq        (probe_in_seq),
    .in_taken      (probe_in_taken),
    .pb_valid      (pb_valid),
    .pb_addr       (pb_addr),
    .pb_seq        (pb_seq),
    .pb_queued     (pb_queued),
    .sb_pb_hit     (sb_pb_hit),
    .sb_pb_entry   (sb_pb_entry),
    .sb_pb_pending (sb_pb_pending),
    .hp_pb_dirty   (hp_pb_dirty),
    .hp_pb_pending (hp_pb_pending),
    .pk_pb_hit     (pk_pb_hit),
    .eg_line_count (eg_line_count),
    .pb_sb_read    (pb_sb_read),
    .pb_sb_entry   (pb_sb_entry),
    .pb_hp_read    (pb_hp_read),
    .pb_pk_read    (pb_pk_read),
    .sb_pb_data    (sb_pb_data),
    .sb_pb_mask    (sb_pb_mask),
    .hp_pb_data    (hp_pb_data),
    .pk_pb_data    (pk_pb_data),
    .sb_starved    (sb_starved),
    .hp_starved    (hp_starved),
    .pk_starved    (pk_starved),
    .eg_miss_ready (eg_miss_ready),
    .pb_eg_miss    (pb_eg_miss),
    .pb_eg_addr    (pb_eg_addr),
    .pb_eg_tag     (pb_eg_tag),
    .pb_eg_count   (pb_eg_count),
    .pr_valid      (pr_valid),
    .pr_hit        (pr_hit),
    .pr_tag        (pr_tag),
    .pr_mask       (pr_mask),
    .pr_data       (pr_data),
    .ev_probe      (ev_probe),
    .ev_hit        (ev_hit)
  );

  wcb_egress u_egress (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .eg_line_ready   (eg_line_ready),
    .eg_demote_ready (eg_demote_ready),
    .eg_line_count   (eg_line_count),
    .sb_eg_reserve   (sb_eg_reserve),
    .sb_eg_addr      (sb_eg_addr),
    .sb_eg_fill      (sb_eg_fill),
    .sb_eg_fill_data (sb_eg_fill_data),
    .sb_eg_fill_mask (sb_eg_fill_mask),
    .pm_eg_reserve   (pm_eg_reserve),
    .pm_eg_addr      (pm_eg_addr),
    .hp_eg_fill      (hp_eg_fill),
    .hp_eg_fill_data (hp_eg_fill_data),
    .pk_eg_valid     (pk_eg_valid),
    .eg_pk_ready     (eg_pk_ready),
    .pk_eg_kind      (pk_eg_kind),
    .pk_eg_addr      (pk_eg_addr),
    .pk_eg_data      (pk_eg_data),
    .pk_eg_close     (pk_eg_close),
    .pk_eg_urgent    (pk_eg_urgent),
    .eg_pk_left      (eg_pk_left),
    .eg_line_slack   (eg_line_slack),
    .pb_eg_miss      (pb_eg_miss),
    .pb_eg_addr      (pb_eg_addr),
    .pb_eg_tag       (pb_eg_tag),
    .pb_eg_count     (pb_eg_count),
    .eg_miss_ready   (eg_miss_ready),
    .ln_valid        (ln_valid),
    .ln_ready        (ln_ready),
    .ln_kind         (ln_kind),
    .ln_addr         (ln_addr),
    .ln_mask         (ln_mask),
    .ln_data         (ln_data),
    .mq_valid        (mq_valid),
    .mq_ready        (mq_ready),
    .mq_addr         (mq_addr),
    .mq_tag          (mq_tag),
    .eg_left_count   (eg_left_count)
  );

  wcb_regs #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_regs (
    .clk             (clk),
    .core_rst        (core_rst),
    .hclk            (hclk),
    .fabric_rst      (fabric_rst),
    .scan_en         (scan_en),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .ahb_rdata       (ahb_rdata),
    .rg_enable       (rg_enable),
    .rg_promo_count  (rg_promo_count),
    .rg_watermark    (rg_watermark),
    .rg_fill_timeout (rg_fill_timeout),
    .rg_flush_start  (rg_flush_start),
    .flush_busy      (flush_busy),
    .sb_occupancy    (sb_occupancy),
    .hp_valid_frames (hp_valid_frames),
    .pm_busy         (pm_busy),
    .ev_store        (ev_store),
    .ev_probe        (ev_probe),
    .ev_hit          (ev_hit),
    .ev_promote      (ev_promote),
    .ev_sector       (ev_sector)
  );

endmodule
