// Isolation clamp on the always-on supply: passes 0 while enable is low
module wight_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             enable,
  output logic [WIDTH-1:0] out
);

  assign out = in & {WIDTH{enable}};

endmodule
