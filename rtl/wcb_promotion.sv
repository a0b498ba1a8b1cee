module wcb_promotion (
  input  logic         clk,
  input  logic         core_rst,

  // promotion requests
  input  logic         sb_pm_request,
  input  logic [27:0]  sb_pm_page,
  output logic         pm_promoting,
  output logic [27:0]  pm_promo_page,

  // hot pages
  output logic [27:0]  pm_hp_page,
  input  logic         hp_pm_held,
  input  logic [1:0]   hp_pm_victim_way,
  input  logic         hp_pm_victim_valid,
  input  logic [15:0]  hp_frame_valid,
  output logic         pm_hp_assign,
  output logic         pm_hp_release,
  output logic [3:0]   pm_hp_frame,

  // demotion
  output logic         pm_dm_active,
  output logic [3:0]   pm_dm_frame,
  output logic [6:0]   pm_dm_pointer,
  output logic         pm_dm_read,
  input  logic         hp_dm_dirty,
  input  logic [27:0]  hp_dm_page,
  input  logic         hp_dm_busy,
  input  logic         hp_dm_frame_busy,

  // egress
  input  logic         eg_line_ready,
  input  logic         eg_demote_ready,
  output logic         pm_eg_reserve,
  output logic [33:0]  pm_eg_addr,
  input  logic [7:0]   eg_line_count,
  input  logic [7:0]   eg_left_count,

  // packer
  output logic         pm_pk_query,
  output logic [27:0]  pm_pk_page,
  input  logic         pk_pm_hit,
  output logic         pm_pk_close,
  input  logic         pk_draining,
  input  logic         pk_open_used,
  input  logic         ev_sector,

  // store buffer
  output logic         pm_sb_move,
  output logic [3:0]   pm_sb_frame,
  input  logic         sb_pm_move_done,
  input  logic         sb_flush_busy,

  // registers
  input  logic         rg_flush_start,
  output logic         flush_busy,
  output logic         pm_busy,
  output logic         ev_promote
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    SCAN,
    DRAIN,
    QUERY,
    QUERY_WAIT,
    ASSIGN,
    MOVE,
    MOVE_WAIT,
    FLUSH_STORES,
    FLUSH_CLOSE,
    FLUSH_FRAMES,
    FLUSH_DRAIN
  } state_t;

  state_t      state;
  logic [3:0]  frame;
  logic [6:0]  pointer;
  logic        demote;
  logic        closed;
  logic [4:0]  flush_index;

  // promotion queue
  logic [1:0]  queue_valid;
  logic [27:0] queue_page [2];
  logic        duplicate;
  logic        push;
  logic        pop;

  assign duplicate = (pm_promoting & (pm_promo_page == sb_pm_page))
                   | (queue_valid[0] & (queue_page[0] == sb_pm_page))
                   | (queue_valid[1] & (queue_page[1] == sb_pm_page));

  // a flush drops the queued requests and takes no new ones, because it
  // evicts the store-buffer lines that counted towards them.
  assign push = sb_pm_request & !duplicate & !queue_valid[1] & !flush_busy & !rg_flush_start;
  assign pop = (state == START);

  always_ff @(posedge clk) begin
    if (core_rst | rg_flush_start) begin
      queue_valid <= '0;
    end else begin
      if (push != pop) begin
        queue_valid <= push ? {queue_valid[0], 1'b1} : {1'b0, queue_valid[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_page[0] <= queue_valid[1] ? queue_page[1] : sb_pm_page;
    end else if (push & !queue_valid[0]) begin
      queue_page[0] <= sb_pm_page;
    end
    if (push & (queue_valid[0] & !pop)) begin
      queue_page[1] <= sb_pm_page;
    end
  end

  assign pm_hp_page = queue_page[0];

  // demotion scan, one line a cycle, dirty lines once the east queue and the
  // previous read allow. Outside a flush a demotion yields the east queue to
  // the store buffer, because the promotion behind it can wait and stores can't.
  logic scan_step;
  logic scan_read;

  assign scan_read = (state == SCAN) & !pointer[6] & hp_dm_dirty & (flush_busy ? eg_line_ready : eg_demote_ready)
                   & !hp_dm_busy;
  assign scan_step = (state == SCAN) & !pointer[6] & (!hp_dm_dirty | scan_read);

  assign pm_dm_active = demote;
  assign pm_dm_frame = frame;
  assign pm_dm_pointer = pointer;
  assign pm_dm_read = scan_read;
  assign pm_eg_reserve = scan_read;
  assign pm_eg_addr = {hp_dm_page, pointer[5:0]};

  logic released;

  assign released = (state == DRAIN) & !hp_dm_frame_busy;

  assign pm_hp_frame = frame;
  assign pm_hp_release = released;
  assign pm_hp_assign = (state == ASSIGN);
  assign pm_pk_query = (state == QUERY);
  assign pm_pk_page = pm_promo_page;
  assign pm_pk_close = ((state == QUERY_WAIT) & pk_pm_hit & !closed) | (state == FLUSH_CLOSE);
  assign pm_sb_move = (state == MOVE);
  assign pm_sb_frame = frame;
  assign pm_busy = pm_promoting | demote;

  // flush tracking. A pass waits for the sectors that held a line at its
  // close and the east lines reserved before its last frame, and a write
  // during a pass makes the controller run another.
  logic       flush_again;
  logic       pass_start;
  logic [1:0] sector_wait;
  logic [7:0] east_target;
  logic       east_left;
  logic       flush_drained;

  assign pass_start = ((state == IDLE) & flush_busy) | ((state == FLUSH_DRAIN) & flush_again);
  assign flush_drained = (sector_wait == 2'd0) & (east_left | (eg_left_count == east_target));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flush_again <= 1'b0;
    end else begin
      flush_again <= rg_flush_start | (flush_again & !pass_start);
    end
  end

  // a sector that finishes in the cycle of the close is already free then
  always_ff @(posedge clk) begin
    if (state == FLUSH_CLOSE) begin
      sector_wait <= 2'(pk_draining) + 2'(pk_open_used);
    end else if (ev_sector & (sector_wait != 2'd0)) begin
      sector_wait <= sector_wait - 2'd1;
    end
  end

  // lines leave in reservation order and are counted one at a time, so the
  // count of lines left meets the target before it can pass it
  always_ff @(posedge clk) begin
    if (state == FLUSH_FRAMES) begin
      east_target <= eg_line_count;
      east_left <= 1'b0;
    end else if (eg_left_count == east_target) begin
      east_left <= 1'b1;
    end
  end

  // promotion and demotion flags, set and cleared by the state machine
  logic promote_start;
  logic promote_end;
  logic demote_start;
  logic demote_end;

  assign promote_start = (state == START) & !hp_pm_held;
  assign promote_end = ((state == MOVE) | (state == MOVE_WAIT)) & sb_pm_move_done;
  assign demote_start = (promote_start & hp_pm_victim_valid)
                      | ((state == FLUSH_FRAMES) & !flush_index[4] & hp_frame_valid[flush_index[3:0]]);
  assign demote_end = (state == DRAIN) & released;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pm_promoting <= 1'b0;
      demote <= 1'b0;
    end else begin
      pm_promoting <= promote_start | (pm_promoting & !promote_end);
      demote <= demote_start | (demote & !demote_end);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      flush_busy <= 1'b0;
      ev_promote <= 1'b0;
    end else begin
      ev_promote <= 1'b0;

      if (rg_flush_start) begin
        flush_busy <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (flush_busy) begin
            state <= FLUSH_STORES;
          end else if (queue_valid[0]) begin
            state <= START;
          end
        end

        START: begin
          if (hp_pm_held) begin
            state <= IDLE;
          end else begin
            if (hp_pm_victim_valid) begin
              state <= SCAN;
            end else begin
              state <= QUERY;
            end
          end
        end

        SCAN: begin
          if (pointer[6]) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (released) begin
            state <= pm_promoting ? QUERY : FLUSH_FRAMES;
          end
        end

        QUERY: begin
          state <= QUERY_WAIT;
        end

        QUERY_WAIT: begin
          state <= pk_pm_hit ? QUERY : ASSIGN;
        end

        ASSIGN: begin
          state <= MOVE;
        end

        MOVE, MOVE_WAIT: begin
          if (sb_pm_move_done) begin
            ev_promote <= 1'b1;
            state <= IDLE;
          end else begin
            state <= MOVE_WAIT;
          end
        end

        FLUSH_STORES: begin
          if (!sb_flush_busy) begin
            state <= FLUSH_CLOSE;
          end
        end

        FLUSH_CLOSE: begin
          state <= FLUSH_FRAMES;
        end

        FLUSH_FRAMES: begin
          if (flush_index[4]) begin
            state <= FLUSH_DRAIN;
          end else if (hp_frame_valid[flush_index[3:0]]) begin
            state <= SCAN;
          end
        end

        FLUSH_DRAIN: begin
          if (flush_again) begin
            state <= FLUSH_STORES;
          end else if (flush_drained & !rg_flush_start) begin
            flush_busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // frame, scan pointer and flush position
  always_ff @(posedge clk) begin
    if (state == START) begin
      pm_promo_page <= queue_page[0];
      closed <= 1'b0;
    end

    if ((state == START) | ((state == FLUSH_FRAMES) & !flush_index[4])) begin
      frame <= (state == START) ? {queue_page[0][1:0], hp_pm_victim_way} : flush_index[3:0];
    end

    if ((state == QUERY_WAIT) & pk_pm_hit) begin
      closed <= 1'b1;
    end

    if ((state == START) | (state == FLUSH_FRAMES)) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 7'(scan_step);
    end

    if (state == FLUSH_CLOSE) begin
      flush_index <= '0;
    end else begin
      flush_index <= flush_index + 5'(((state == FLUSH_FRAMES) & !flush_index[4] & !hp_frame_valid[flush_index[3:0]])
                                      | (released & !pm_promoting));
    end
  end

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !pm_eg_reserve | eg_line_ready);

endmodule
