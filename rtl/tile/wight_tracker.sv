// Mismatch tracker and status registers of the tile.
// Voter events of checked slots are registered as the outvote and mismatch pulses, and
// the pulses step saturating counts per element and per duplex pair one cycle later.
// Counts are compared with the threshold and the set health of the active context is
// judged from the demotion mask, each into a status register. In triplex, a count clear
// also starts an accumulator repair of the element from a partner that agreed with the
// vote, which lasts three steps and keeps those steps' outvotes out of the count.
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
  input  logic                    datapath_enable,
  output logic [NUM_ELEMENTS-1:0][1:0] partner_select,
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
  logic                                triplex;
  logic [NUM_ELEMENTS-1:0][1:0]        repair_steps;
  logic [NUM_ELEMENTS-1:0]             donor;
  logic [NUM_ELEMENTS-1:0][1:0]        partner_donor;
  logic [NUM_ELEMENTS-1:0]             repair_start;
  logic [NUM_ELEMENTS-1:0]             repairing;
  logic [NUM_ELEMENTS-1:0]             repaired_step;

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
      end else if (st_outvote[e] && !repaired_step[e] && (element_count[e] != 4'hf)) begin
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

  // accumulator repair
  // A donor is never named by the same clear and never in a repair itself, so a clear of
  // several members of one set cannot copy a sum that is being overwritten in that step.
  assign triplex = (mode == MODE_TRIPLEX);

  for (genvar e = 0; e < NUM_ELEMENTS; e++) begin : g_repair
    localparam int FIRST = 3 * (e / 3);
    localparam int PARTNER0 = (e == FIRST) ? FIRST + 1 : FIRST;
    localparam int PARTNER1 = (e == FIRST + 2) ? FIRST + 1 : FIRST + 2;

    assign donor[e] = triplex && !demoted[e] && !clear_element_count[e] && (repair_steps[e] == 2'd0);
    assign partner_donor[e] = {donor[PARTNER1], donor[PARTNER0]};
    assign repair_start[e] = clear_element_count[e] && (partner_donor[e] != 2'b00);
    assign repairing[e] = repair_start[e] || (repair_steps[e] != 2'd0);
    assign partner_select[e][0] = repairing[e] && partner_donor[e][0];
    assign partner_select[e][1] = repairing[e] && !partner_donor[e][0] && partner_donor[e][1];

    // Steps left after this cycle, counting this cycle when it is a step
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        repair_steps[e] <= 2'd0;
      end else if (repair_start[e]) begin
        repair_steps[e] <= datapath_enable ? 2'd2 : 2'd3;
      end else if ((repair_steps[e] != 2'd0) && datapath_enable) begin
        repair_steps[e] <= repair_steps[e] - 2'd1;
      end
    end

    // lines up with the outvote pulse of the same step
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        repaired_step[e] <= 1'b0;
      end else begin
        repaired_step[e] <= datapath_enable && (partner_select[e] != 2'b00);
      end
    end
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
