// Context records in flip-flops, written by 32-bit slices through clock gates.
// Every context holds two element parts of three 36-bit records and one tile record.
// The records of the selected context are copied into the active record registers on
// every clock, so a write to the active context takes effect on the next cycle.
module wight_context_store
  import wight_pkg::*;
#(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic                                             clk,
  input  logic                                             scan_en,
  input  logic [NUM_CONTEXTS-1:0][1:0][3:0]                element_slice_write,
  input  logic [NUM_CONTEXTS-1:0]                          tile_record_write,
  input  logic [CFG_DATA_WIDTH-1:0]                        write_data,
  input  logic [2:0]                                       context_select,
  output logic [NUM_ELEMENTS-1:0][ELEM_RECORD_WIDTH-1:0]   element_record,
  output logic [TILE_RECORD_WIDTH-1:0]                     tile_record
);

  localparam int PART_WIDTH = 3 * ELEM_RECORD_WIDTH;

  logic [NUM_CONTEXTS-1:0][1:0][PART_WIDTH-1:0]     element_part;
  logic [NUM_CONTEXTS-1:0][TILE_RECORD_WIDTH-1:0]   tile_part;
  logic [1:0][PART_WIDTH-1:0]                       selected_element_part;
  logic [TILE_RECORD_WIDTH-1:0]                     selected_tile_part;

  // record slices, no reset
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    for (genvar p = 0; p < 2; p++) begin : g_part
      for (genvar b = 0; b < 4; b++) begin : g_beat
        localparam int LOW = CFG_DATA_WIDTH * b;
        localparam int WIDTH = (b == 3) ? (PART_WIDTH - LOW) : CFG_DATA_WIDTH;

        logic             gated_clk;
        logic [WIDTH-1:0] slice;

        wight_icg u_gate (
          .clk(clk),
          .enable(element_slice_write[c][p][b]),
          .test_enable(scan_en),
          .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          slice <= write_data[WIDTH-1:0];
        end

        assign element_part[c][p][LOW +: WIDTH] = slice;
      end
    end

    logic                         tile_clk;
    logic [TILE_RECORD_WIDTH-1:0] tile_slice;

    wight_icg u_tile_gate (
      .clk(clk),
      .enable(tile_record_write[c]),
      .test_enable(scan_en),
      .gated_clk(tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      tile_slice <= write_data[TILE_RECORD_WIDTH-1:0];
    end

    assign tile_part[c] = tile_slice;
  end

  // active context
  // Selecting a context beyond the store gives all-zero records: every element idles
  // and every port output is disabled.
  always_comb begin
    selected_element_part = '0;
    selected_tile_part = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (int'(context_select) == c) begin
        selected_element_part = element_part[c];
        selected_tile_part = tile_part[c];
      end
    end
  end

  // The selected records are registered to keep the context multiplexer out of the
  // switch select path. The array never advances within four cycles of a context change.
  always_ff @(posedge clk) begin
    element_record <= selected_element_part;
    tile_record <= selected_tile_part;
  end

endmodule
