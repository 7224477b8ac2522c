// Wight-CGRA tile: six processing elements, a voting switch, four neighbour ports,
// the mismatch tracker and the context store. Every control and configuration input
// is registered once, and the registered advance enable opens the clock gates of all
// data-path registers, which otherwise hold. The active context sets each element's
// operation and operand sources, the port sources and the duplex or triplex grouping.
module wight_tile
  import wight_pkg::*;
#(
  parameter int NUM_CONTEXTS = CONTEXTS_PER_ELEMENT
) (
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic [LINK_WIDTH-1:0]     nb_n_in,
  input  logic [LINK_WIDTH-1:0]     nb_e_in,
  input  logic [LINK_WIDTH-1:0]     nb_s_in,
  input  logic [LINK_WIDTH-1:0]     nb_w_in,
  output logic [LINK_WIDTH-1:0]     nb_n_out,
  output logic [LINK_WIDTH-1:0]     nb_e_out,
  output logic [LINK_WIDTH-1:0]     nb_s_out,
  output logic [LINK_WIDTH-1:0]     nb_w_out,
  input  logic                      cfg_valid,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_data,
  input  logic                      ctl_adv,
  input  logic [2:0]                ctl_ctx_sel,
  input  logic [NUM_ELEMENTS-1:0]   ctl_dem_mask,
  input  logic [3:0]                ctl_threshold,
  output logic                      st_dup_mismatch,
  output logic [NUM_ELEMENTS-1:0]   st_outvote,
  output logic [NUM_ELEMENTS-1:0]   st_demote_req,
  output logic [NUM_PAIRS-1:0]      st_pair_alarm,
  output logic                      st_set_lost,
  output logic                      st_unchecked,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  logic                    local_reset;
  logic                    adv_q;
  logic [2:0]              ctx_sel_q;
  logic [NUM_ELEMENTS-1:0] dem_mask_q;
  logic [3:0]              threshold_q;

  logic [CFG_DATA_WIDTH-1:0]              write_data;
  logic [NUM_CONTEXTS-1:0][1:0][3:0]      element_slice_write;
  logic [NUM_CONTEXTS-1:0]                tile_record_write;
  logic [NUM_ELEMENTS-1:0]                clear_element_count;
  logic [NUM_PAIRS-1:0]                   clear_pair_count;
  logic                                   datapath_clear;
  logic                                   datapath_zero;
  logic                                   datapath_enable;
  logic                                   check_enable;

  logic [NUM_ELEMENTS-1:0][ELEM_RECORD_WIDTH-1:0] element_record;
  logic [TILE_RECORD_WIDTH-1:0]                   tile_record;
  logic [1:0]                                     mode;
  logic [3:0]                                     port_enable;
  logic [NUM_ELEMENTS-1:0]                        element_enable;

  logic [NUM_SOURCES-1:0][LINK_WIDTH-1:0] source_word;
  logic [NUM_OUTPUTS-1:0][3:0]            output_select;
  logic [NUM_OUTPUTS-1:0][LINK_WIDTH-1:0] voted_word;
  logic [NUM_ELEMENTS-1:0][LINK_WIDTH-1:0] result;
  logic [NUM_ELEMENTS-1:0][LINK_WIDTH-1:0] forward;
  logic [NUM_ELEMENTS-1:0][ACC_WIDTH-1:0]  accumulator_next;
  logic [NUM_ELEMENTS-1:0][1:0]            partner_select;
  logic [3:0][LINK_WIDTH-1:0]             port_word;
  logic [3:0][LINK_WIDTH-1:0]             link_out;

  logic [NUM_ELEMENTS-1:0] outvote_event;
  logic                    mismatch_event;
  logic [NUM_PAIRS-1:0]    pair_event;

  // The reset input has a late budget and reaches every register, so the bulk of the
  // tile takes it one cycle later from its own register. The input registers take it
  // directly, so a transfer in the first cycle after reset is not lost. A clear command
  // shares the data path's register, which keeps its wide fan-out off the decode.
  always_ff @(posedge clk_core) begin
    local_reset <= !rst_n;
    datapath_zero <= !rst_n || datapath_clear;
  end

  // control inputs
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      adv_q <= 1'b0;
      ctx_sel_q <= '0;
      dem_mask_q <= '0;
      threshold_q <= '0;
    end else begin
      adv_q <= ctl_adv;
      ctx_sel_q <= ctl_ctx_sel;
      dem_mask_q <= ctl_dem_mask;
      threshold_q <= ctl_threshold;
    end
  end

  // configuration
  wight_cfg_slave #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_cfg_slave (
    .clk(clk_core),
    .rst_n(rst_n),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .write_data(write_data),
    .element_slice_write(element_slice_write),
    .tile_record_write(tile_record_write),
    .clear_element_count(clear_element_count),
    .clear_pair_count(clear_pair_count),
    .datapath_clear(datapath_clear)
  );

  wight_context_store #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_context_store (
    .clk(clk_core),
    .scan_en(scan_en),
    .element_slice_write(element_slice_write),
    .tile_record_write(tile_record_write),
    .write_data(write_data),
    .context_select(ctx_sel_q),
    .element_record(element_record),
    .tile_record(tile_record)
  );

  // data-path steps
  // Reset and a clear open the clock gates too, so both take effect with adv low.
  // A clearing cycle is no checked slot, because its operands are discarded.
  assign datapath_enable = adv_q || datapath_zero;
  assign check_enable = adv_q && !datapath_zero;

  // tile record
  assign mode = tile_record[TR_MODE_LSB +: 2];
  assign port_enable[0] = tile_record[TR_EN_N_BIT];
  assign port_enable[1] = tile_record[TR_EN_E_BIT];
  assign port_enable[2] = tile_record[TR_EN_S_BIT];
  assign port_enable[3] = tile_record[TR_EN_W_BIT];
  assign output_select[OUT_N] = tile_record[TR_SEL_N_LSB +: 4];
  assign output_select[OUT_E] = tile_record[TR_SEL_E_LSB +: 4];
  assign output_select[OUT_S] = tile_record[TR_SEL_S_LSB +: 4];
  assign output_select[OUT_W] = tile_record[TR_SEL_W_LSB +: 4];

  // elements
  for (genvar e = 0; e < NUM_ELEMENTS; e++) begin : g_element
    localparam int FIRST = 3 * (e / 3);
    localparam int PARTNER0 = (e == FIRST) ? FIRST + 1 : FIRST;
    localparam int PARTNER1 = (e == FIRST + 2) ? FIRST + 1 : FIRST + 2;

    logic [ELEM_RECORD_WIDTH-1:0] record;

    assign record = element_record[e];
    assign output_select[2*e] = record[ER_SEL_A_LSB +: 4];
    assign output_select[2*e+1] = record[ER_SEL_B_LSB +: 4];
    assign element_enable[e] = record[ER_EN_BIT];

    wight_element u_element (
      .clk(clk_core),
      .scan_en(scan_en),
      .datapath_enable(datapath_enable),
      .datapath_zero(datapath_zero),
      .op(record[ER_OP_LSB +: 4]),
      .coef(record[ER_COEF_LSB +: DATA_WIDTH]),
      .shift(record[ER_SHIFT_LSB +: 5]),
      .round(record[ER_ROUND_BIT]),
      .b_zero(record[ER_B_ZERO_BIT]),
      .operand_a_in(voted_word[2*e]),
      .operand_b_in(voted_word[2*e+1]),
      .partner_select(partner_select[e]),
      .partner_accumulator({accumulator_next[PARTNER1], accumulator_next[PARTNER0]}),
      .accumulator_next(accumulator_next[e]),
      .result(result[e]),
      .forward(forward[e])
    );

    assign source_word[SRC_RESULT0 + e] = result[e];
    assign source_word[SRC_FWD0 + e] = forward[e];
  end

  // neighbour ports
  wight_ports u_ports (
    .clk(clk_core),
    .scan_en(scan_en),
    .datapath_enable(datapath_enable),
    .datapath_zero(datapath_zero),
    .link_in({nb_w_in, nb_s_in, nb_e_in, nb_n_in}),
    .voted_word(voted_word[OUT_W:OUT_N]),
    .port_enable(port_enable),
    .port_word(port_word),
    .link_out(link_out)
  );

  assign source_word[SRC_W:SRC_N] = port_word;
  assign nb_n_out = link_out[0];
  assign nb_e_out = link_out[1];
  assign nb_s_out = link_out[2];
  assign nb_w_out = link_out[3];

  // switch and voters
  wight_switch u_switch (
    .clk(clk_core),
    .source_word(source_word),
    .output_select(output_select),
    .mode(mode),
    .demoted(dem_mask_q),
    .check_enable(check_enable),
    .voted_word(voted_word),
    .outvote(outvote_event),
    .mismatch(mismatch_event),
    .pair_mismatch(pair_event)
  );

  // tracker and status
  wight_tracker u_tracker (
    .clk(clk_core),
    .rst_n(!local_reset),
    .outvote_event(outvote_event),
    .mismatch_event(mismatch_event),
    .pair_event(pair_event),
    .clear_element_count(clear_element_count),
    .clear_pair_count(clear_pair_count),
    .threshold(threshold_q),
    .mode(mode),
    .element_enable(element_enable),
    .demoted(dem_mask_q),
    .datapath_enable(datapath_enable),
    .partner_select(partner_select),
    .st_dup_mismatch(st_dup_mismatch),
    .st_outvote(st_outvote),
    .st_demote_req(st_demote_req),
    .st_pair_alarm(st_pair_alarm),
    .st_set_lost(st_set_lost),
    .st_unchecked(st_unchecked)
  );

  // The scan chains are stitched after placement
  assign scan_out = '0;

endmodule
