// Context memory wrapper: one 256x128 single-port SRAM, or two 256x64 halves with WIGHT_CTX_W64
module wight_sram (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

`ifdef WIGHT_CTX_W64
  // two 64-bit halves of one word
  fakeram_256x64 u_half_lo (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data[63:0]),
    .rd_out(read_data[63:0])
  );

  fakeram_256x64 u_half_hi (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data[127:64]),
    .rd_out(read_data[127:64])
  );
`else
  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );
`endif

endmodule
