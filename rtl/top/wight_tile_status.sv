// Status of the eight tiles, registered once behind their clamps
module wight_tile_status (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      dup_mismatch,
  input  logic [7:0][5:0] demote_req,
  input  logic [7:0][2:0] pair_alarm,
  input  logic [7:0]      set_lost,
  input  logic [7:0]      unchecked,

  output logic            mismatch_any,
  output logic            set_lost_any,
  output logic [47:0]     demote_req_q,
  output logic [23:0]     pair_alarm_q,
  output logic [7:0]      set_lost_q,
  output logic [7:0]      unchecked_q
);

  logic [7:0] dup_mismatch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dup_mismatch_q <= 8'd0;
      demote_req_q <= 48'd0;
      pair_alarm_q <= 24'd0;
      set_lost_q <= 8'd0;
      unchecked_q <= 8'd0;
    end else begin
      dup_mismatch_q <= dup_mismatch;
      demote_req_q <= demote_req;
      pair_alarm_q <= pair_alarm;
      set_lost_q <= set_lost;
      unchecked_q <= unchecked;
    end
  end

  assign mismatch_any = |dup_mismatch_q;
  assign set_lost_any = |set_lost_q;

endmodule
