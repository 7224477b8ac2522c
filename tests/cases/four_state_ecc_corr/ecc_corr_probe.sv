// Second top beside wight_array_tb: traces the first unknown from a context SRAM to ECC_CORR
module ecc_corr_probe;

  bit bist_seen = 0;
  bit reset_seen = 0;
  bit counter_known = 0;
  bit counter_reported = 0;
  int trace_left [4] = '{0, 0, 0, 0};
  bit traced [4] = '{0, 0, 0, 0};

  // the bench's blank check reads raw words, and BIST if it runs after the core reset
  always @(posedge wight_array_tb.dut.clk_core) begin
    if (wight_array_tb.dut.u_core_regs.mem_state == 2'd1
        && wight_array_tb.dut.u_core_regs.mem_done[wight_array_tb.dut.u_core_regs.mem_channel]
        && wight_array_tb.dut.u_core_regs.mem_read && wight_array_tb.dut.u_core_regs.mem_raw)
      $display("PROBE cycle %0d: raw MEM read, SRAM %0d word %0d gives %h", wight_array_tb.bus.cycle,
               wight_array_tb.dut.u_core_regs.mem_channel, wight_array_tb.dut.u_core_regs.mem_address,
               wight_array_tb.dut.u_core_regs.channel_word[wight_array_tb.dut.u_core_regs.mem_channel]);
    if (reset_seen && wight_array_tb.dut.u_core_regs.bist_start === 1'b1 && !bist_seen) begin
      bist_seen = 1;
      $display("PROBE cycle %0d: BIST started", wight_array_tb.bus.cycle);
    end
    if (wight_array_tb.dut.u_core_regs.rst_n === 1'b0) reset_seen = 1;
  end

  // five cycles of each channel from its first unknown capture in a load, rewrite or scrub
  for (genvar c = 0; c < 4; c++) begin : g_watch
    always @(posedge wight_array_tb.dut.clk_core) begin
      if (!traced[c] && wight_array_tb.dut.g_channel[c].u_channel.state == 3'd2
          && wight_array_tb.dut.g_channel[c].u_channel.kind != 2'd3
          && $isunknown(wight_array_tb.dut.g_channel[c].u_channel.sram_read_data)) begin
        traced[c] = 1;
        trace_left[c] = 5;
      end
      if (trace_left[c] > 0) begin
        trace_left[c]--;
        $display("PROBE cycle %0d ch%0d: state %0d kind %0d ctx %0d row %0d part %0d sram_address %0d sram_read_data %h word %h word_corrected %b word_uncorrectable %b ecc_corrected %b ecc_uncorrectable %b",
                 wight_array_tb.bus.cycle, c,
                 wight_array_tb.dut.g_channel[c].u_channel.state,
                 wight_array_tb.dut.g_channel[c].u_channel.kind,
                 wight_array_tb.dut.g_channel[c].u_channel.current_ctx,
                 wight_array_tb.dut.g_channel[c].u_channel.current_row,
                 wight_array_tb.dut.g_channel[c].u_channel.current_part,
                 wight_array_tb.dut.g_channel[c].u_channel.sram_address,
                 wight_array_tb.dut.g_channel[c].u_channel.sram_read_data,
                 wight_array_tb.dut.g_channel[c].u_channel.word,
                 wight_array_tb.dut.g_channel[c].u_channel.word_corrected,
                 wight_array_tb.dut.g_channel[c].u_channel.word_uncorrectable,
                 wight_array_tb.dut.g_channel[c].u_channel.ecc_corrected,
                 wight_array_tb.dut.g_channel[c].u_channel.ecc_uncorrectable);
      end
    end
  end

  // the first ECC events, as counted in ECC_CORR and ECC_UNCORR
  int events_shown = 0;
  always @(posedge wight_array_tb.dut.clk_core) begin
    if (events_shown < 8 && ((|(wight_array_tb.dut.ecc_corrected & 4'hF)) === 1'b1
                             || (|(wight_array_tb.dut.ecc_uncorrectable & 4'hF)) === 1'b1)) begin
      events_shown++;
      $display("PROBE cycle %0d: ecc_corrected %b ecc_uncorrectable %b, sequencer state %0d",
               wight_array_tb.bus.cycle, wight_array_tb.dut.ecc_corrected,
               wight_array_tb.dut.ecc_uncorrectable, wight_array_tb.dut.u_core_regs.seq_state);
    end
  end

  // the counter, once reset has made it known
  always @(posedge wight_array_tb.dut.clk_core) begin
    if (!$isunknown(wight_array_tb.dut.u_core_regs.counter[3])) counter_known = 1;
    if (counter_known && !counter_reported && $isunknown(wight_array_tb.dut.u_core_regs.counter[3])) begin
      counter_reported = 1;
      $display("PROBE cycle %0d: ECC_CORR counter %h, increment_q[3] %b, increment[3] %b, ecc_corrected %b",
               wight_array_tb.bus.cycle, wight_array_tb.dut.u_core_regs.counter[3],
               wight_array_tb.dut.u_core_regs.increment_q[3], wight_array_tb.dut.u_core_regs.increment[3],
               wight_array_tb.dut.ecc_corrected);
    end
  end

endmodule
