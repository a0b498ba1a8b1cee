`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int EXTRA = 96;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         st_valid = 1'b0;
  logic [33:0]  st_addr = '0;
  logic [63:0]  st_be = '0;
  logic [511:0] st_data = '0;
  logic         pq_valid = 1'b0;
  logic [33:0]  pq_addr = '0;
  logic [7:0]   pq_tag = '0;
  logic         ln_ready = 1'b0;
  logic         mq_ready = 1'b0;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = '0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready = 1'b1;
  logic         scan_en = 1'b1;
  logic [16:0]  scan_in = '0;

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

  // both clocks at 100 MHz, in phase
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  int length [CHAINS];
  int cycles;
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  int failed_chains;
  bit [31:0] state = 32'h2545f491;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // the delay and polarity that the chain shows, for the failure message
  function automatic string diagnose(int chain);
    for (int delay = 1; delay < cycles - 32; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int t = delay; t < cycles && match; t++) begin
          if (seen[chain][t] !== (sent[chain][t - delay] ^ flip[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          return $sformatf("the pattern arrives after %0d shifts, %s", delay, flip ? "inverted" : "true");
        end
      end
    end
    return "the pattern does not arrive at any delay";
  endfunction

  initial begin
    bit value;
    logic expected;
    int checked;
    int wrong;
    int first_wrong;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $error("missing chain length");
        $finish;
      end
      if (length[chain] + EXTRA > cycles) begin
        cycles = length[chain] + EXTRA;
      end
    end

    // shift, sampling each output before the input changes
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = next_bit();
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    // every stage inverts, so an odd chain returns the pattern inverted
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked = 0;
      wrong = 0;
      first_wrong = -1;
      for (int t = length[chain]; t < cycles; t++) begin
        expected = sent[chain][t - length[chain]] ^ length[chain][0];
        checked++;
        if (seen[chain][t] !== expected) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = t;
          end
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: length %0d, %0d bits checked, pass", chain, length[chain], checked);
      end else begin
        failed_chains++;
        $display("chain %0d: FAIL, length %0d, %0d of %0d bits wrong from shift %0d, %s",
                 chain, length[chain], wrong, checked, first_wrong, diagnose(chain));
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
