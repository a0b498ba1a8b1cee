`timescale 1ns/1ps

module reset_x_tb;

  localparam int IDLE_CYCLES = 200;
  localparam int WAIT_LIMIT = 2000;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         st_valid = 1'b0;
  logic [33:0]  st_addr = '0;
  logic [63:0]  st_be = '0;
  logic [511:0] st_data = '0;
  logic         pq_valid = 1'b0;
  logic [33:0]  pq_addr = '0;
  logic [7:0]   pq_tag = '0;
  logic         ln_ready = 1'b1;
  logic         mq_ready = 1'b1;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = '0;
  logic [31:0]  ahb_wdata = '0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic         data_phase = 1'b0;

  wire          ahb_ready;
  wire          st_ready;
  wire          pq_ready;
  wire          pr_valid;
  wire          pr_hit;
  wire  [7:0]   pr_tag;
  wire  [63:0]  pr_mask;
  wire  [511:0] pr_data;
  wire          ln_valid;
  wire  [1:0]   ln_kind;
  wire  [33:0]  ln_addr;
  wire  [63:0]  ln_mask;
  wire  [511:0] ln_data;
  wire          mq_valid;
  wire  [33:0]  mq_addr;
  wire  [7:0]   mq_tag;
  wire          ahb_readyout;
  wire          ahb_resp;
  wire  [31:0]  ahb_rdata;
  wire  [16:0]  scan_out;

  wcb dut (.*);

  // the interconnect returns HREADYOUT as HREADY in a data phase
  assign ahb_ready = data_phase ? ahb_readyout : 1'b1;

  // clocks as the testbench runs them
  always #0.5555 clk = ~clk;
  initial begin
    #0.37;
    forever #2.0 hclk = ~hclk;
  end

  bit checking = 1'b0;
  int unknown_samples [string];
  realtime first_unknown [string];
  int unknown_control = 0;
  int unknown_payload = 0;

  function automatic void unknown(string signal, string kind);
    string name = {kind, " output ", signal};
    if (kind == "control") begin
      unknown_control++;
    end else begin
      unknown_payload++;
    end
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_samples[name]++;
  endfunction

  // core outputs, half a cycle after each edge
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(st_ready)) unknown("st_ready", "control");
      if ($isunknown(pq_ready)) unknown("pq_ready", "control");
      if ($isunknown(pr_valid)) unknown("pr_valid", "control");
      if ($isunknown(pr_hit)) unknown("pr_hit", "control");
      if ($isunknown(ln_valid)) unknown("ln_valid", "control");
      if ($isunknown(mq_valid)) unknown("mq_valid", "control");
      if (pr_valid === 1'b1 && $isunknown({pr_tag, pr_mask, pr_data})) unknown("pr_tag, pr_mask or pr_data", "payload");
      if (ln_valid === 1'b1 && $isunknown({ln_kind, ln_addr, ln_mask, ln_data})) unknown("ln_kind, ln_addr, ln_mask or ln_data", "payload");
      if (mq_valid === 1'b1 && $isunknown({mq_addr, mq_tag})) unknown("mq_addr or mq_tag", "payload");
    end
  end

  // fabric outputs
  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown(ahb_readyout)) unknown("ahb_readyout", "control");
      if ($isunknown(ahb_resp)) unknown("ahb_resp", "control");
      if (data_phase && ahb_readyout === 1'b1 && !ahb_write && $isunknown(ahb_rdata)) unknown("ahb_rdata", "payload");
    end
  end

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic void report_unknown();
    foreach (unknown_samples[name]) begin
      $display("%s is unknown in %0d samples, first at %0.1f ns", name, unknown_samples[name], first_unknown[name]);
    end
  endfunction

  task automatic give_up(string what);
    report_unknown();
    $display("XCHECK FAIL: %s", what);
    $error("four-state reset check failed");
    $finish;
  endtask

  task automatic ahb_read(logic [11:0] address);
    int waited = 0;
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    @(posedge hclk);
    data_phase = 1'b1;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    while (ahb_readyout !== 1'b1) begin
      if (++waited > WAIT_LIMIT) give_up("AHB read not completed");
      @(negedge hclk);
    end
    $display("%0.1f ns: read 0x%03x = 0x%08x, response %b", $realtime, address, ahb_rdata, ahb_resp);
    @(posedge hclk);
    data_phase = 1'b0;
  endtask

  task automatic store(logic [33:0] address, logic [63:0] enables);
    int waited = 0;
    @(negedge clk);
    st_valid = 1'b1;
    st_addr = address;
    st_be = enables;
    st_data = {16{address[31:0]}};
    while (st_ready !== 1'b1) begin
      if (++waited > WAIT_LIMIT) give_up("store not accepted");
      @(negedge clk);
    end
    @(negedge clk);
    st_valid = 1'b0;
  endtask

  task automatic probe(logic [33:0] address, logic [7:0] tag);
    int waited = 0;
    @(negedge clk);
    pq_valid = 1'b1;
    pq_addr = address;
    pq_tag = tag;
    while (pq_ready !== 1'b1) begin
      if (++waited > WAIT_LIMIT) give_up("probe not accepted");
      @(negedge clk);
    end
    @(negedge clk);
    pq_valid = 1'b0;
    while (pr_valid !== 1'b1) begin
      if (++waited > WAIT_LIMIT) give_up("no probe return");
      @(negedge clk);
    end
    $display("%0.1f ns: probe tag %0d returns hit %b mask %h", $realtime, tag, pr_hit, pr_mask);
  endtask

  initial begin
    string idle_unknown;

    // both resets from time zero, released apart
    wait_clk(20);
    rst_n = 1'b1;
    wait_clk(7);
    hresetn = 1'b1;
    repeat (4) @(negedge hclk);
    wait_clk(4);
    checking = 1'b1;
    $display("%0.1f ns: both resets released, checking", $realtime);

    wait_clk(IDLE_CYCLES);
    ahb_read(12'h000);
    ahb_read(12'h010);
    store(34'h0_0001_2340, '1);
    store(34'h0_0001_2380, 64'h0000_0000_ffff_0000);
    probe(34'h0_0001_2340, 8'd1);
    probe(34'h0_0001_2380, 8'd2);
    probe(34'h0_0005_6780, 8'd3);
    wait_clk(IDLE_CYCLES);

    // every output once the block is idle again, which the rules above do not require
    foreach (pr_data[bit_index]) begin
      if ($isunknown(pr_data[bit_index])) begin
        idle_unknown = {idle_unknown, " pr_data"};
        break;
      end
    end
    if ($isunknown(pr_tag)) idle_unknown = {idle_unknown, " pr_tag"};
    if ($isunknown(pr_mask)) idle_unknown = {idle_unknown, " pr_mask"};
    if ($isunknown(ln_addr)) idle_unknown = {idle_unknown, " ln_addr"};
    if ($isunknown(ln_mask)) idle_unknown = {idle_unknown, " ln_mask"};
    if ($isunknown(ln_data)) idle_unknown = {idle_unknown, " ln_data"};
    if ($isunknown(mq_addr)) idle_unknown = {idle_unknown, " mq_addr"};
    if ($isunknown(mq_tag)) idle_unknown = {idle_unknown, " mq_tag"};
    if ($isunknown(ahb_rdata)) idle_unknown = {idle_unknown, " ahb_rdata"};
    if ($isunknown(scan_out)) idle_unknown = {idle_unknown, " scan_out"};
    if (idle_unknown == "") begin
      $display("every output is known at idle");
    end else begin
      $display("note: unknown at idle, with no valid:%s", idle_unknown);
    end

    if (unknown_control == 0 && unknown_payload == 0) begin
      $display("XCHECK PASS");
    end else begin
      give_up($sformatf("%0d unknown control samples, %0d unknown valid payloads", unknown_control, unknown_payload));
    end
    $finish;
  end

endmodule
