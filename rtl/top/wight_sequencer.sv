// Isolation sequencer of the array supply. It powers the array up through a settle time, a tile
// reset and the context load, releases the clamps in RUN, and drains and clamps the array before the
// power manager may cut it. A cut is taken from the clamp release and array-alive flip-flops, which
// a low pm_arr_pgood clears asynchronously, so even a short glitch is handled as a cut.
module wight_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pm_arr_pgood,
  input  logic       pm_arr_on_req,
  output logic       pm_arr_on_ack,

  input  logic       mem_valid,
  input  logic       bist_busy,
  input  logic       load_retry,
  output logic       load_req,
  input  logic       load_done,
  input  logic       load_error,
  input  logic       drain_done,

  output logic [2:0] state,
  output logic       clamp_release,
  output logic       tile_rst_n,
  output logic       array_live,
  output logic       live_next,
  output logic       mask_next,
  output logic       seq_run,
  output logic       seq_drain,
  output logic       load_pending,
  output logic       drain_left,
  output logic       cut,
  output logic       load_wait
);

  import wight_pkg::*;

  localparam logic [31:0] SETTLE_LAST = SETTLE_CYCLES - 1;
  localparam logic [31:0] RESET_LAST = TILE_RESET_CYCLES - 1;
  localparam logic [1:0] CLAMP_LAST = 2'd3;

  logic       arr_alive;
  logic       pgood_sync;
  logic       on_req_sync;
  logic       alive_sync;
  logic       release_sync;
  logic [2:0] state_next;
  logic [5:0] count;
  logic       release_seen;
  logic       load_failed;
  logic       load_started;
  logic       cut_seen;
  logic       alive_lost;
  logic       on_state;

  // synchronizers
  wight_sync #(.WIDTH(4)) u_sync (
    .clk(clk),
    .async_in({pm_arr_pgood, pm_arr_on_req, arr_alive, clamp_release}),
    .sync_out({pgood_sync, on_req_sync, alive_sync, release_sync})
  );

  // cut detection
  assign on_state = (state == SEQ_RESET) || (state == SEQ_LOAD) || (state == SEQ_RUN)
                    || (state == SEQ_DRAIN) || (state == SEQ_CLAMP);
  // The alive flag needs three cycles of RESET to come through its synchronizer.
  assign alive_lost = !alive_sync && ((state != SEQ_RESET) || (count >= 6'd3));
  assign cut_seen = (on_state && alive_lost)
                    || (((state == SEQ_RUN) || (state == SEQ_DRAIN)) && release_seen && !release_sync);

  // next state
  always_comb begin
    state_next = state;
    if (cut_seen) begin
      state_next = SEQ_OFF;
    end else begin
      case (state)
        SEQ_OFF: begin
          if (on_req_sync && pgood_sync) begin
            state_next = SEQ_POWER_UP;
          end
        end
        SEQ_POWER_UP: begin
          if (!on_req_sync || !pgood_sync) begin
            state_next = SEQ_OFF;
          end else if (count == SETTLE_LAST[5:0]) begin
            state_next = SEQ_RESET;
          end
        end
        SEQ_RESET: begin
          if (!on_req_sync) begin
            state_next = SEQ_CLAMP;
          end else if (count[3:0] == RESET_LAST[3:0]) begin
            state_next = SEQ_LOAD;
          end
        end
        SEQ_LOAD: begin
          if (!on_req_sync) begin
            state_next = SEQ_CLAMP;
          end else if (load_done && !load_error) begin
            state_next = SEQ_RUN;
          end
        end
        SEQ_RUN: begin
          if (!on_req_sync) begin
            state_next = SEQ_DRAIN;
          end
        end
        SEQ_DRAIN: begin
          if (drain_done) begin
            state_next = SEQ_CLAMP;
          end
        end
        SEQ_CLAMP: begin
          if (count[1:0] == CLAMP_LAST) begin
            state_next = SEQ_OFF;
          end
        end
        default: begin
          state_next = SEQ_OFF;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_OFF;
      count <= 6'd0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        count <= 6'd0;
      end else if (count != 6'h3F) begin
        count <= count + 6'd1;
      end
    end
  end

  // Release and alive flip-flops: cleared at once by a low pm_arr_pgood, kept out of scan. The
  // release is only set on entering RUN, so once cleared it stays clear until the next power-up,
  // and it holds through DRAIN so that the last results can still return.
  always_ff @(posedge clk or negedge pm_arr_pgood) begin
    if (!pm_arr_pgood) begin
      clamp_release <= 1'b0;
    end else if (!rst_n) begin
      clamp_release <= 1'b0;
    end else if ((state != SEQ_RUN) && (state_next == SEQ_RUN)) begin
      clamp_release <= 1'b1;
    end else if ((state_next != SEQ_RUN) && (state_next != SEQ_DRAIN)) begin
      clamp_release <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge pm_arr_pgood) begin
    if (!pm_arr_pgood) begin
      arr_alive <= 1'b0;
    end else if (!rst_n) begin
      arr_alive <= 1'b0;
    end else if (state_next == SEQ_OFF) begin
      arr_alive <= 1'b0;
    end else if ((state == SEQ_POWER_UP) && (state_next == SEQ_RESET)) begin
      arr_alive <= 1'b1;
    end
  end

  // The release can only be read back two cycles after RUN sets it.
  always_ff @(posedge clk) begin
    if (!rst_n || ((state != SEQ_RUN) && (state != SEQ_DRAIN))) begin
      release_seen <= 1'b0;
    end else if (release_sync) begin
      release_seen <= 1'b1;
    end
  end

  // context load
  always_ff @(posedge clk) begin
    if (!rst_n || (state != SEQ_LOAD)) begin
      load_started <= 1'b0;
      load_failed <= 1'b0;
    end else begin
      if (load_done) begin
        load_started <= 1'b0;
        load_failed <= load_error;
      end else if (load_req) begin
        load_started <= 1'b1;
      end
      if (load_retry) begin
        load_failed <= 1'b0;
      end
    end
  end

  assign load_req = (state == SEQ_LOAD) && mem_valid && !bist_busy && !load_failed && !load_done;
  assign load_wait = (state == SEQ_LOAD) && (!mem_valid || bist_busy) && !load_started;

  // Registers that drive the tiles park on the edge that leaves the on states, so they take the
  // next state rather than the registered one.
  assign live_next = (state_next != SEQ_OFF) && (state_next != SEQ_POWER_UP);
  assign mask_next = (state_next == SEQ_LOAD) || (state_next == SEQ_RUN) || (state_next == SEQ_DRAIN);

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rst_n <= 1'b0;
      array_live <= 1'b0;
      pm_arr_on_ack <= 1'b0;
      cut <= 1'b0;
    end else begin
      array_live <= live_next;
      tile_rst_n <= (state_next == SEQ_LOAD) || (state_next == SEQ_RUN) || (state_next == SEQ_DRAIN)
                    || (state_next == SEQ_CLAMP);
      if (state == SEQ_RUN) begin
        pm_arr_on_ack <= 1'b1;
      end else if (state == SEQ_OFF) begin
        pm_arr_on_ack <= 1'b0;
      end
      cut <= cut_seen;
    end
  end

  assign seq_run = (state == SEQ_RUN);
  assign seq_drain = (state == SEQ_DRAIN);
  assign load_pending = (state == SEQ_LOAD) && !load_failed;
  assign drain_left = (state == SEQ_DRAIN) && (state_next != SEQ_DRAIN);

  // checks from the first reset on, as in wight_stream_out
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!clamp_release || (state == SEQ_RUN) || (state == SEQ_DRAIN));
      assert (!arr_alive || (state != SEQ_OFF));
    end
  end
`endif

endmodule
