// Neighbour link registers, in and out, in the order N, E, S, W
module wight_ports
  import wight_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       datapath_enable,
  input  logic                       datapath_zero,
  input  logic [3:0][LINK_WIDTH-1:0] link_in,
  input  logic [3:0][LINK_WIDTH-1:0] voted_word,
  input  logic [3:0]                 port_enable,
  output logic [3:0][LINK_WIDTH-1:0] port_word,
  output logic [3:0][LINK_WIDTH-1:0] link_out
);

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic                  input_clk;
    logic                  output_clk;
    logic [LINK_WIDTH-1:0] input_register;
    logic [LINK_WIDTH-1:0] output_register;

    wight_icg u_input_gate (
      .clk(clk),
      .enable(datapath_enable),
      .test_enable(scan_en),
      .gated_clk(input_clk)
    );

    wight_icg u_output_gate (
      .clk(clk),
      .enable(datapath_enable),
      .test_enable(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge input_clk) begin
      if (datapath_zero) begin
        input_register <= '0;
      end else begin
        input_register <= link_in[p];
      end
    end

    // A disabled output sends zero words
    always_ff @(posedge output_clk) begin
      if (datapath_zero || !port_enable[p]) begin
        output_register <= '0;
      end else begin
        output_register <= voted_word[p];
      end
    end

    assign port_word[p] = input_register;
    assign link_out[p] = output_register;
  end

endmodule
