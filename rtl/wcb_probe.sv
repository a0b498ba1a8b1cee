module wcb_probe (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         rg_enable,

  // west port and its input register
  input  logic         pq_valid,
  output logic         pq_ready,
  input  logic         in_valid,
  input  logic [33:0]  in_addr,
  input  logic [7:0]   in_tag,
  input  logic [3:0]   in_seq,
  output logic         in_taken,

  // lookup at P1
  output logic         pb_valid,
  output logic [33:0]  pb_addr,
  output logic [3:0]   pb_seq,
  output logic         pb_queued,
  input  logic         sb_pb_hit,
  input  logic [5:0]   sb_pb_entry,
  input  logic         sb_pb_pending,
  input  logic         hp_pb_dirty,
  input  logic         hp_pb_pending,
  input  logic         pk_pb_hit,
  input  logic [7:0]   eg_line_count,

  // reads at P2
  output logic         pb_sb_read,
  output logic [5:0]   pb_sb_entry,
  output logic         pb_hp_read,
  output logic         pb_pk_read,

  // data at P4
  input  logic [511:0] sb_pb_data,
  input  logic [63:0]  sb_pb_mask,
  input  logic [511:0] hp_pb_data,
  input  logic [511:0] pk_pb_data,

  // background accesses held off by probes
  input  logic         sb_starved,
  input  logic         hp_starved,
  input  logic         pk_starved,

  // miss request at P5
  input  logic         eg_miss_ready,
  output logic         pb_eg_miss,
  output logic [33:0]  pb_eg_addr,
  output logic [7:0]   pb_eg_tag,
  output logic [7:0]   pb_eg_count,

  // return
  output logic         pr_valid,
  output logic         pr_hit,
  output logic [7:0]   pr_tag,
  output logic [63:0]  pr_mask,
  output logic [511:0] pr_data,

  output logic         ev_probe,
  output logic         ev_hit
);

  // skid slots
  logic        slot_head;
  logic        slot_tail;
  logic [1:0]  slot_count;
  logic [33:0] slot_addr [2];
  logic [7:0]  slot_tag [2];
  logic [3:0]  slot_seq [2];
  logic        head_from_input;
  logic        slot_load;
  logic        starved;
  logic        advance;
  logic [2:0]  waiting_base;
  logic [7:0]  head_tag;

  // stages
  logic        p2_valid;
  logic [33:0] p2_addr;
  logic [7:0]  p2_tag;
  logic [7:0]  p2_count;
  logic        p2_sb;
  logic        p2_hp;
  logic        p2_pk;
  logic [5:0]  p2_entry;
  logic        p3_valid;
  logic [33:0] p3_addr;
  logic [7:0]  p3_tag;
  logic [7:0]  p3_count;
  logic        p3_sb;
  logic        p3_hp;
  logic        p3_pk;
  logic [5:0]  p3_entry;
  logic        p4_valid;
  logic [33:0] p4_addr;
  logic [7:0]  p4_tag;
  logic [7:0]  p4_count;
  logic        p4_sb;
  logic        p4_hp;
  logic        p4_pk;
  logic [511:0] merged_data;
  logic [63:0]  merged_mask;
  logic         merged_hit;
  logic         merged_full;
  logic         p5_valid;
  logic         p5_hit;
  logic [7:0]   p5_tag;
  logic [63:0]  p5_mask;
  logic [511:0] p5_data;
  logic         p6_valid;
  logic         p6_hit;
  logic [7:0]   p6_tag;
  logic [63:0]  p6_mask;
  logic [511:0] p6_data;
  logic         p5_clock;
  logic         p6_clock;
  logic         p7_clock;

  // head of the probe queue, the input register when the skid is empty
  assign head_from_input = slot_count == 2'd0;
  assign pb_valid = !head_from_input | in_valid;
  assign pb_addr = head_from_input ? in_addr : slot_addr[slot_head];
  assign pb_seq = head_from_input ? in_seq : slot_seq[slot_head];
  assign head_tag = head_from_input ? in_tag : slot_tag[slot_head];
  assign pb_queued = (slot_count == 2'd2) | ((slot_count == 2'd1) & in_valid);

  // a starved background access gets one cycle without a new read
  assign starved = sb_starved | hp_starved | pk_starved;
  assign advance = pb_valid & !sb_pb_pending & !hp_pb_pending & !starved & eg_miss_ready;

  assign in_taken = in_valid & (slot_count != 2'd2);
  assign slot_load = in_taken & !(head_from_input & advance);

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [33:0] addr_q;
    logic [7:0]  tag_q;
    logic [3:0]  seq_q;

    always_ff @(posedge clk) begin
      if (slot_load & (slot_tail == 1'(k))) begin
        addr_q <= in_addr;
        tag_q <= in_tag;
        seq_q <= in_seq;
      end
    end

    assign slot_addr[k] = addr_q;
    assign slot_tag[k] = tag_q;
    assign slot_seq[k] = seq_q;
  end

  // pq_ready for the next cycle
  always_comb begin
    logic input_next;
    input_next = (pq_valid & pq_ready) | (in_valid & !in_taken);
    waiting_base = 3'(slot_count) + 3'(slot_load) + 3'(input_next) - 3'(advance & !head_from_input);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pq_ready <= 1'b0;
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
      slot_count <= '0;
      ev_probe <= 1'b0;
    end else begin
      pq_ready <= rg_enable & !starved & eg_miss_ready & (waiting_base <= 3'd2);
      slot_head <= slot_head ^ (advance & !head_from_input);
      slot_tail <= slot_tail ^ slot_load;
      slot_count <= slot_count + 2'(slot_load) - 2'(advance & !head_from_input);
      ev_probe <= pq_valid & pq_ready;
    end
  end

  // P2: reads
  always_ff @(posedge clk) begin
    if (core_rst) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      pr_valid <= 1'b0;
      p5_hit <= 1'b0;
      p6_hit <= 1'b0;
      pr_hit <= 1'b0;
      pb_eg_miss <= 1'b0;
      ev_hit <= 1'b0;
    end else begin
      p2_valid <= advance;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
      pr_valid <= p6_valid;
      p5_hit <= p4_valid & merged_hit;
      p6_hit <= p5_hit;
      pr_hit <= p6_hit;
      pb_eg_miss <= p4_valid & !merged_full;
      ev_hit <= p6_valid & p6_hit;
    end
  end

  // the hot-page line is the only copy when it hits, so it wins over the others
  always_ff @(posedge clk) begin
    if (advance) begin
      p2_addr <= pb_addr;
      p2_tag <= head_tag;
      p2_count <= eg_line_count;
      p2_hp <= hp_pb_dirty;
      p2_sb <= sb_pb_hit & !hp_pb_dirty;
      p2_pk <= pk_pb_hit & !hp_pb_dirty;
      p2_entry <= sb_pb_entry;
    end

    if (p2_valid) begin
      p3_addr <= p2_addr;
      p3_tag <= p2_tag;
      p3_count <= p2_count;
      p3_sb <= p2_sb;
      p3_hp <= p2_hp;
      p3_pk <= p2_pk;
      p3_entry <= p2_entry;
    end

    if (p3_valid) begin
      p4_addr <= p3_addr;
      p4_tag <= p3_tag;
      p4_count <= p3_count;
      p4_sb <= p3_sb;
      p4_hp <= p3_hp;
      p4_pk <= p3_pk;
    end

    if (p4_valid) begin
      pb_eg_addr <= p4_addr;
      pb_eg_tag <= p4_tag;
      pb_eg_count <= p4_count;
    end
  end

  // the store buffer reads a cycle later than the other holders, so that its
  // regfile output can stand in for a read data register at P4
  assign pb_sb_read = p3_valid & p3_sb;
  assign pb_sb_entry = p3_entry;
  assign pb_hp_read = p2_valid & p2_hp;
  assign pb_pk_read = p2_valid & p2_pk;

  // P4: merge at the end of the flight, store-buffer bytes over packed bytes
  always_comb begin
    logic [511:0] store_bits;
    for (int i = 0; i < 64; i++) begin
      store_bits[8*i +: 8] = {8{p4_sb & sb_pb_mask[i]}};
    end
    merged_data = (sb_pb_data & {512{p4_sb}}) | (pk_pb_data & {512{p4_pk}} & ~store_bits) | (hp_pb_data & {512{p4_hp}});
    merged_mask = (sb_pb_mask & {64{p4_sb}}) | {64{p4_pk | p4_hp}};
    merged_hit = p4_sb | p4_pk | p4_hp;
    merged_full = p4_pk | p4_hp | (p4_sb & (&sb_pb_mask));
  end

  // P5 to P7: return registers
  wcb_clock_gate u_p5_gate (
    .clk         (clk),
    .enable      (p4_valid),
    .test_enable (scan_en),
    .gated_clk   (p5_clock)
  );

  wcb_clock_gate u_p6_gate (
    .clk         (clk),
    .enable      (p5_valid),
    .test_enable (scan_en),
    .gated_clk   (p6_clock)
  );

  wcb_clock_gate u_p7_gate (
    .clk         (clk),
    .enable      (p6_valid),
    .test_enable (scan_en),
    .gated_clk   (p7_clock)
  );

  always_ff @(posedge p5_clock) begin
    p5_tag <= p4_tag;
    p5_mask <= merged_mask;
    p5_data <= merged_data;
  end

  always_ff @(posedge p6_clock) begin
    p6_tag <= p5_tag;
    p6_mask <= p5_mask;
    p6_data <= p5_data;
  end

  always_ff @(posedge p7_clock) begin
    pr_tag <= p6_tag;
    pr_mask <= p6_mask;
    pr_data <= p6_data;
  end

  // interface rules
  miss_mask_empty: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (pr_valid & !pr_hit) |-> (pr_mask == '0));

  read_once: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !(pb_hp_read & pb_pk_read));

endmodule
