// Sequencer state and a dump of the strip's modules from the cut on, for the RTL cut runs
module array_cut_registers;

  logic [2:0] sequencer_state;
  assign sequencer_state = array_cut_tb.dut.u_sequencer.state;

  // every module of the strip but the tile clamps, whose inputs come from the tiles
  initial begin
    string path;
    if (!$value$plusargs("dump=%s", path)) begin
      $fatal(1, "the RTL cut run needs +dump=FILE");
    end
    @(posedge array_cut_tb.checking);
    $dumpfile(path);
    $dumpvars(0, array_cut_tb.dut.u_core_reset, array_cut_tb.dut.u_port_reset, array_cut_tb.dut.u_ahb_reset,
              array_cut_tb.dut.u_sequencer, array_cut_tb.dut.u_tile_clock_gate, array_cut_tb.dut.u_tile_ctl,
              array_cut_tb.dut.u_tile_status, array_cut_tb.dut.u_stream_in, array_cut_tb.dut.u_input_stages,
              array_cut_tb.dut.u_return_stages, array_cut_tb.dut.u_flow_ctrl, array_cut_tb.dut.u_stream_out,
              array_cut_tb.dut.u_health_table, array_cut_tb.dut.u_load_ctrl, array_cut_tb.dut.g_channel[0].u_channel,
              array_cut_tb.dut.g_channel[1].u_channel, array_cut_tb.dut.g_channel[2].u_channel,
              array_cut_tb.dut.g_channel[3].u_channel, array_cut_tb.dut.u_ctx_mem_0, array_cut_tb.dut.u_ctx_mem_1,
              array_cut_tb.dut.u_ctx_mem_2, array_cut_tb.dut.u_ctx_mem_3, array_cut_tb.dut.u_bist,
              array_cut_tb.dut.u_core_regs, array_cut_tb.dut.u_ahb_slave);
  end

endmodule
