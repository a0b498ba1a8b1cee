module wcb_regs #(
  parameter int SB_ENTRIES = wcb_pkg::SB_ENTRIES
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        hclk,
  input  logic        fabric_rst,
  input  logic        scan_en,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  // htrans bit 0 and the upper write data bits are not needed by any register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  output logic        rg_enable,
  output logic [6:0]  rg_promo_count,
  output logic [6:0]  rg_watermark,
  output logic [15:0] rg_fill_timeout,
  output logic        rg_flush_start,

  input  logic        flush_busy,
  input  logic [6:0]  sb_occupancy,
  input  logic [4:0]  hp_valid_frames,
  input  logic        pm_busy,
  input  logic        ev_store,
  input  logic        ev_probe,
  input  logic        ev_hit,
  input  logic        ev_promote,
  input  logic        ev_sector
);

  localparam int CONFIG_WIDTH = 32;
  localparam int STATUS_WIDTH = 174;

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_PROMO_COUNT = 10'h001;
  localparam logic [9:0] WORD_SB_WATERMARK = 10'h002;
  localparam logic [9:0] WORD_FILL_TIMEOUT = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_STORE_COUNT = 10'h005;
  localparam logic [9:0] WORD_PROBE_COUNT = 10'h006;
  localparam logic [9:0] WORD_HIT_COUNT = 10'h007;
  localparam logic [9:0] WORD_PROMOTE_COUNT = 10'h008;
  localparam logic [9:0] WORD_SECTOR_COUNT = 10'h009;
  localparam logic [9:0] WORD_CONFIG = 10'h00a;

  // ahb address phase, taken during the fabric reset too
  logic       data_phase;
  logic       data_write;
  logic       data_error;
  logic [3:0] data_word;
  logic       error_second;
  logic       address_mapped;
  logic       transfer_done;

  assign address_mapped = ahb_addr[1:0] == 2'd0 && ahb_addr[11:2] <= WORD_CONFIG;

  // the data phase flag has no reset, so that a transfer taken in the last
  // cycles of the fabric reset completes once the reset has ended. A real
  // one is held by the reset for two cycles at most, so a flag held for
  // three is left over from power-up and is cleared.
  logic [1:0] reset_hold;

  always_ff @(posedge hclk) begin
    if (data_phase && fabric_rst && !ahb_ready) begin
      reset_hold <= reset_hold + 2'(reset_hold != 2'd3);
    end else begin
      reset_hold <= '0;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_ready) begin
      data_phase <= ahb_sel & ahb_trans[1];
      data_write <= ahb_write;
      data_error <= ahb_size != 3'd2 || !address_mapped;
      data_word <= ahb_addr[5:2];
    end else if (reset_hold == 2'd3) begin
      data_phase <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      error_second <= 1'b0;
    end else begin
      error_second <= data_phase & data_error & ~error_second;
    end
  end

  assign ahb_readyout = ~(data_phase & fabric_rst) & ~(data_phase & data_error & ~error_second);
  assign ahb_resp = data_phase & data_error & ~fabric_rst;
  assign transfer_done = data_phase & ~data_error & ~fabric_rst & ahb_ready;

  // registers in hclk
  logic        ctrl_enable;
  logic [6:0]  promo_count;
  logic [6:0]  watermark;
  logic [15:0] fill_timeout;
  logic        flush_pending;
  logic [1:0]  flush_settle;
  logic        register_write;

  assign register_write = transfer_done & data_write;

  // config handshake, hclk side
  logic                    config_request;
  logic                    config_ack_sync;
  logic [CONFIG_WIDTH-1:0] config_shadow;
  logic                    config_start;
  logic                    config_finish;

  assign config_start = ~config_request & ~config_ack_sync;
  assign config_finish = config_request & config_ack_sync;

  // status handshake, hclk side. The fabric reset holds the acknowledge and
  // the synchronized request high, so a word requested before the reset is
  // never taken, and the first word after it is a snapshot taken after it.
  logic                    status_request_sync;
  logic                    status_ack;
  logic                    status_take;
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic [STATUS_WIDTH-1:0] status_held;

  assign status_take = status_request_sync & ~status_ack;

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      ctrl_enable <= 1'b1;
      promo_count <= 7'd16;
      watermark <= 7'd32;
      fill_timeout <= 16'd1024;
      flush_pending <= 1'b0;
      flush_settle <= '0;
      config_request <= 1'b0;
      status_ack <= 1'b1;
    end else begin

      // ahb writes
      if (register_write && data_word == WORD_CTRL[3:0]) begin
        ctrl_enable <= ahb_wdata[0];
      end
      if (register_write && data_word == WORD_PROMO_COUNT[3:0]) begin
        promo_count <= ahb_wdata[6:0];
      end
      if (register_write && data_word == WORD_SB_WATERMARK[3:0]) begin
        watermark <= ahb_wdata[6:0];
      end
      if (register_write && data_word == WORD_FILL_TIMEOUT[3:0]) begin
        fill_timeout <= ahb_wdata[15:0];
      end

      // flush rides on the next configuration transfer
      if (config_finish && config_shadow[31]) begin
        flush_pending <= 1'b0;
      end
      if (register_write && data_word == WORD_CTRL[3:0] && ahb_wdata[1]) begin
        flush_pending <= 1'b1;
      end

      // a status snapshot may predate the last transfer, so two are skipped
      if (config_finish && config_shadow[31]) begin
        flush_settle <= 2'd2;
      end else if (status_take && flush_settle != 2'd0) begin
        flush_settle <= flush_settle - 2'd1;
      end

      config_request <= ~config_ack_sync;
      status_ack <= status_request_sync;
    end
  end

  always_ff @(posedge hclk) begin
    if (config_start) begin
      config_shadow <= {flush_pending, fill_timeout, watermark, promo_count, ctrl_enable};
    end
  end

  // status registers in hclk
  logic status_clk;

  wcb_clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (status_take || fabric_rst),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (fabric_rst) begin
      status_held <= '0;
    end else begin
      status_held <= status_snapshot;
    end
  end

  // read data
  logic        flush_shown;
  logic [31:0] read_value;

  assign flush_shown = flush_pending | flush_settle != 2'd0 | status_held[12];

  always_comb begin
    case (data_word)
      WORD_CTRL[3:0]:          read_value = {30'd0, flush_shown, ctrl_enable};
      WORD_PROMO_COUNT[3:0]:   read_value = {25'd0, promo_count};
      WORD_SB_WATERMARK[3:0]:  read_value = {25'd0, watermark};
      WORD_FILL_TIMEOUT[3:0]:  read_value = {16'd0, fill_timeout};
      WORD_STATUS[3:0]:        read_value = {14'd0, status_held[13], flush_shown, 3'd0, status_held[11:7], 1'b0, status_held[6:0]};
      WORD_STORE_COUNT[3:0]:   read_value = status_held[14 +: 32];
      WORD_PROBE_COUNT[3:0]:   read_value = status_held[46 +: 32];
      WORD_HIT_COUNT[3:0]:     read_value = status_held[78 +: 32];
      WORD_PROMOTE_COUNT[3:0]: read_value = status_held[110 +: 32];
      WORD_SECTOR_COUNT[3:0]:  read_value = status_held[142 +: 32];
      WORD_CONFIG[3:0]:        read_value = 32'(SB_ENTRIES);
      default:                 read_value = 32'd0;
    endcase
  end

  assign ahb_rdata = data_phase && !data_write && !data_error ? read_value : 32'd0;

  // crossings
  logic config_request_sync;
  logic config_ack;
  logic status_request;
  logic status_ack_sync;

  wcb_sync u_config_request_sync (
    .clk         (clk),
    .rst         (1'b0),
    .reset_value (1'b0),
    .d           (config_request),
    .q           (config_request_sync)
  );

  wcb_sync u_config_ack_sync (
    .clk         (hclk),
    .rst         (1'b0),
    .reset_value (1'b0),
    .d           (config_ack),
    .q           (config_ack_sync)
  );

  wcb_sync u_status_request_sync (
    .clk         (hclk),
    .rst         (fabric_rst),
    .reset_value (1'b1),
    .d           (status_request),
    .q           (status_request_sync)
  );

  wcb_sync u_status_ack_sync (
    .clk         (clk),
    .rst         (1'b0),
    .reset_value (1'b0),
    .d           (status_ack),
    .q           (status_ack_sync)
  );

  // config handshake, clk side, kept running through the core reset
  logic config_take;

  assign config_take = config_request_sync & ~config_ack;

  always_ff @(posedge clk) begin
    config_ack <= config_request_sync;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rg_enable <= 1'b0;
      rg_promo_count <= 7'd16;
      rg_watermark <= 7'd32;
      rg_fill_timeout <= 16'd1024;
      rg_flush_start <= 1'b0;
    end else begin
      rg_flush_start <= 1'b0;
      if (config_take) begin
        rg_enable <= config_shadow[0];
        rg_promo_count <= config_shadow[7:1];
        rg_watermark <= config_shadow[14:8];
        rg_fill_timeout <= config_shadow[30:15];
        rg_flush_start <= config_shadow[31];
      end
    end
  end

  // event counters in clk, cleared by the core reset only
  logic [31:0] store_count;
  logic [31:0] probe_count;
  logic [31:0] hit_count;
  logic [31:0] promote_count;
  logic [31:0] sector_count;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      store_count <= '0;
      probe_count <= '0;
      hit_count <= '0;
      promote_count <= '0;
      sector_count <= '0;
    end else begin
      store_count <= store_count + 32'(ev_store);
      probe_count <= probe_count + 32'(ev_probe);
      hit_count <= hit_count + 32'(ev_hit);
      promote_count <= promote_count + 32'(ev_promote);
      sector_count <= sector_count + 32'(ev_sector);
    end
  end

  // status handshake, clk side, also kept running through the core reset
  logic status_start;
  logic snapshot_clk;

  assign status_start = ~status_request & ~status_ack_sync;

  always_ff @(posedge clk) begin
    status_request <= ~status_ack_sync;
  end

  wcb_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (status_start),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // flush_busy rises the cycle after rg_flush_start, which covers that cycle
  always_ff @(posedge snapshot_clk) begin
    status_snapshot <= {sector_count, promote_count, hit_count, probe_count, store_count,
                        pm_busy, flush_busy | rg_flush_start, hp_valid_frames, sb_occupancy};
  end

endmodule
