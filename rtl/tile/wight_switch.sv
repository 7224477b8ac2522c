// Tile switch: sixteen sources to sixteen voted outputs.
// Each output picks its source through a 16-way multiplexer. When the source is a result
// or forward register of an element in a duplex or triplex set of the active mode, the
// words of the same kind from every member of that set come through small fixed
// multiplexers, and the output's voter outvotes or compares them. How each set votes
// follows from the mode and the demotion mask alone, so it is decoded and registered
// per set, and only the source decode remains in front of the multiplexers.
module wight_switch
  import wight_pkg::*;
(
  input  logic                                   clk,
  input  logic [NUM_SOURCES-1:0][LINK_WIDTH-1:0] source_word,
  input  logic [NUM_OUTPUTS-1:0][3:0]            output_select,
  input  logic [1:0]                             mode,
  input  logic [NUM_ELEMENTS-1:0]                demoted,
  input  logic                                   check_enable,
  output logic [NUM_OUTPUTS-1:0][LINK_WIDTH-1:0] voted_word,
  output logic [NUM_ELEMENTS-1:0]                outvote,
  output logic                                   mismatch,
  output logic [NUM_PAIRS-1:0]                   pair_mismatch
);

  // sets: pairs {E0,E1} {E2,E3} {E4,E5}, then triples {E0,E1,E2} {E3,E4,E5}
  localparam int NUM_SETS = 5;
  localparam int NUM_TRIPLES = 2;
  localparam int SET_TRIPLE0 = 3;
  localparam int SET_TRIPLE1 = 4;

  logic                     duplex_q;
  logic                     triplex_q;
  logic [NUM_SETS-1:0]      set_active;
  logic [NUM_SETS-1:0][2:0] set_healthy;
  logic [NUM_SETS-1:0][3:0] set_choice;
  logic [NUM_SETS-1:0]      set_triple;
  logic [NUM_SETS-1:0][2:0] set_pair;

  logic [NUM_OUTPUTS-1:0][NUM_ELEMENTS-1:0] output_outvote;
  logic [NUM_OUTPUTS-1:0]                   output_mismatch;
  logic [NUM_OUTPUTS-1:0][NUM_PAIRS-1:0]    output_pair_mismatch;

  // set control
  // Registered, so the mode and the demotion mask reach the voters one cycle after the
  // rest of the tile sees them. A pair never takes the majority or a third member.
  always_ff @(posedge clk) begin
    duplex_q <= (mode == MODE_DUPLEX);
    triplex_q <= (mode == MODE_TRIPLEX);
  end

  for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_pair_set
    logic [1:0] healthy;
    logic [1:0] healthy_q;
    logic       second_q;
    logic       compare_q;

    assign healthy = (mode == MODE_DUPLEX) ? ~demoted[2*p +: 2] : 2'b00;

    always_ff @(posedge clk) begin
      healthy_q <= healthy;
      second_q <= healthy[1] & ~healthy[0];
      compare_q <= &healthy;
    end

    assign set_active[p] = duplex_q;
    assign set_healthy[p] = {1'b0, healthy_q};
    assign set_choice[p] = {2'b00, second_q, healthy_q[0]};
    assign set_triple[p] = 1'b0;
    assign set_pair[p] = {2'b00, compare_q};
  end

  for (genvar t = 0; t < NUM_TRIPLES; t++) begin : g_triple_set
    logic [2:0] healthy;
    logic [3:0] choice;
    logic [2:0] pair;
    logic [2:0] healthy_q;
    logic [3:0] choice_q;
    logic [2:0] pair_q;

    assign healthy = (mode == MODE_TRIPLEX) ? ~demoted[3*t +: 3] : 3'b000;

    always_comb begin
      if (healthy == 3'b111) begin
        choice = 4'b1000;
      end else if (healthy[0]) begin
        choice = 4'b0001;
      end else if (healthy[1]) begin
        choice = 4'b0010;
      end else if (healthy[2]) begin
        choice = 4'b0100;
      end else begin
        choice = 4'b0000;
      end
    end

    always_comb begin
      unique case (healthy)
        3'b011:  pair = 3'b001;
        3'b101:  pair = 3'b010;
        3'b110:  pair = 3'b100;
        default: pair = 3'b000;
      endcase
    end

    always_ff @(posedge clk) begin
      healthy_q <= healthy;
      choice_q <= choice;
      pair_q <= pair;
    end

    assign set_active[SET_TRIPLE0 + t] = triplex_q;
    assign set_healthy[SET_TRIPLE0 + t] = healthy_q;
    assign set_choice[SET_TRIPLE0 + t] = choice_q;
    assign set_triple[SET_TRIPLE0 + t] = choice_q[3];
    assign set_pair[SET_TRIPLE0 + t] = pair_q;
  end

  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_output
    logic [3:0]                              select;
    logic                                    is_forward;
    logic [NUM_SETS-1:0]                     in_set;
    logic [NUM_SETS-1:0]                     hit;
    logic [NUM_ELEMENTS-1:0][LINK_WIDTH-1:0] kind_word;
    logic [2:0][LINK_WIDTH-1:0]              member;
    logic [3:0]                              choice;
    logic [2:0]                              healthy;
    logic                                    triple_check;
    logic [2:0]                              pair_check;
    logic [2:0]                              outvoted;
    logic                                    voter_mismatch;

    // source decode
    assign select = output_select[o];
    assign is_forward = (select >= SRC_FWD0) & (select < SRC_N);

    // sets holding the source, bits in the order T1 T0 P2 P1 P0
    always_comb begin
      unique case (select)
        4'd0, 4'd1, 4'd6, 4'd7: in_set = 5'b01001;
        4'd2, 4'd8:             in_set = 5'b01010;
        4'd3, 4'd9:             in_set = 5'b10010;
        4'd4, 4'd5, 4'd10, 4'd11: in_set = 5'b10100;
        default:                in_set = 5'b00000;
      endcase
    end

    assign hit = in_set & set_active;

    always_comb begin
      choice = '0;
      healthy = '0;
      triple_check = 1'b0;
      pair_check = '0;
      for (int s = 0; s < NUM_SETS; s++) begin
        if (in_set[s]) begin
          choice = choice | set_choice[s];
          healthy = healthy | set_healthy[s];
          triple_check = triple_check | set_triple[s];
          pair_check = pair_check | set_pair[s];
        end
      end
    end

    // same kind from every element
    for (genvar e = 0; e < NUM_ELEMENTS; e++) begin : g_kind
      assign kind_word[e] = is_forward ? source_word[SRC_FWD0 + e] : source_word[SRC_RESULT0 + e];
    end

    // set members in element order
    always_comb begin
      member[0] = ({LINK_WIDTH{hit[0] | hit[3]}} & kind_word[0])
                | ({LINK_WIDTH{hit[1]}} & kind_word[2])
                | ({LINK_WIDTH{hit[2]}} & kind_word[4])
                | ({LINK_WIDTH{hit[4]}} & kind_word[3]);
      member[1] = ({LINK_WIDTH{hit[0] | hit[3]}} & kind_word[1])
                | ({LINK_WIDTH{hit[1]}} & kind_word[3])
                | ({LINK_WIDTH{hit[2]}} & kind_word[5])
                | ({LINK_WIDTH{hit[4]}} & kind_word[4]);
      member[2] = ({LINK_WIDTH{hit[3]}} & kind_word[2])
                | ({LINK_WIDTH{hit[4]}} & kind_word[5]);
    end

    wight_voter u_voter (
      .selected(source_word[select]),
      .member(member),
      .choice(choice),
      .healthy(healthy),
      .triple_check(triple_check),
      .pair_check(pair_check),
      .check_enable(check_enable),
      .voted(voted_word[o]),
      .outvoted(outvoted),
      .mismatch(voter_mismatch)
    );

    // events by element and pair
    assign output_outvote[o][2:0] = in_set[SET_TRIPLE0] ? outvoted : 3'b000;
    assign output_outvote[o][5:3] = in_set[SET_TRIPLE1] ? outvoted : 3'b000;
    assign output_mismatch[o] = voter_mismatch;
    assign output_pair_mismatch[o] = hit[NUM_PAIRS-1:0] & {NUM_PAIRS{voter_mismatch}};
  end

  // tile events
  always_comb begin
    outvote = '0;
    pair_mismatch = '0;
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      outvote = outvote | output_outvote[o];
      pair_mismatch = pair_mismatch | output_pair_mismatch[o];
    end
  end

  assign mismatch = |output_mismatch;

endmodule
