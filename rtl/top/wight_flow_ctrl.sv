// Flow controller: decides every advance step of the array and runs flushes, context switches,
// flushed loads, aborts and the drain. A step commits the head beat of the input buffer only with a
// credit for the lane FIFOs in hand, and otherwise flushes zero words through until every committed
// beat has returned. Mismatches stop the steps at once, and an abort then settles the advance
// pipeline, clears the lane stages and the tiles, trims the partial beats out of the lane FIFOs and
// reloads the active contexts. A switch or flushed load clears the tiles and the lane stages first
// when steps have run since the last clear, because the flush empties only the lanes' own paths.
module wight_flow_ctrl #(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            seq_run,
  input  logic            seq_drain,
  input  logic            live,
  input  logic            cut,

  input  logic            ctrl_run,
  input  logic            mem_valid,
  input  logic            cmd_abort,
  input  logic            cmd_flush,
  input  logic            cmd_switch,
  input  logic            cmd_load,
  input  logic [2:0]      cmd_ctx,
  input  logic [7:0]      cmd_tiles,

  input  logic            mismatch,
  input  logic            set_lost,

  input  logic            head_valid,
  input  logic            head_last,
  input  logic            discarding,

  input  logic [3:0][4:0] lane_count,
  input  logic [7:0]      tlast_count,
  input  logic [3:0]      lane_push,
  input  logic            closing_pending,

  output logic            flow_req,
  output logic            flow_req_clear,
  output logic [2:0]      flow_req_ctx,
  output logic [7:0]      flow_req_tiles,
  input  logic            flow_done,
  input  logic            flow_error,
  output logic            direct_req,
  output logic [2:0]      direct_ctx,
  output logic [7:0]      direct_tiles,
  input  logic            direct_done,
  input  logic            load_busy,

  output logic            commit,
  output logic            adv_tile,
  output logic            adv_lane,
  output logic            lane_clear,
  output logic            hold_output,
  output logic            truncate,
  output logic            truncate_drops_last,
  output logic            closing_request,
  output logic            packet_unclosed,
  output logic            discard_start,
  output logic            broken,
  output logic            drain_done,
  output logic [2:0]      active_ctx,
  output logic            stopped,
  output logic            stream_idle,
  output logic            loads_pending
);

  localparam logic [4:0] CREDIT_LIMIT = 5'd11;

  localparam logic [3:0] M_NORMAL = 4'd0;
  localparam logic [3:0] M_SETTLE = 4'd1;
  localparam logic [3:0] M_CLEAR = 4'd2;
  localparam logic [3:0] M_CLEAR_WAIT = 4'd3;
  localparam logic [3:0] M_RELOAD = 4'd4;
  localparam logic [3:0] M_RELOAD_WAIT = 4'd5;
  localparam logic [3:0] M_LOAD = 4'd6;
  localparam logic [3:0] M_SWITCH_WAIT = 4'd7;
  localparam logic [3:0] M_PURGE = 4'd8;
  localparam logic [3:0] M_PURGE_WAIT = 4'd9;

  // A new ctl_ctx_sel passes the tile control register and three tile cycles before st_set_lost
  // follows it, and one more register behind the clamp, so the old records' status lasts for
  // the switch's cycle and the five after it.
  localparam logic [2:0] STATUS_WAIT = 3'd5;

  localparam logic [31:0] DRAIN_LIMIT = wight_pkg::DRAIN_LIMIT_CYCLES - 1;
  localparam logic [31:0] SWITCH_WAIT = wight_pkg::SWITCH_WAIT_CYCLES - 1;
  localparam logic [31:0] CONTEXTS_WORD = NUM_CONTEXTS;
  localparam logic [11:0] DRAIN_LAST = DRAIN_LIMIT[11:0];
  localparam logic [2:0] SWITCH_LAST = SWITCH_WAIT[2:0];
  localparam logic [3:0] CONTEXT_LIMIT = CONTEXTS_WORD[3:0];

  logic [3:0]       mode;
  logic [3:0]       adv_q;
  logic [3:0][7:0]  outstanding;
  logic             packet_open;
  logic             flush_mode;
  logic             flush_check;
  logic             flush_close;
  logic             abort_pending;
  logic             abort_for_drain;
  logic             switch_pending;
  logic [2:0]       switch_ctx;
  logic             flushed_load_pending;
  logic [2:0]       flushed_load_ctx;
  logic [7:0]       flushed_load_tiles;
  logic             direct_load_pending;
  logic             drain_active;
  logic             drain_finished;
  logic [11:0]      drain_timer;
  logic             drain_expired;
  logic [2:0]       wait_count;
  logic             path_dirty;
  logic [2:0]       status_wait;

  logic             outstanding_any;
  logic             returned;
  logic             credit_ok;
  logic             stop_event;
  logic             stop_watch;
  logic             hold;
  logic             step_ok;
  logic             flush_step;
  logic             broken_now;
  logic             drain_end;
  logic             drain_abort;
  logic             context_valid;
  logic             flush_accept;
  logic             flush_break;
  logic             flush_close_issue;
  logic             switch_accept;
  logic             switch_ready;
  logic             switch_run;
  logic             switch_idle;
  logic             switch_apply;
  logic             load_accept;
  logic             load_of_active;
  logic             request_clear;
  logic             request_reload;
  logic             request_purge;
  logic             load_ready;
  logic             issue_flushed;
  logic             purge_start;
  logic             status_settling;
  logic             abort_active;

  // Credits. A step needs a FIFO word in every lane for itself and for each of the four steps that
  // may still be in the advance pipeline, so it waits while any lane FIFO holds more than 11 words.
  always_comb begin
    credit_ok = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (lane_count[c] > CREDIT_LIMIT) begin
        credit_ok = 1'b0;
      end
    end
  end

  assign outstanding_any = (outstanding != '0);
  assign returned = !outstanding_any && (adv_q == 4'd0);

  // step decision
  assign status_settling = switch_apply || (status_wait != 3'd0);
  assign stop_event = mismatch || (set_lost && !status_settling);
  assign hold = (switch_pending || flushed_load_pending) && !packet_open;
  assign step_ok = (mode == M_NORMAL) && (seq_run || seq_drain) && !stopped && !stop_event
                   && !abort_pending && !closing_pending && credit_ok && (status_wait == 3'd0);
  assign commit = step_ok && seq_run && ctrl_run && mem_valid && head_valid && !discarding
                  && !flush_mode && !hold && (tlast_count < 8'd127);
  assign flush_step = step_ok && flush_mode && outstanding_any;

  assign adv_tile = adv_q[2];
  assign adv_lane = adv_q[3];

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      adv_q <= 4'd0;
    end else begin
      adv_q <= {adv_q[2:0], commit || flush_step};
    end
  end

  // beats in flight per lane
  always_ff @(posedge clk) begin
    if (!rst_n || cut || (mode == M_CLEAR)) begin
      outstanding <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (commit && !lane_push[c]) begin
          outstanding[c] <= outstanding[c] + 8'd1;
        end else if (!commit && lane_push[c] && (outstanding[c] != 8'd0)) begin
          outstanding[c] <= outstanding[c] - 8'd1;
        end
      end
    end
  end

  // commands as the sequencer's state takes them
  assign context_valid = ({1'b0, cmd_ctx} < CONTEXT_LIMIT);
  assign flush_accept = cmd_flush && !cmd_abort && seq_run && !stopped && (mode == M_NORMAL)
                        && !abort_pending;
  assign switch_accept = cmd_switch && context_valid;
  assign load_accept = cmd_load && context_valid && seq_run && (cmd_tiles != 8'd0) && !flushed_load_pending
                       && !direct_load_pending;
  assign load_of_active = (cmd_ctx == active_ctx);

  // A flush is checked for an open packet one cycle after it is taken, once its own flush mode has
  // stopped commits. The broken packet's closing beat waits until its committed beats have returned.
  assign flush_break = flush_check && packet_open && (mode == M_NORMAL) && !abort_pending;
  assign flush_close_issue = flush_close && returned && (mode != M_CLEAR) && !cut;

  // Discarding in-flight beats breaks the open packet, or the flushing one if any of its beats is lost.
  assign broken_now = packet_open || outstanding_any || flush_close;
  assign drain_end = seq_drain && drain_active && !drain_finished && (mode == M_NORMAL)
                     && !abort_pending && returned;
  assign drain_abort = seq_drain && drain_active && !drain_finished && (mode == M_NORMAL) && !abort_pending
                       && !returned && (stop_event || stopped || drain_expired);

  assign lane_clear = (mode == M_CLEAR) || (mode == M_PURGE);
  assign truncate = (mode == M_CLEAR) && !cut;
  assign hold_output = (mode == M_SETTLE) || (mode == M_CLEAR);
  assign truncate_drops_last = (mode == M_CLEAR) && !packet_open && outstanding_any && !flush_close;
  assign discard_start = (((mode == M_CLEAR) || drain_end || cut) && packet_open) || flush_break;
  assign drain_done = drain_end || ((mode == M_CLEAR) && abort_for_drain);
  assign packet_unclosed = packet_open || flush_close;

  // A cut counts and closes broken packets by itself, so no closing request is raised in its cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broken <= 1'b0;
    end else begin
      broken <= !cut && (((mode == M_CLEAR) && broken_now) || (drain_end && packet_open)
                         || flush_close_issue);
    end
  end

  assign closing_request = broken;

  // packet and flush state
  always_ff @(posedge clk) begin
    if (!rst_n || cut) begin
      packet_open <= 1'b0;
      flush_mode <= 1'b0;
      flush_check <= 1'b0;
      flush_close <= 1'b0;
    end else begin
      if (commit) begin
        packet_open <= !head_last;
      end else if ((mode == M_CLEAR) || drain_end || flush_break) begin
        packet_open <= 1'b0;
      end

      // A broken packet's flush holds commits until its closing beat is counted in the output.
      if ((mode == M_CLEAR) || !(seq_run || seq_drain)) begin
        flush_mode <= 1'b0;
      end else if ((commit && head_last) || flush_accept || hold || (seq_drain && !drain_active)) begin
        flush_mode <= 1'b1;
      end else if (!outstanding_any && !commit && !flush_check && !flush_close && !broken) begin
        flush_mode <= 1'b0;
      end

      flush_check <= flush_accept;

      if ((mode == M_CLEAR) || flush_close_issue) begin
        flush_close <= 1'b0;
      end else if (flush_break) begin
        flush_close <= 1'b1;
      end
    end
  end

  // Stop, abort and drain. Stops are taken in the normal mode only: mismatches need steps, and a
  // lost set is a level that is still there when a switch or load has settled.
  assign stop_watch = (seq_run || seq_drain) && (mode == M_NORMAL);

  always_ff @(posedge clk) begin
    if (!rst_n || cut) begin
      stopped <= 1'b0;
      abort_pending <= 1'b0;
      abort_for_drain <= 1'b0;
      drain_active <= 1'b0;
      drain_finished <= 1'b0;
      drain_timer <= 12'd0;
      drain_expired <= 1'b0;
    end else begin
      if (stop_watch && stop_event) begin
        stopped <= 1'b1;
      end else if ((mode == M_RELOAD_WAIT) && flow_done) begin
        stopped <= flow_error;
      end else if ((mode == M_LOAD) && flow_done && flow_error) begin
        stopped <= 1'b1;
      end else if (!(seq_run || seq_drain)) begin
        stopped <= 1'b0;
      end

      if (mode == M_CLEAR) begin
        abort_pending <= 1'b0;
      end else if (cmd_abort && (seq_run || seq_drain)) begin
        abort_pending <= 1'b1;
        abort_for_drain <= seq_drain;
      end else if (drain_abort) begin
        abort_pending <= 1'b1;
        abort_for_drain <= 1'b1;
      end

      if (!seq_drain) begin
        drain_active <= 1'b0;
        drain_finished <= 1'b0;
        drain_timer <= 12'd0;
        drain_expired <= 1'b0;
      end else begin
        drain_active <= 1'b1;
        if (drain_timer != DRAIN_LAST) begin
          drain_timer <= drain_timer + 12'd1;
        end else begin
          drain_expired <= 1'b1;
        end
        if (drain_done) begin
          drain_finished <= 1'b1;
        end
      end
    end
  end

  // Context switch. In RUN it waits for a flushed array and for every load, so a context loaded just
  // before it is complete. With the array not running it takes effect at once, which also lets a
  // pending switch land at a cut or at the end of DRAIN.
  assign switch_ready = seq_run && (mode == M_NORMAL) && switch_pending && !cmd_switch && !flushed_load_pending
                        && !direct_load_pending && !packet_open && returned && !flow_req && !load_busy
                        && !abort_pending && !stopped;
  assign switch_run = switch_ready && !path_dirty;
  assign switch_idle = switch_pending && !cmd_switch && !seq_run && !seq_drain;
  assign switch_apply = switch_run || switch_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_pending <= 1'b0;
      switch_ctx <= 3'd0;
      active_ctx <= 3'd0;
    end else begin
      if (switch_accept) begin
        switch_pending <= (cmd_ctx != active_ctx);
        switch_ctx <= cmd_ctx;
      end else if (switch_apply) begin
        switch_pending <= 1'b0;
        active_ctx <= switch_ctx;
      end
    end
  end

  // Lost sets are taken from the new records only, and no step runs before they are.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_wait <= 3'd0;
    end else if (switch_apply) begin
      status_wait <= STATUS_WAIT;
    end else if (status_wait != 3'd0) begin
      status_wait <= status_wait - 3'd1;
    end
  end

  // Words that the old records left in registers off the lanes' paths survive a flush. Any step
  // marks the data path, and a DATAPATH_CLEAR of all tiles, from an abort or a purge, or the
  // array going off clears the mark.
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      path_dirty <= 1'b0;
    end else if (commit || flush_step) begin
      path_dirty <= 1'b1;
    end else if (((mode == M_CLEAR_WAIT) || (mode == M_PURGE_WAIT)) && flow_done) begin
      path_dirty <= 1'b0;
    end
  end

  // Loads of the active context wait for a flushed array. Other loads go to the load controller at
  // the lowest priority, and not while an abort is on its way. Loads still waiting when the array
  // goes off are dropped, since the LOAD state reloads every context.
  always_ff @(posedge clk) begin
    if (!rst_n || cut || !live) begin
      flushed_load_pending <= 1'b0;
      flushed_load_ctx <= 3'd0;
      flushed_load_tiles <= 8'd0;
      direct_load_pending <= 1'b0;
      direct_ctx <= 3'd0;
      direct_tiles <= 8'd0;
    end else begin
      if (load_accept && load_of_active) begin
        flushed_load_pending <= 1'b1;
        flushed_load_ctx <= cmd_ctx;
        flushed_load_tiles <= cmd_tiles;
      end else if ((mode == M_LOAD) && flow_done) begin
        flushed_load_pending <= 1'b0;
      end
      if (load_accept && !load_of_active) begin
        direct_load_pending <= 1'b1;
        direct_ctx <= cmd_ctx;
        direct_tiles <= cmd_tiles;
      end else if (direct_done) begin
        direct_load_pending <= 1'b0;
      end
    end
  end

  // Idle enough for BIST: nothing committed, open, stopped or waiting in the flow
  assign stream_idle = !ctrl_run && !packet_open && returned && !stopped && !switch_pending && !flush_mode
                       && !flush_close && !broken && (mode == M_NORMAL) && !abort_pending && !flow_req
                       && !flushed_load_pending && !direct_load_pending;

  assign direct_req = direct_load_pending && seq_run && mem_valid && (mode == M_NORMAL) && !abort_pending;

  // loads pending or running, for LOAD_BUSY
  assign abort_active = (mode == M_SETTLE) || (mode == M_CLEAR) || (mode == M_CLEAR_WAIT)
                        || (mode == M_RELOAD) || (mode == M_RELOAD_WAIT);
  assign loads_pending = flushed_load_pending || direct_load_pending
                         || ((abort_pending || abort_active) && !abort_for_drain);

  // Requests to the load controller. The request fields follow the mode while no request is out,
  // so only the request bit itself waits for the conditions below.
  assign request_clear = (mode == M_CLEAR);
  assign request_reload = (mode == M_RELOAD);
  assign request_purge = (mode == M_PURGE);
  assign load_ready = seq_run && (mode == M_NORMAL) && !abort_pending && !stopped && hold
                      && flushed_load_pending && returned && mem_valid && !flow_req;
  assign issue_flushed = load_ready && !path_dirty;
  assign purge_start = (switch_ready || load_ready) && path_dirty;

  always_ff @(posedge clk) begin
    if (!rst_n || cut) begin
      flow_req <= 1'b0;
      flow_req_clear <= 1'b0;
      flow_req_ctx <= 3'd0;
      flow_req_tiles <= 8'd0;
    end else if (flow_req) begin
      if (flow_done) begin
        flow_req <= 1'b0;
      end
    end else begin
      flow_req <= issue_flushed || (request_clear && !abort_for_drain) || request_purge
                  || (request_reload && mem_valid && seq_run);
      flow_req_clear <= request_clear || request_purge;
      if (request_clear || request_reload || request_purge) begin
        flow_req_ctx <= active_ctx;
        flow_req_tiles <= 8'hFF;
      end else begin
        flow_req_ctx <= flushed_load_ctx;
        flow_req_tiles <= flushed_load_tiles;
      end
    end
  end

  // sequence of modes
  always_ff @(posedge clk) begin
    if (!rst_n || cut) begin
      mode <= M_NORMAL;
      wait_count <= 3'd0;
    end else begin
      case (mode)
        M_NORMAL: begin
          wait_count <= 3'd0;
          if (abort_pending) begin
            mode <= M_SETTLE;
          end else if (issue_flushed) begin
            mode <= M_LOAD;
          end else if (switch_apply) begin
            mode <= M_SWITCH_WAIT;
          end else if (purge_start) begin
            mode <= M_PURGE;
          end
        end

        M_PURGE: begin
          mode <= M_PURGE_WAIT;
        end

        M_PURGE_WAIT: begin
          if (flow_done) begin
            mode <= M_NORMAL;
          end
        end

        M_SETTLE: begin
          if ((adv_q == 4'd0) && !flow_req) begin
            mode <= M_CLEAR;
          end
        end

        M_CLEAR: begin
          mode <= abort_for_drain ? M_NORMAL : M_CLEAR_WAIT;
        end

        M_CLEAR_WAIT: begin
          if (flow_done) begin
            mode <= M_RELOAD;
          end
        end

        // An abort that runs into DRAIN skips its reload, since the array is about to go off.
        M_RELOAD: begin
          if (!seq_run) begin
            mode <= M_NORMAL;
          end else if (mem_valid) begin
            mode <= M_RELOAD_WAIT;
          end
        end

        // The stream resumes four cycles after a reload, as after a switch.
        M_RELOAD_WAIT, M_LOAD: begin
          wait_count <= 3'd0;
          if (flow_done) begin
            mode <= M_SWITCH_WAIT;
          end
        end

        default: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == SWITCH_LAST) begin
            mode <= M_NORMAL;
          end
        end
      endcase
    end
  end

  // checks from the first reset on, as in wight_stream_out
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(commit && flush_step));
      assert (!((mode == M_CLEAR) && (adv_q != 4'd0)));
      assert (!((mode == M_PURGE) && (adv_q != 4'd0)));
      assert (!(closing_pending && (commit || flush_step)));
      assert (!(flush_close && commit));
    end
  end
`endif

endmodule
