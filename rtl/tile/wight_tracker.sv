// Mismatch tracker and status registers of the tile.
// Voter events of checked slots are registered as the outvote and mismatch pulses, and
// the pulses step saturating counts per element and per duplex pair one cycle later.
// Counts are compared with the threshold and the set health of the active context is
// judged from the demotion mask, each into a status register.
module wight_tracker
  import wight_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [NUM_ELEMENTS-1:0] outvote_event,
  input  logic                    mismatch_event,
  input  logic [NUM_PAIRS-1:0]    pair_event,
  input  logic [NUM_ELEMENTS-1:0] clear_element_count,
  input  logic [NUM_PAIRS-1:0]    clear_pair_count,
  input  logic [3:0]              threshold,
  input  logic [1:0]              mode,
  input  logic [NUM_ELEMENTS-1:0] element_enable,
  input  logic [NUM_ELEMENTS-1:0] demoted,
  output logic                    st_dup_mismatch,
  output logic [NUM_ELEMENTS-1:0] st_outvote,
  output logic [NUM_ELEMENTS-1:0] st_demote_req,
  output logic [NUM_PAIRS-1:0]    st_pair_alarm,
  output logic                    st_set_lost,
  output logic                    st_unchecked
);

  logic [NUM_PAIRS-1:0]                pair_pulse;
  logic [NUM_ELEMENTS-1:0][3:0]        element_count;
  logic [NUM_PAIRS-1:0][3:0]           pair_count;
  logic [NUM_ELEMENTS-1:0]             element_over;
  logic [NUM_PAIRS-1:0]                pair_over;
  logic [NUM_ELEMENTS-1:0][1:0]        set_healthy;
  logic [NUM_ELEMENTS-1:0]             element_lost;
  logic [NUM_ELEMENTS-1:0]             element_unchecked;
  logic                                redundant;

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_outvote <= '0;
      st_dup_mismatch <= 1'b0;
      pair_pulse <= '0;
    end else begin
      st_outvote <= outvote_event;
      st_dup_mismatch <= mismatch_event;
      pair_pulse <= pair_event;
    end
  end

  // saturating counts
  for (genvar e = 0; e < NUM_ELEMENTS; e++) begin : g_element_count
    always_ff @(posedge clk) begin
      if (!rst_n || clear_element_count[e]) begin
        element_count[e] <= '0;
      end else if (st_outvote[e] && (element_count[e] != 4'hf)) begin
        element_count[e] <= element_count[e] + 4'd1;
      end
    end

    assign element_over[e] = (threshold != 4'd0) && (element_count[e] >= threshold);
  end

  for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_pair_count
    always_ff @(posedge clk) begin
      if (!rst_n || clear_pair_count[p]) begin
        pair_count[p] <= '0;
      end else if (pair_pulse[p] && (pair_count[p] != 4'hf)) begin
        pair_count[p] <= pair_count[p] + 4'd1;
      end
    end

    assign pair_over[p] = (threshold != 4'd0) && (pair_count[p] >= threshold);
  end

  // healthy members of each element's set
  assign redundant = (mode == MODE_DUPLEX) || (mode == MODE_TRIPLEX);

  always_comb begin
    for (int e = 0; e < NUM_ELEMENTS; e++) begin
      set_healthy[e] = {1'b0, ~demoted[e]};
    end
    if (mode == MODE_DUPLEX) begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        set_healthy[2*p] = {1'b0, ~demoted[2*p]} + {1'b0, ~demoted[2*p+1]};
        set_healthy[2*p+1] = set_healthy[2*p];
      end
    end else if (mode == MODE_TRIPLEX) begin
      for (int t = 0; t < 2; t++) begin
        set_healthy[3*t] = {1'b0, ~demoted[3*t]} + {1'b0, ~demoted[3*t+1]} + {1'b0, ~demoted[3*t+2]};
        set_healthy[3*t+1] = set_healthy[3*t];
        set_healthy[3*t+2] = set_healthy[3*t];
      end
    end
  end

  for (genvar e = 0; e < NUM_ELEMENTS; e++) begin : g_set_state
    assign element_lost[e] = element_enable[e] && (set_healthy[e] == 2'd0);
    assign element_unchecked[e] = element_enable[e] && redundant && (set_healthy[e] == 2'd1);
  end

  // status levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_demote_req <= '0;
      st_pair_alarm <= '0;
      st_set_lost <= 1'b0;
      st_unchecked <= 1'b0;
    end else begin
      st_demote_req <= element_over;
      st_pair_alarm <= pair_over;
      st_set_lost <= |element_lost;
      st_unchecked <= |element_unchecked;
    end
  end

endmodule
