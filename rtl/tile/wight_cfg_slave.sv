// Configuration port: input registers, context slice writes and commands
module wight_cfg_slave
  import wight_pkg::*;
#(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                cfg_valid,
  input  logic [CFG_ADDR_WIDTH-1:0]           cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]           cfg_data,
  output logic [CFG_DATA_WIDTH-1:0]           write_data,
  output logic [NUM_CONTEXTS-1:0][1:0][3:0]   element_slice_write,
  output logic [NUM_CONTEXTS-1:0]             tile_record_write,
  output logic [NUM_ELEMENTS-1:0]             clear_element_count,
  output logic [NUM_PAIRS-1:0]                clear_pair_count,
  output logic                                datapath_clear
);

  logic                      valid_q;
  logic [CFG_ADDR_WIDTH-1:0] addr_q;
  logic [2:0]                context_index;
  logic [1:0]                part;
  logic [1:0]                beat;
  logic                      command;
  logic                      tracker_clear;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      addr_q <= '0;
      write_data <= '0;
    end else begin
      valid_q <= cfg_valid;
      addr_q <= cfg_addr;
      write_data <= cfg_data;
    end
  end

  assign context_index = addr_q[6:4];
  assign part = addr_q[3:2];
  assign beat = addr_q[1:0];

  // context writes
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    localparam logic [2:0] CONTEXT_INDEX = c;

    for (genvar p = 0; p < 2; p++) begin : g_part
      localparam logic [1:0] PART_INDEX = p;

      for (genvar b = 0; b < 4; b++) begin : g_beat
        localparam logic [1:0] BEAT_INDEX = b;

        assign element_slice_write[c][p][b] = valid_q && (context_index == CONTEXT_INDEX)
                                              && (part == PART_INDEX) && (beat == BEAT_INDEX);
      end
    end

    // Beats 1 to 3 of the tile part carry only zero padding
    assign tile_record_write[c] = valid_q && (context_index == CONTEXT_INDEX)
                                  && (part == PART_TILE) && (beat == 2'd0);
  end

  // commands
  assign command = valid_q && (part == PART_COMMAND);
  assign tracker_clear = command && (beat == CMD_TRACKER_CLEAR);
  assign clear_element_count = tracker_clear ? write_data[5:0] : '0;
  assign clear_pair_count = tracker_clear ? write_data[8:6] : '0;
  assign datapath_clear = command && (beat == CMD_DATAPATH_CLEAR);

endmodule
