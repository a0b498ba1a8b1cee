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

  // requests
  input  logic         store_valid,
  input  logic [7:0]   store_row,
  input  logic [63:0]  store_be,
  input  logic [511:0] store_data,
  input  logic         fill_valid,
  input  logic [511:0] fill_data,

  // demotion read
  input  logic         demote_valid,
  input  logic         demote_soon,
  input  logic [7:0]   demote_row,
  output logic         demote_taken,

  // probe
  input  logic         probe_claim,
  input  logic [7:0]   probe_row,
  input  logic         probe_read,
  input  logic         probe_bus,
  output logic         probe_pending,

  // frame release
  input  logic [3:0]   release_frame,
  output logic         frame_busy,

  // return bus
  output logic         read_valid,
  output logic         read_demote,
  output logic [511:0] read_data,
  output logic         starved
);

  // store queue, one entry
  logic         entry_valid;
  logic [7:0]   entry_row;
  logic [63:0]  entry_be;
  logic [511:0] entry_data;

  // move waiting for its fill, always older than the queued stores
  logic         move_pending;
  logic [7:0]   move_pending_row;

  // merge register with its byte mask
  logic         line_valid;
  logic         line_complete;
  logic         line_modified;
  logic         line_fill;
  logic [7:0]   line_row;
  logic [63:0]  line_mask;
  logic [511:0] line_data;

  // probe stages at the bank
  logic         probe_p2;
  logic [7:0]   probe_p2_row;
  logic         probe_p3;
  logic [7:0]   probe_p3_row;

  // return bus selects
  logic         out_line;
  logic         out_macro;

  // macro pins
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [511:0] sram_wdata;
  logic [511:0] sram_rdata;

  wcb_sram_256x256 u_sram_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[255:0]),
    .rdata (sram_rdata[255:0])
  );

  wcb_sram_256x256 u_sram_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[511:256]),
    .rdata (sram_rdata[511:256])
  );

  // probe read at P3, from the register when it holds the whole line
  logic probe_line;
  logic probe_macro;

  assign probe_line = probe_p3 & line_valid & line_complete & !move_pending & (line_row == probe_p3_row);
  assign probe_macro = probe_p3 & !probe_line;

  // demotion read, behind every request for its line and every probe of it.
  // Probes at P1 need no check, because the booking of the read has already
  // cleared the dirty bit that a probe claims on.
  logic demote_queued;
  logic demote_line;
  logic demote_held;
  logic demote_ready;
  logic demote_go;
  logic demote_take;
  logic demote_macro;

  assign demote_queued = (entry_valid & (entry_row == demote_row))
                       | (move_pending & (move_pending_row == demote_row))
                       | (store_valid & (store_row == demote_row));
  assign demote_line = line_valid & (line_row == demote_row);
  assign demote_held = (probe_p2 & (probe_p2_row == demote_row))
                     | (probe_p3 & (probe_p3_row == demote_row))
                     | probe_bus;
  assign demote_ready = demote_valid & !demote_queued & !(demote_line & !line_complete);
  assign demote_go = demote_ready & !demote_held & !probe_macro & !line_fill;
  assign demote_take = demote_go & demote_line & line_modified;
  assign demote_macro = demote_go & !demote_take;
  assign demote_taken = demote_go;

  // own macro accesses. A store that arrives at a free register and an idle
  // macro has its line read at once, which a queue of one entry relies on.
  logic write_fill;
  logic write_back;
  logic line_written;
  logic line_read;
  logic arrival_read;
  logic read_any;

  assign write_fill = line_fill & !probe_macro;
  assign write_back = line_valid & line_complete & line_modified & !probe_macro & !demote_go;
  assign line_written = write_fill | write_back;
  assign line_read = line_valid & !line_complete & !line_fill & !probe_macro & !demote_go;
  assign arrival_read = store_valid & !entry_valid & !move_pending & !probe_p3 & !demote_go
                      & !(line_valid & (line_row == store_row))
                      & (!line_valid | (line_complete & !line_modified));
  assign read_any = line_read | arrival_read;

  assign sram_ce = probe_macro | demote_macro | read_any | line_written;
  assign sram_we = line_written;

  always_comb begin
    if (probe_macro) begin
      sram_addr = probe_p3_row;
    end else if (demote_macro) begin
      sram_addr = demote_row;
    end else if (arrival_read) begin
      sram_addr = store_row;
    end else begin
      sram_addr = line_row;
    end
  end

  // the macro output still holds the line read in the previous cycle
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      sram_wdata[8*i +: 8] = line_mask[i] ? line_data[8*i +: 8] : sram_rdata[8*i +: 8];
    end
  end

  // head of the queue, or the arriving store while the queue is empty
  logic         queue_empty;
  logic         head_store;
  logic [7:0]   head_row;
  logic [63:0]  head_be;
  logic [511:0] head_data;
  logic         line_free;
  logic         head_match;
  logic         head_merge;
  logic         head_load;
  logic         head_done;
  logic         move_load;

  assign queue_empty = !entry_valid;
  assign head_store = !move_pending & (entry_valid | store_valid);
  assign head_row = entry_valid ? entry_row : store_row;
  assign head_be = entry_valid ? entry_be : store_be;
  assign head_data = entry_valid ? entry_data : store_data;

  // a register under a probe read keeps its line until the next cycle
  assign line_free = !line_valid | (line_complete & !line_modified) | line_written;
  assign head_match = line_valid & (line_row == head_row);
  assign head_merge = head_store & head_match;
  assign head_load = head_store & !head_match & line_free & !probe_line;
  assign head_done = head_merge | head_load;
  assign move_load = move_pending & fill_valid;

  // queue update
  logic dequeue;
  logic enqueue;

  assign dequeue = head_done & !queue_empty;
  assign enqueue = store_valid & !(queue_empty & !move_pending & head_done);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= 1'b0;
      move_pending <= 1'b0;
    end else begin
      entry_valid <= enqueue | (entry_valid & !dequeue);
      move_pending <= move_claim | (move_pending & !fill_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      entry_row <= store_row;
    end
    if (move_claim) begin
      move_pending_row <= move_row;
    end
  end

  logic entry_clk;

  wcb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (enqueue),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= store_data;
    entry_be <= store_be;
  end

  // merge register update
  logic         line_load;
  logic         line_take;
  logic [63:0]  new_be;
  logic [511:0] new_data;
  logic [63:0]  byte_new;
  logic [63:0]  byte_read;
  logic         line_enable;

  assign line_load = head_load | move_load;
  assign line_take = demote_go & demote_line;
  assign new_be = move_load ? '1 : head_be;
  assign new_data = move_load ? fill_data : head_data;
  assign byte_new = {64{line_load | head_merge}} & new_be;
  assign byte_read = {64{line_fill & !line_load}} & ~line_mask & ~byte_new;
  assign line_enable = line_load | head_merge | line_fill;

  logic         line_clk;
  logic [511:0] line_data_next;

  wcb_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (byte_new[i]) begin
        line_data_next[8*i +: 8] = new_data[8*i +: 8];
      end else if (byte_read[i]) begin
        line_data_next[8*i +: 8] = sram_rdata[8*i +: 8];
      end else begin
        line_data_next[8*i +: 8] = line_data[8*i +: 8];
      end
    end
  end

  always_ff @(posedge line_clk) begin
    line_data <= line_data_next;
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_row <= move_load ? move_pending_row : head_row;
      line_mask <= new_be;
    end else if (line_fill) begin
      line_mask <= '1;
    end else if (head_merge) begin
      line_mask <= line_mask | head_be;
    end
  end

  // the register state after this cycle, also used for the readies
  logic line_valid_next;
  logic line_complete_next;
  logic line_modified_next;

  assign line_valid_next = line_load | (line_valid & !line_take);
  assign line_complete_next = line_load ? (&new_be) : (line_complete | line_fill);
  assign line_modified_next = line_load | head_merge | (line_modified & !line_written);

  // readies for the next cycle. A place is promised only when the store
  // that holds it is sure to leave within two cycles, whatever probes and
  // demotion reads do meanwhile.
  logic count_next;
  logic move_pending_next;
  logic line_free_next;
  logic probe_next;
  logic leave_free;
  logic leave_fill;
  logic leave_write;
  logic leave_read;
  logic leave_sure;

  assign count_next = enqueue | (entry_valid & !dequeue);
  assign move_pending_next = move_claim | (move_pending & !fill_valid);
  assign line_free_next = !line_valid_next | (line_complete_next & !line_modified_next);
  assign probe_next = probe_p2 & probe_read;
  assign leave_free = line_free_next;
  assign leave_fill = read_any;
  assign leave_write = line_complete_next & line_modified_next & !demote_soon;
  assign leave_read = line_valid_next & !line_complete_next & !read_any & !demote_soon & !probe_claim;
  assign leave_sure = !move_pending_next & !probe_next & (leave_free | leave_fill | leave_write | leave_read);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      store_ready <= 1'b0;
      move_ready <= 1'b0;
    end else begin
      // the claim arrives late in the cycle, so it only selects
      if (store_claim) begin
        store_ready <= !count_next & leave_sure;
        move_ready <= 1'b0;
      end else begin
        store_ready <= !count_next | leave_sure;
        move_ready <= !count_next & !move_claim & !move_pending_next & line_free_next;
      end
    end
  end

  // register control, probe stages and bus selects
  logic       want_access;
  logic       probe_held;
  logic [1:0] wait_count;

  assign want_access = line_fill
                     | (line_valid & !line_complete)
                     | demote_ready
                     | (line_valid & line_complete & line_modified & (entry_valid | move_pending));
  assign probe_held = want_access & !(line_written | read_any | demote_go)
                    & (probe_macro | (demote_ready & demote_held));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      line_valid <= 1'b0;
      line_complete <= 1'b0;
      line_modified <= 1'b0;
      line_fill <= 1'b0;
      probe_p2 <= 1'b0;
      probe_p3 <= 1'b0;
      out_line <= 1'b0;
      out_macro <= 1'b0;
      read_demote <= 1'b0;
      wait_count <= '0;
      starved <= 1'b0;
    end else begin
      line_valid <= line_valid_next;
      line_complete <= line_complete_next;
      line_modified <= line_modified_next;
      line_fill <= read_any;
      probe_p2 <= probe_claim;
      probe_p3 <= probe_next;
      out_line <= probe_line | demote_take;
      out_macro <= probe_macro | demote_macro;
      read_demote <= demote_go;
      if (probe_held) begin
        wait_count <= wait_count + 2'd1;
      end else begin
        wait_count <= '0;
      end
      starved <= probe_held & (wait_count == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    probe_p2_row <= probe_row;
    probe_p3_row <= probe_p2_row;
  end

  assign read_valid = out_line | out_macro;
  assign read_data = ({512{out_line}} & line_data) | ({512{out_macro}} & sram_rdata);

  // queue and frame queries
  assign probe_pending = (entry_valid & (entry_row == probe_row))
                       | (move_pending & (move_pending_row == probe_row))
                       | (line_valid & !line_complete & (line_row == probe_row));

  assign frame_busy = (entry_valid & (entry_row[7:4] == release_frame))
                    | (move_pending & (move_pending_row[7:4] == release_frame))
                    | (line_valid & (line_row[7:4] == release_frame))
                    | (store_valid & (store_row[7:4] == release_frame))
                    | read_demote;

  // interface rules, quiet until the core reset is known
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !store_claim | store_ready);
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !move_claim | move_ready);
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !fill_valid | move_pending);
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !move_load | line_free);
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(enqueue & entry_valid & !dequeue));
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(demote_take & head_merge));

endmodule
