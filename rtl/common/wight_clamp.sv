// Isolation clamp on the always-on supply: one kit AND gate per bit, passing 0 while
// enable is low
module wight_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             enable,
  output logic [WIDTH-1:0] out
);

  // An instantiated gate keeps synthesis from merging the clamp into the logic behind it,
  // so every clamp stays a cell of its own that the floorplan can place beside its pin.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_cell (
      .A(in[bit_index]),
      .B(enable),
      .Y(out[bit_index])
    );
  end

endmodule
