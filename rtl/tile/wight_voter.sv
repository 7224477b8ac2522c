// 2-of-3 voter and duplex comparator of one switch output
module wight_voter
  import wight_pkg::*;
(
  input  logic [LINK_WIDTH-1:0]      selected,
  input  logic [2:0][LINK_WIDTH-1:0] member,
  input  logic [3:0]                 choice,
  input  logic [2:0]                 healthy,
  input  logic                       triple_check,
  input  logic [2:0]                 pair_check,
  input  logic                       check_enable,
  output logic [LINK_WIDTH-1:0]      voted,
  output logic [2:0]                 outvoted,
  output logic                       mismatch
);

  // choice is one-hot over member 0, member 1, member 2 and the majority, or zero for
  // the selected source alone; pair_check is one-hot over the pairs 01, 02 and 12.

  logic [LINK_WIDTH-1:0] majority;
  logic [LINK_WIDTH-1:0] flip_01;
  logic [LINK_WIDTH-1:0] flip_02;
  logic [LINK_WIDTH-1:0] flip_12;
  logic [2:0]            differs;
  logic [2:0]            pair_differs;
  logic                  one_differs;
  logic                  slot_valid;
  logic                  checked;

  // vote
  assign majority = (member[0] & member[1]) | (member[0] & member[2]) | (member[1] & member[2]);

  always_comb begin
    voted = ({LINK_WIDTH{choice[0]}} & member[0])
          | ({LINK_WIDTH{choice[1]}} & member[1])
          | ({LINK_WIDTH{choice[2]}} & member[2])
          | ({LINK_WIDTH{choice[3]}} & majority)
          | ({LINK_WIDTH{~|choice}} & selected);
  end

  // compare
  // A member disagrees with the bitwise majority exactly where it disagrees with both
  // others, so the pairwise differences serve the outvote and the duplex compare alike.
  assign flip_01 = member[0] ^ member[1];
  assign flip_02 = member[0] ^ member[2];
  assign flip_12 = member[1] ^ member[2];

  assign differs[0] = |(flip_01 & flip_02);
  assign differs[1] = |(flip_01 & flip_12);
  assign differs[2] = |(flip_02 & flip_12);
  assign one_differs = (differs == 3'b001) | (differs == 3'b010) | (differs == 3'b100);

  assign pair_differs[0] = |flip_01;
  assign pair_differs[1] = |flip_02;
  assign pair_differs[2] = |flip_12;

  // checked slot events
  assign slot_valid = |(healthy & {member[2][VALID_BIT], member[1][VALID_BIT], member[0][VALID_BIT]});
  assign checked = check_enable & slot_valid;

  assign outvoted = (checked & triple_check & one_differs) ? differs : 3'b000;
  assign mismatch = checked & ((triple_check & |differs & ~one_differs) | |(pair_check & pair_differs));

endmodule
