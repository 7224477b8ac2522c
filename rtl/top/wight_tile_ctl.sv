// Control registers that drive the tiles, parked at zero while the array is off
module wight_tile_ctl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            live,
  input  logic            mask_enable,
  input  logic [2:0]      active_ctx,
  input  logic [47:0]     health,
  input  logic [3:0]      threshold,

  output logic [2:0]      ctx_sel,
  output logic [7:0][5:0] dem_mask,
  output logic [3:0]      threshold_q
);

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      ctx_sel <= 3'd0;
      threshold_q <= 4'd0;
    end else begin
      ctx_sel <= active_ctx;
      threshold_q <= threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mask_enable) begin
      dem_mask <= '0;
    end else begin
      dem_mask <= health;
    end
  end

endmodule
