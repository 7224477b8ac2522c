// Lane pipeline registers that move only on the array's advance steps
module wight_lane_stages #(
  parameter int STAGES = 3,
  parameter int WIDTH = 65,
  parameter logic [WIDTH-1:0] CLEAR_MASK = '1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             adv,
  input  logic             clear,
  input  logic [WIDTH-1:0] word_in,
  output logic [WIDTH-1:0] word_out
);

  logic             stage_clk;
  logic [WIDTH-1:0] keep_mask;
  logic [STAGES-1:0][WIDTH-1:0] stage_q;

  // A clear also shifts the words, which is harmless because only the masked bits must read 0 after it.
  assign keep_mask = ~(CLEAR_MASK & {WIDTH{clear}});

  wight_icg u_stage_gate (
    .clk(clk),
    .enable(adv | clear),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_q[0] <= word_in & keep_mask;
    for (int s = 1; s < STAGES; s++) begin
      stage_q[s] <= stage_q[s-1] & keep_mask;
    end
  end

  assign word_out = stage_q[STAGES-1];

endmodule
