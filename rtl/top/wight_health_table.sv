// Health table: one demotion bit per element in three copies, each rewritten every cycle with the
// majority of the three so that a single upset is gone on the next cycle. A tile's demotion request
// must stay high for HOLD_OFF cycles without a cut before it counts. The first time it counts the
// element gets a strike and its tile's active context is reloaded, and the second time it is demoted.
module wight_health_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] demote_req,
  input  logic        cut,
  input  logic        clear,

  output logic        strike_req,
  output logic [2:0]  strike_tile,
  output logic [2:0]  strike_element,
  input  logic        strike_done,

  output logic [47:0] health,
  output logic [47:0] strikes,
  output logic        demoted
);

  localparam logic [31:0] HOLD_OFF_WORD = wight_pkg::HOLD_OFF_CYCLES - 1;
  localparam logic [7:0] HOLD_OFF_LAST = HOLD_OFF_WORD[7:0];

  logic [47:0] copy_a;
  logic [47:0] copy_b;
  logic [47:0] copy_c;
  logic [47:0] set_mask;
  logic [47:0] demote_mask;
  logic [7:0][7:0] set_grid;

  logic            watch_valid;
  logic [2:0]      watch_tile;
  logic [2:0]      watch_element;
  logic [7:0]      timer;
  logic [7:0][5:0] candidates;
  logic [7:0][5:0] strike_bits;
  logic [7:0][7:0] strike_grid;
  logic [7:0][7:0] candidate_grid;
  logic            candidate_valid;
  logic [2:0]      candidate_tile;
  logic [2:0]      candidate_element;
  logic            watched_high;
  logic            watched_struck;
  logic            act;
  logic            act_q;
  logic [2:0]      act_tile;
  logic [2:0]      act_element;
  logic            act_struck;

  // majority and the three copies
  assign health = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      copy_a <= '0;
    end else begin
      copy_a <= health | demote_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      copy_b <= '0;
    end else begin
      copy_b <= health | demote_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      copy_c <= '0;
    end else begin
      copy_c <= health | demote_mask;
    end
  end

  // lowest pending request
  assign candidates = demote_req & ~health;
  assign strikes = strike_bits;

  always_comb begin
    candidate_valid = 1'b0;
    candidate_tile = 3'd0;
    candidate_element = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      for (int e = 5; e >= 0; e--) begin
        if (candidates[t][e]) begin
          candidate_valid = 1'b1;
          candidate_tile = t[2:0];
          candidate_element = e[2:0];
        end
      end
    end
  end

  // Rows padded to eight bits, so the element index never reads past a row
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      candidate_grid[t] = {2'b00, candidates[t]};
      strike_grid[t] = {2'b00, strike_bits[t]};
    end
  end

  // hold-off
  assign watched_high = candidate_grid[watch_tile][watch_element];
  assign watched_struck = strike_grid[watch_tile][watch_element];
  assign act = watch_valid && !strike_req && !act_q && (timer == HOLD_OFF_LAST) && watched_high && !cut;

  always_ff @(posedge clk) begin
    if (!rst_n || clear || cut) begin
      watch_valid <= 1'b0;
      watch_tile <= 3'd0;
      watch_element <= 3'd0;
      timer <= 8'd0;
    end else if (strike_req) begin
      if (strike_done) begin
        watch_valid <= 1'b0;
      end
    end else if (!watch_valid || !watched_high || act) begin
      watch_valid <= candidate_valid && !act;
      watch_tile <= candidate_tile;
      watch_element <= candidate_element;
      timer <= 8'd0;
    end else begin
      timer <= timer + 8'd1;
    end
  end

  // Act one cycle later from registered copies, so the selection does not fan out to the table.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      act_q <= 1'b0;
      act_tile <= 3'd0;
      act_element <= 3'd0;
      act_struck <= 1'b0;
    end else begin
      act_q <= act;
      act_tile <= watch_tile;
      act_element <= watch_element;
      act_struck <= watched_struck;
    end
  end

  always_comb begin
    set_grid = '0;
    if (act_q && !cut) begin
      set_grid[act_tile][act_element] = 1'b1;
    end
    for (int t = 0; t < 8; t++) begin
      set_mask[6*t +: 6] = set_grid[t][5:0];
    end
  end

  assign demoted = act_q && act_struck && !cut && !clear;
  assign demote_mask = act_struck ? set_mask : 48'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      strike_bits <= '0;
      strike_req <= 1'b0;
      strike_tile <= 3'd0;
      strike_element <= 3'd0;
    end else begin
      if (act_q && !act_struck && !cut) begin
        strike_bits <= strike_bits | set_mask;
        strike_req <= 1'b1;
        strike_tile <= act_tile;
        strike_element <= act_element;
      end else if (strike_done || cut) begin
        strike_req <= 1'b0;
      end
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
      assert (!(act && act_q));
      assert (!(strike_req && act));
    end
  end
`endif

endmodule
