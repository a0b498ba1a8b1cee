module wcb_egress
  import wcb_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  output logic         eg_line_ready,
  output logic         eg_demote_ready,
  output logic [7:0]   eg_line_count,
  input  logic         sb_eg_reserve,
  input  logic [33:0]  sb_eg_addr,
  input  logic         sb_eg_fill,
  input  logic [511:0] sb_eg_fill_data,
  input  logic [63:0]  sb_eg_fill_mask,
  input  logic         pm_eg_reserve,
  input  logic [33:0]  pm_eg_addr,
  input  logic         hp_eg_fill,
  input  logic [511:0] hp_eg_fill_data,

  input  logic         pk_eg_valid,
  output logic         eg_pk_ready,
  input  logic [1:0]   pk_eg_kind,
  input  logic [33:0]  pk_eg_addr,
  input  logic [511:0] pk_eg_data,
  input  logic         pk_eg_close,
  input  logic         pk_eg_urgent,
  output logic         eg_pk_left,
  output logic         eg_line_slack,

  input  logic         pb_eg_miss,
  input  logic [33:0]  pb_eg_addr,
  input  logic [7:0]   pb_eg_tag,
  input  logic [7:0]   pb_eg_count,
  output logic         eg_miss_ready,

  output logic         ln_valid,
  input  logic         ln_ready,
  output logic [1:0]   ln_kind,
  output logic [33:0]  ln_addr,
  output logic [63:0]  ln_mask,
  output logic [511:0] ln_data,

  output logic         mq_valid,
  input  logic         mq_ready,
  output logic [33:0]  mq_addr,
  output logic [7:0]   mq_tag,

  output logic [7:0]   eg_left_count
);

  localparam int LINE_DEPTH = 6;
  localparam int MISS_DEPTH = 16;
  localparam int MISS_ROOM = 8;
  localparam int SLACK_RUN = 8;

  function automatic logic [2:0] line_next(input logic [2:0] index);
    return index == 3'(LINE_DEPTH - 1) ? 3'd0 : index + 3'd1;
  endfunction

  // Flags are read through a one-hot mask, so that an index past the last
  // entry reads as 0 rather than as an unknown value.
  function automatic logic line_flag(input logic [LINE_DEPTH-1:0] flags, input logic [2:0] index);
    return |(flags & (LINE_DEPTH'(1) << index));
  endfunction

  // line queue entries
  logic [LINE_DEPTH-1:0] entry_valid;
  logic [LINE_DEPTH-1:0] entry_filled;
  logic [LINE_DEPTH-1:0] entry_demote;
  logic [33:0]           entry_addr [LINE_DEPTH];
  logic [63:0]           entry_mask [LINE_DEPTH];
  logic [511:0]          entry_data [LINE_DEPTH];
  logic [2:0]            line_head;
  logic [2:0]            line_tail;
  logic [2:0]            line_used;
  logic [2:0]            sb_fill_index;
  logic [2:0]            hp_fill_index;
  logic [2:0]            sb_reserve_index;
  logic [2:0]            pm_reserve_index;

  // output register and ordering state
  logic                  out_from_queue;
  logic                  out_from_sector;
  logic                  last_was_sector;
  logic [2:0]            sector_wait;
  logic                  queue_taken;
  logic                  queue_left;
  logic                  line_valid_last;
  logic [3:0]            queue_idle;
  logic [7:0]            line_left_count;
  logic                  load;
  logic                  queue_offer;
  logic                  sector_offer;
  logic                  choose_sector;
  logic                  take_sector;
  logic                  take_queue;

  assign sb_reserve_index = line_tail;
  assign pm_reserve_index = sb_eg_reserve ? line_next(line_tail) : line_tail;

  // oldest unfilled entry of each source
  always_comb begin
    logic [2:0] index;
    logic       sb_found;
    logic       hp_found;
    sb_fill_index = line_head;
    hp_fill_index = line_head;
    sb_found = 1'b0;
    hp_found = 1'b0;
    index = line_head;
    for (int offset = 0; offset < LINE_DEPTH; offset++) begin
      if (line_flag(entry_valid, index) && !line_flag(entry_filled, index)) begin
        if (!line_flag(entry_demote, index) && !sb_found) begin
          sb_fill_index = index;
          sb_found = 1'b1;
        end
        if (line_flag(entry_demote, index) && !hp_found) begin
          hp_fill_index = index;
          hp_found = 1'b1;
        end
      end
      index = line_next(index);
    end
  end

  // entry data, written by either fill source
  for (genvar entry = 0; entry < LINE_DEPTH; entry++) begin : gen_entry
    logic         entry_clk;
    logic         sb_fill_here;
    logic         hp_fill_here;
    logic [63:0]  line_mask;
    logic [511:0] line_data;

    assign sb_fill_here = sb_eg_fill && sb_fill_index == 3'(entry);
    assign hp_fill_here = hp_eg_fill && hp_fill_index == 3'(entry);

    wcb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (sb_fill_here || hp_fill_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (sb_fill_here) begin
        line_data <= sb_eg_fill_data;
        line_mask <= sb_eg_fill_mask;
      end else begin
        line_data <= hp_eg_fill_data;
        line_mask <= '1;
      end
    end

    assign entry_data[entry] = line_data;
    assign entry_mask[entry] = line_mask;
  end

  always_ff @(posedge clk) begin
    if (sb_eg_reserve) begin
      entry_addr[sb_reserve_index] <= sb_eg_addr;
      entry_demote[sb_reserve_index] <= 1'b0;
    end
    if (pm_eg_reserve) begin
      entry_addr[pm_reserve_index] <= pm_eg_addr;
      entry_demote[pm_reserve_index] <= 1'b1;
    end
  end

  // The source of the next beat is chosen from flops alone, so that ln_ready
  // only gates the load and the few pointers behind it. A sector gives way to
  // queued lines unless something waits for it, so that a stream of single
  // lines keeps the port to itself.
  assign load = ~ln_valid | ln_ready;
  assign queue_offer = line_flag(entry_valid, line_head) & line_flag(entry_filled, line_head);
  assign sector_offer = pk_eg_valid & ~eg_pk_ready & sector_wait == 3'd0;
  assign choose_sector = sector_offer & (~queue_offer | (pk_eg_urgent & ~last_was_sector));
  assign take_sector = load & choose_sector;
  assign take_queue = load & queue_offer & ~choose_sector;

  // line queue control
  logic [2:0] line_used_next;

  assign line_used_next = line_used + 3'(sb_eg_reserve) + 3'(pm_eg_reserve) - 3'(take_queue);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
      entry_filled <= '0;
      line_head <= '0;
      line_tail <= '0;
      line_used <= '0;
      eg_line_ready <= 1'b0;
      eg_demote_ready <= 1'b0;
      eg_line_slack <= 1'b1;
      line_valid_last <= 1'b0;
      queue_idle <= '0;
      eg_line_count <= '0;
      line_left_count <= '0;
      sector_wait <= '0;
      queue_taken <= 1'b0;
      queue_left <= 1'b0;
      last_was_sector <= 1'b0;
      ln_valid <= 1'b0;
      out_from_queue <= 1'b0;
      out_from_sector <= 1'b0;
      eg_pk_ready <= 1'b0;
      eg_pk_left <= 1'b0;
    end else begin

      // reservations, the store buffer first
      if (sb_eg_reserve) begin
        entry_valid[sb_reserve_index] <= 1'b1;
        entry_filled[sb_reserve_index] <= 1'b0;
      end
      if (pm_eg_reserve) begin
        entry_valid[pm_reserve_index] <= 1'b1;
        entry_filled[pm_reserve_index] <= 1'b0;
      end
      if (sb_eg_reserve && pm_eg_reserve) begin
        line_tail <= line_next(line_next(line_tail));
      end else if (sb_eg_reserve || pm_eg_reserve) begin
        line_tail <= line_next(line_tail);
      end
      eg_line_count <= eg_line_count + 8'(sb_eg_reserve) + 8'(pm_eg_reserve);

      // fills
      if (sb_eg_fill) begin
        entry_filled[sb_fill_index] <= 1'b1;
      end
      if (hp_eg_fill) begin
        entry_filled[hp_fill_index] <= 1'b1;
      end

      // head leaves for the ln_ register
      if (take_queue) begin
        entry_valid[line_head] <= 1'b0;
        line_head <= line_next(line_head);
      end
      line_used <= line_used_next;
      eg_line_ready <= line_used_next <= 3'(LINE_DEPTH - 2);

      // A demotion read takes a place only after a cycle in which the store
      // buffer took none, so that demoted lines use the port's spare cycles.
      eg_demote_ready <= (line_used_next <= 3'(LINE_DEPTH - 2)) & ~sb_eg_reserve;

      // A sector waits for the lines queued before it closed. They are counted
      // down a cycle after they enter the ln_ register, which keeps ln_ready
      // off this counter.
      queue_taken <= take_queue;
      if (pk_eg_close) begin
        sector_wait <= line_used + 3'(sb_eg_reserve) + 3'(pm_eg_reserve);
      end else if (queue_taken && sector_wait != 3'd0) begin
        sector_wait <= sector_wait - 3'd1;
      end

      if (load) begin
        ln_valid <= take_sector | take_queue;
        out_from_queue <= take_queue;
        out_from_sector <= take_sector;
      end
      if (take_sector) begin
        last_was_sector <= 1'b1;
      end else if (take_queue) begin
        last_was_sector <= 1'b0;
      end
      eg_pk_ready <= take_sector;

      // queue lines that have left, counted a cycle late for the miss requests
      queue_left <= ln_valid & ln_ready & out_from_queue;
      if (queue_left) begin
        line_left_count <= line_left_count + 8'd1;
      end
      eg_pk_left <= ln_valid & ln_ready & out_from_sector;

      // Slack for the packer: no queued line for as many cycles as a sector's
      // header takes, or a beat held in the last cycle, which is read from the
      // flops above to keep ln_ready off this path. A queue that empties for a
      // cycle now and then, or is full while ln_ready takes a beat each cycle,
      // has no room for the header of the sector that a line would open.
      line_valid_last <= ln_valid;
      if (line_used_next != 3'd0) begin
        queue_idle <= '0;
      end else if (queue_idle != 4'(SLACK_RUN)) begin
        queue_idle <= queue_idle + 4'd1;
      end
      eg_line_slack <= (line_used_next == 3'd0 & queue_idle >= 4'(SLACK_RUN - 1))
                     | (line_valid_last & ~queue_left & ~eg_pk_left);
    end
  end

  // head entry, and-or selected as the flags are
  logic [33:0]  head_addr;
  logic [63:0]  head_mask;
  logic [511:0] head_data;

  always_comb begin
    head_addr = '0;
    head_mask = '0;
    head_data = '0;
    for (int entry = 0; entry < LINE_DEPTH; entry++) begin
      head_addr = head_addr | (entry_addr[entry] & {34{line_head == 3'(entry)}});
      head_mask = head_mask | (entry_mask[entry] & {64{line_head == 3'(entry)}});
      head_data = head_data | (entry_data[entry] & {512{line_head == 3'(entry)}});
    end
  end

  // ln_ register next to the east edge
  // The gate opens on an offer alone and ln_ready selects the load at the register, because the gate is
  // clocked early in the tree and a port input cannot reach its enable in time.
  logic line_out_clk;

  wcb_clock_gate u_line_out_gate (
    .clk         (clk),
    .enable      (sector_offer || queue_offer),
    .test_enable (scan_en),
    .gated_clk   (line_out_clk)
  );

  always_ff @(posedge line_out_clk) begin
    if (load) begin
      if (choose_sector) begin
        ln_kind <= pk_eg_kind;
        ln_addr <= pk_eg_addr;
        ln_mask <= '1;
        ln_data <= pk_eg_data;
      end else begin
        ln_kind <= line_flag(entry_demote, line_head) ? KIND_DEMOTE : KIND_SINGLE;
        ln_addr <= head_addr;
        ln_mask <= head_mask;
        ln_data <= head_data;
      end
    end
  end

  // miss requests, released in order once the lines before them have left
  logic [3:0]            miss_wait [MISS_DEPTH];
  logic [33:0]           miss_addr [MISS_DEPTH];
  logic [7:0]            miss_tag [MISS_DEPTH];
  logic [3:0]            miss_head;
  logic [3:0]            miss_tail;
  logic [4:0]            miss_used;
  logic [7:0]            miss_distance;
  logic [3:0]            miss_wait_new;
  logic                  miss_load;
  logic                  head_offer;
  logic                  direct_offer;
  logic                  miss_direct;
  logic                  miss_release;
  logic                  miss_push;
  logic [4:0]            miss_used_next;

  // the snapshot is at most a few lines ahead of or behind the lines left
  assign miss_distance = pb_eg_count - line_left_count - 8'(queue_left);
  assign eg_left_count = line_left_count;
  assign miss_wait_new = miss_distance[7] ? 4'd0 : (|miss_distance[6:4] ? 4'd15 : miss_distance[3:0]);

  // as for ln_, the choice comes from flops and mq_ready only gates the load
  assign miss_load = ~mq_valid | mq_ready;
  assign head_offer = miss_used != 5'd0 & miss_wait[miss_head] == 4'd0;
  assign direct_offer = pb_eg_miss & miss_used == 5'd0 & miss_wait_new == 4'd0;
  assign miss_release = miss_load & head_offer;
  assign miss_direct = miss_load & direct_offer;
  assign miss_push = pb_eg_miss & ~miss_direct;
  assign miss_used_next = miss_used + 5'(miss_push) - 5'(miss_release);

  // every request is written at the tail, and the tail moves on only when it stays
  for (genvar entry = 0; entry < MISS_DEPTH; entry++) begin : gen_miss
    logic        miss_clk;
    logic        write_here;
    logic [33:0] request_addr;
    logic [7:0]  request_tag;

    assign write_here = pb_eg_miss && miss_tail == 4'(entry);

    wcb_clock_gate u_miss_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (miss_clk)
    );

    always_ff @(posedge miss_clk) begin
      request_addr <= pb_eg_addr;
      request_tag <= pb_eg_tag;
    end

    assign miss_addr[entry] = request_addr;
    assign miss_tag[entry] = request_tag;

    always_ff @(posedge clk) begin
      if (write_here) begin
        miss_wait[entry] <= miss_wait_new;
      end else if (queue_left && miss_wait[entry] != 4'd0) begin
        miss_wait[entry] <= miss_wait[entry] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      miss_head <= '0;
      miss_tail <= '0;
      miss_used <= '0;
      mq_valid <= 1'b0;
      eg_miss_ready <= 1'b0;
    end else begin
      if (miss_push) begin
        miss_tail <= miss_tail + 4'd1;
      end
      if (miss_release) begin
        miss_head <= miss_head + 4'd1;
      end
      miss_used <= miss_used_next;
      eg_miss_ready <= miss_used_next <= 5'(MISS_DEPTH - MISS_ROOM);
      if (miss_load) begin
        mq_valid <= head_offer | direct_offer;
      end
    end
  end

  // mq_ register next to the east edge
  logic miss_out_clk;

  wcb_clock_gate u_miss_out_gate (
    .clk         (clk),
    .enable      (miss_load && (head_offer || direct_offer)),
    .test_enable (scan_en),
    .gated_clk   (miss_out_clk)
  );

  always_ff @(posedge miss_out_clk) begin
    if (head_offer) begin
      mq_addr <= miss_addr[miss_head];
      mq_tag <= miss_tag[miss_head];
    end else begin
      mq_addr <= pb_eg_addr;
      mq_tag <= pb_eg_tag;
    end
  end

  // interface rules
  property line_reserve_with_room;
    @(posedge clk) disable iff (core_rst !== 1'b0) (sb_eg_reserve || pm_eg_reserve) |-> eg_line_ready;
  endproperty
  assert property (line_reserve_with_room);

  property miss_with_room;
    @(posedge clk) disable iff (core_rst !== 1'b0) pb_eg_miss |-> miss_used != 5'(MISS_DEPTH);
  endproperty
  assert property (miss_with_room);

  property miss_wait_in_range;
    @(posedge clk) disable iff (core_rst !== 1'b0) pb_eg_miss |-> miss_distance[7] || miss_distance <= 8'(LINE_DEPTH + 1);
  endproperty
  assert property (miss_wait_in_range);

  property line_held;
    @(posedge clk) disable iff (core_rst !== 1'b0) ln_valid && !ln_ready |=> ln_valid && $stable(ln_addr) && $stable(ln_data);
  endproperty
  assert property (line_held);

  property miss_held;
    @(posedge clk) disable iff (core_rst !== 1'b0) mq_valid && !mq_ready |=> mq_valid && $stable(mq_addr) && $stable(mq_tag);
  endproperty
  assert property (miss_held);

endmodule
