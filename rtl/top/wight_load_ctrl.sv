// Load controller: takes one load or tile command at a time from the sequencer, the flow controller
// or the health table, hands it to the four context channels together and reports when all are done.
// Requests are served by priority: the LOAD state's load, then the flow controller's abort and flushed
// loads, then strike reloads and tracker clears, and last the loads of inactive contexts. A load that
// meets an uncorrectable word is stopped in every channel, while a strike reload skips the word.
module wight_load_ctrl #(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       live,
  input  logic       mem_valid,
  input  logic       active_dirty,
  input  logic [2:0] active_ctx,

  input  logic       seq_req,
  output logic       seq_done,

  input  logic       flow_req,
  input  logic       flow_req_clear,
  input  logic [2:0] flow_req_ctx,
  input  logic [7:0] flow_req_tiles,
  output logic       flow_done,

  input  logic       direct_req,
  input  logic [2:0] direct_ctx,
  input  logic [7:0] direct_tiles,
  output logic       direct_done,

  input  logic       strike_req,
  input  logic [2:0] strike_tile,
  input  logic [2:0] strike_element,
  output logic       strike_done,

  input  logic       tracker_clear,

  output logic       job_error,

  output logic       job_start,
  output logic [2:0] job_ctx_first,
  output logic [2:0] job_ctx_last,
  output logic [7:0] job_tiles,
  output logic       job_words,
  output logic       job_stop,
  output logic       job_cancel,
  output logic       job_command,
  output logic [1:0] job_command_beat,
  output logic [8:0] job_command_data,
  input  logic [3:0] channel_busy,
  input  logic [3:0] channel_error,

  output logic [7:0] dirty_clear,
  output logic       busy
);

  import wight_pkg::*;

  localparam logic [31:0] CONTEXTS_WORD = NUM_CONTEXTS - 1;
  localparam logic [2:0] LAST_CONTEXT = CONTEXTS_WORD[2:0];

  localparam logic [1:0] S_IDLE = 2'd0;
  localparam logic [1:0] S_START = 2'd1;
  localparam logic [1:0] S_WAIT = 2'd2;
  localparam logic [1:0] S_DONE = 2'd3;

  localparam logic [2:0] G_SEQ = 3'd0;
  localparam logic [2:0] G_FLOW = 3'd1;
  localparam logic [2:0] G_STRIKE = 3'd2;
  localparam logic [2:0] G_CLEAR = 3'd3;
  localparam logic [2:0] G_DIRECT = 3'd4;

  logic [1:0] state;
  logic [2:0] granted;
  logic       finished;
  logic       clear_pending;

  // Done is a state of its own, so a requester drops its request before the next grant.
  assign job_start = (state == S_START);
  assign finished = (state == S_DONE);
  assign job_error = |channel_error;
  assign job_cancel = (state == S_WAIT) && job_stop && job_error;
  assign seq_done = finished && (granted == G_SEQ);
  assign flow_done = finished && (granted == G_FLOW);
  assign direct_done = finished && (granted == G_DIRECT);
  assign strike_done = finished && (granted == G_STRIKE);
  assign busy = (state != S_IDLE);

  // A load of a context into all eight tiles clears the context's dirty flag as it starts.
  always_comb begin
    dirty_clear = 8'd0;
    for (int c = 0; c < 8; c++) begin
      if ((c[2:0] >= job_ctx_first) && (c[2:0] <= job_ctx_last)) begin
        dirty_clear[c] = job_start && job_words && (job_tiles == 8'hFF);
      end
    end
  end

  // TRACKER_CLEAR of every count in every tile, after a HEALTH_CLEAR in RUN
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      clear_pending <= 1'b0;
    end else if (tracker_clear) begin
      clear_pending <= 1'b1;
    end else if (job_start && (granted == G_CLEAR)) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      state <= S_IDLE;
      granted <= G_SEQ;
      job_ctx_first <= 3'd0;
      job_ctx_last <= 3'd0;
      job_tiles <= 8'd0;
      job_words <= 1'b0;
      job_stop <= 1'b0;
      job_command <= 1'b0;
      job_command_beat <= 2'd0;
      job_command_data <= 9'd0;
    end else begin
      case (state)
        S_IDLE: begin
          if (seq_req) begin
            granted <= G_SEQ;
            job_ctx_first <= 3'd0;
            job_ctx_last <= LAST_CONTEXT;
            job_tiles <= 8'hFF;
            job_words <= 1'b1;
            job_stop <= 1'b1;
            job_command <= 1'b0;
            state <= S_START;
          end else if (flow_req) begin
            granted <= G_FLOW;
            job_ctx_first <= flow_req_ctx;
            job_ctx_last <= flow_req_ctx;
            job_tiles <= flow_req_tiles;
            job_words <= !flow_req_clear;
            job_stop <= 1'b1;
            job_command <= flow_req_clear;
            job_command_beat <= CMD_DATAPATH_CLEAR;
            job_command_data <= 9'd0;
            state <= S_START;
          end else if (strike_req && mem_valid && !active_dirty) begin
            granted <= G_STRIKE;
            job_ctx_first <= active_ctx;
            job_ctx_last <= active_ctx;
            job_tiles <= 8'd1 << strike_tile;
            job_words <= 1'b1;
            job_stop <= 1'b0;
            job_command <= 1'b1;
            job_command_beat <= CMD_TRACKER_CLEAR;
            job_command_data <= 9'd1 << strike_element;
            state <= S_START;
          end else if (clear_pending) begin
            granted <= G_CLEAR;
            job_tiles <= 8'hFF;
            job_words <= 1'b0;
            job_stop <= 1'b0;
            job_command <= 1'b1;
            job_command_beat <= CMD_TRACKER_CLEAR;
            job_command_data <= 9'h1FF;
            state <= S_START;
          end else if (direct_req) begin
            granted <= G_DIRECT;
            job_ctx_first <= direct_ctx;
            job_ctx_last <= direct_ctx;
            job_tiles <= direct_tiles;
            job_words <= 1'b1;
            job_stop <= 1'b1;
            job_command <= 1'b0;
            state <= S_START;
          end
        end
        S_START: begin
          state <= S_WAIT;
        end
        S_WAIT: begin
          if (channel_busy == 4'd0) begin
            state <= S_DONE;
          end
        end
        default: begin
          state <= S_IDLE;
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
      assert (!(job_start && (channel_busy != 4'd0)));
    end
  end
`endif

endmodule
