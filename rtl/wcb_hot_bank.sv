module wcb_hot_bank (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // queue places
  input  logic         store_claim,
  input  logic         move_claim,
  input  logic [7:0]   move_row,
  output logic         store_ready,
  output logic         move_ready,

  // queue writes
  input  logic         store_valid,
  input  logic [7:0]   store_row,
  input  logic [63:0]  store_be,
  input  logic [511:0] store_data,
  input  logic         fill_valid,
  input  logic [511:0] fill_data,

  // demotion read
  input  logic         demote_valid,
  input  logic [7:0]   demote_row,
  output logic         demote_taken,

  // probe
  input  logic         probe_claim,
  input  logic [7:0]   probe_row,
  input  logic         probe_read,
  output logic         probe_pending,

  // frame release
  input  logic [3:0]   release_frame,
  output logic         frame_busy,

  // read register
  output logic         read_probe,
  output logic         read_demote,
  output logic [511:0] read_data,
  output logic         starved
);

  // queue
  logic [1:0]   entry_valid;
  logic [1:0]   entry_move;
  logic [1:0]   entry_filled;
  logic [1:0]   entry_full;
  logic [7:0]   entry_row [2];
  logic [63:0]  entry_be [2];
  logic [511:0] entry_data [2];
  logic         head;
  logic         tail;
  logic [1:0]   count;

  // merge register
  logic         merge_valid;
  logic         merge_modified;
  logic [7:0]   merge_row;
  logic [511:0] merge_data;

  // access in this cycle, chosen in the cycle before
  logic         access_write;
  logic         access_head;
  logic         access_demote;
  logic         access_needed;
  logic [7:0]   access_row;
  logic         rmw_data;

  // probe and read capture
  logic         probe_claim_q;
  logic [7:0]   probe_row_q;
  logic         capture_valid;
  logic         capture_demote;
  logic         capture_merge;
  logic [7:0]   capture_row;
  logic [1:0]   wait_count;

  // macro pins
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [511:0] sram_rdata;

  logic probe_now;
  logic access_any;
  logic access_ok;
  logic write_done;

  assign probe_now = probe_claim_q & probe_read;
  assign access_any = access_write | access_head | access_demote;

  // a probe read in any bank also stops a demotion read, so that two banks
  // never present read data on the return bus in one cycle
  assign access_ok = access_any & !probe_now & !(access_demote & probe_read);
  assign write_done = access_write & access_ok;

  assign sram_ce = probe_now | access_any;
  assign sram_we = !probe_now & access_write;
  assign sram_addr = probe_now ? probe_row_q : access_row;

  wcb_sram_256x256 u_sram_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (merge_data[255:0]),
    .rdata (sram_rdata[255:0])
  );

  wcb_sram_256x256 u_sram_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (merge_data[511:256]),
    .rdata (sram_rdata[511:256])
  );

  // head of the queue, or the request register while the queue is empty
  logic         bypass;
  logic         head_ready;
  logic         head_full;
  logic [7:0]   head_row;
  logic [63:0]  head_be;
  logic [511:0] head_data;
  logic         merge_hit;
  logic         merge_dirty;

  assign bypass = store_valid & !(|entry_valid);
  assign head_ready = bypass | (entry_valid[head] & (!entry_move[head] | entry_filled[head]));
  assign head_full = bypass ? (&store_be) : entry_full[head];
  assign head_row = bypass ? store_row : entry_row[head];
  assign head_be = bypass ? store_be : entry_be[head];
  assign head_data = bypass ? store_data : entry_data[head];
  assign merge_hit = merge_valid & (merge_row == head_row);
  assign merge_dirty = merge_valid & merge_modified;

  // completion of the head
  logic load_full;
  logic merge_partial;
  logic load_read;
  logic complete;
  logic rmw_data_next;

  assign load_full = head_ready & head_full & (merge_hit | !merge_dirty | write_done);
  assign merge_partial = head_ready & !head_full & merge_hit;
  assign load_read = head_ready & !head_full & !merge_hit & rmw_data & (!merge_dirty | write_done);
  assign complete = load_full | merge_partial | load_read;
  assign rmw_data_next = head_ready & !head_full & !merge_hit & !rmw_data & access_head & access_ok;

  // merge register update
  logic         take_clear;
  logic         merge_load;
  logic         merge_enable;
  logic         merge_valid_next;
  logic         merge_modified_next;
  logic [7:0]   merge_row_next;
  logic [511:0] merge_data_next;

  assign take_clear = capture_demote & merge_valid & (merge_row == capture_row);
  assign merge_load = load_full | load_read;
  assign merge_enable = merge_load | merge_partial;
  assign merge_valid_next = merge_load | (merge_valid & !take_clear);
  assign merge_modified_next = merge_enable | (merge_modified & !write_done & !take_clear);
  assign merge_row_next = merge_load ? head_row : merge_row;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (load_full | (head_be[i] & (merge_partial | load_read))) begin
        merge_data_next[8*i +: 8] = head_data[8*i +: 8];
      end else if (load_read) begin
        merge_data_next[8*i +: 8] = sram_rdata[8*i +: 8];
      end else begin
        merge_data_next[8*i +: 8] = merge_data[8*i +: 8];
      end
    end
  end

  // queue update
  logic       fill_slot;
  logic       unfilled;
  logic [1:0] entry_write;
  logic [1:0] entry_data_write;
  logic [1:0] entry_valid_next;
  logic [1:0] entry_filled_next;
  logic       head_next;
  logic       tail_next;

  assign unfilled = |(entry_valid & entry_move & ~entry_filled);
  assign fill_slot = !(entry_valid[0] & entry_move[0] & !entry_filled[0]);

  logic store_write;
  logic dequeue;

  assign store_write = store_valid & !(bypass & complete);
  assign dequeue = complete & !bypass;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_write[e] = (store_write | move_claim) & (tail == e[0]);
      entry_data_write[e] = (store_write & (tail == e[0])) | (fill_valid & (fill_slot == e[0]));
      entry_valid_next[e] = entry_write[e] | (entry_valid[e] & !(dequeue & (head == e[0])));
      entry_filled_next[e] = entry_write[e] ? store_valid : (entry_filled[e] | (fill_valid & (fill_slot == e[0])));
    end
  end

  assign head_next = head ^ dequeue;
  assign tail_next = tail ^ (store_write | move_claim);

  // places, counting stores still in the request register
  logic [1:0] base;
  logic       unfilled_next;

  assign base = count + {1'b0, move_claim} - {1'b0, complete};
  assign unfilled_next = move_claim | (unfilled & !fill_valid);

  // next access, chosen from the state after this cycle
  logic         next_head_valid;
  logic         next_head_ready;
  logic         next_head_full;
  logic [7:0]   next_head_row;
  logic         next_merge_hit;
  logic         next_merge_dirty;
  logic         demote_pending;
  logic         demote_blocked;
  logic         want_write;
  logic         want_head;
  logic         want_demote;
  logic         want_needed;
  logic [7:0]   want_row;
  logic [7:0]   entry_row_next [2];
  logic [1:0]   entry_move_next;
  logic [1:0]   entry_full_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_row_next[e] = entry_write[e] ? (store_valid ? store_row : move_row) : entry_row[e];
      entry_move_next[e] = entry_write[e] ? !store_valid : entry_move[e];
      entry_full_next[e] = entry_write[e] ? (!store_valid | (&store_be)) : entry_full[e];
    end
  end

  assign next_head_valid = entry_valid_next[head_next];
  assign next_head_ready = next_head_valid & (!entry_move_next[head_next] | entry_filled_next[head_next]);
  assign next_head_full = entry_full_next[head_next];
  assign next_head_row = entry_row_next[head_next];
  assign next_merge_hit = merge_valid_next & (merge_row_next == next_head_row);
  assign next_merge_dirty = merge_valid_next & merge_modified_next;

  assign demote_taken = access_demote & access_ok;
  assign demote_pending = demote_valid & !demote_taken;
  assign demote_blocked = (entry_valid_next[0] & (entry_row_next[0] == demote_row))
                        | (entry_valid_next[1] & (entry_row_next[1] == demote_row));

  always_comb begin
    want_write = 1'b0;
    want_head = 1'b0;
    want_demote = 1'b0;
    want_needed = 1'b0;
    want_row = merge_row_next;

    // the write-back in the data cycle of a read must not be displaced
    if (rmw_data_next) begin
      want_write = next_merge_dirty;
      want_needed = next_merge_dirty;
    end else if (demote_pending & !demote_blocked) begin
      want_demote = 1'b1;
      want_needed = 1'b1;
      want_row = demote_row;
    end else if (next_head_ready & !next_merge_hit) begin
      if (next_head_full) begin
        want_write = next_merge_dirty;
        want_needed = next_merge_dirty;
      end else begin
        want_head = 1'b1;
        want_needed = 1'b1;
        want_row = next_head_row;
      end
    end else if (!next_head_ready) begin
      want_write = next_merge_dirty;
    end
  end

  // read capture, one cycle after the access
  logic       capture_valid_next;
  logic [7:0] capture_row_next;

  assign capture_valid_next = probe_now | demote_taken;
  assign capture_row_next = probe_now ? probe_row_q : access_row;

  // control state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      count <= '0;
      store_ready <= 1'b0;
      move_ready <= 1'b0;
      merge_valid <= 1'b0;
      merge_modified <= 1'b0;
      access_write <= 1'b0;
      access_head <= 1'b0;
      access_demote <= 1'b0;
      access_needed <= 1'b0;
      rmw_data <= 1'b0;
      probe_claim_q <= 1'b0;
      capture_valid <= 1'b0;
      capture_demote <= 1'b0;
      read_probe <= 1'b0;
      read_demote <= 1'b0;
      wait_count <= '0;
      starved <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      head <= head_next;
      tail <= tail_next;
      count <= base + {1'b0, store_claim};

      // the store claim arrives late in the cycle, so it only selects
      if (store_claim) begin
        store_ready <= (base == 2'd0) & !unfilled_next;
        move_ready <= 1'b0;
      end else begin
        store_ready <= (base <= 2'd1) & !unfilled_next;
        move_ready <= (base == 2'd0);
      end

      merge_valid <= merge_valid_next;
      merge_modified <= merge_modified_next;
      access_write <= want_write;
      access_head <= want_head;
      access_demote <= want_demote;
      access_needed <= want_needed;
      rmw_data <= rmw_data_next;
      probe_claim_q <= probe_claim;
      capture_valid <= capture_valid_next;
      capture_demote <= demote_taken;
      read_probe <= capture_valid & !capture_demote;
      read_demote <= capture_demote;

      // background access held off by probes
      if (access_needed & !access_ok) begin
        wait_count <= wait_count + 2'd1;
      end else begin
        wait_count <= '0;
      end
      starved <= access_needed & !access_ok & (wait_count == 2'd3);
    end
  end

  // queue and access fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      entry_filled[e] <= entry_filled_next[e];
      entry_row[e] <= entry_row_next[e];
      entry_move[e] <= entry_move_next[e];
      entry_full[e] <= entry_full_next[e];
    end
    merge_row <= merge_row_next;
    access_row <= want_row;
    probe_row_q <= probe_row;
    capture_row <= capture_row_next;
    capture_merge <= merge_dirty & (merge_row == capture_row_next);
  end

  // queue data
  logic [1:0]   entry_clk;
  logic [511:0] entry_in_data;

  assign entry_in_data = fill_valid ? fill_data : store_data;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    wcb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_data_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [511:0] data_q;
    logic [63:0]  be_q;

    always_ff @(posedge entry_clk[e]) begin
      data_q <= entry_in_data;
      be_q <= store_be;
    end

    assign entry_data[e] = data_q;
    assign entry_be[e] = be_q;
  end

  // merge data
  logic merge_clk;

  wcb_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= merge_data_next;
  end

  // read register
  logic read_clk;

  wcb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= capture_merge ? merge_data : sram_rdata;
  end

  // queue and frame queries
  assign probe_pending = (entry_valid[0] & (entry_row[0] == probe_row))
                       | (entry_valid[1] & (entry_row[1] == probe_row));

  assign frame_busy = (entry_valid[0] & (entry_row[0][7:4] == release_frame))
                    | (entry_valid[1] & (entry_row[1][7:4] == release_frame))
                    | (merge_valid & (merge_row[7:4] == release_frame))
                    | capture_demote;

  // interface rules
  assert property (@(posedge clk) disable iff (core_rst) !(store_valid & move_claim));
  assert property (@(posedge clk) disable iff (core_rst) !(store_valid & fill_valid));
  assert property (@(posedge clk) disable iff (core_rst) !fill_valid | unfilled);
  assert property (@(posedge clk) disable iff (core_rst) !store_claim | store_ready);
  assert property (@(posedge clk) disable iff (core_rst) !move_claim | move_ready);

endmodule
