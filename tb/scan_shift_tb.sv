// Scan shift through every chain of the tile's netlist, or of the whole array's
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter bit WHOLE_ARRAY = 1'b0
);

  localparam int CHAINS = WHOLE_ARRAY ? 8 : 4;

  // Both clocks shift together at 100 MHz.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic              done = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.CHAIN(chain)) u_check (
      .clk(clk),
      .done(done),
      .scan_out(scan_out[chain]),
      .scan_in(scan_in[chain])
    );
  end

  // Data inputs are held at 0, which no flip-flop takes while scan_en is high.
  if (WHOLE_ARRAY) begin : g_array
    // pm_arr_pgood is high, so that in test mode the clamps pass the tile chains.
    wight_array dut (
      .clk_core(clk),
      .hclk(clk),
      .rst_core_n(1'b1),
      .hresetn(1'b1),
      .s_axis_tdata(64'd0),
      .s_axis_tvalid(1'b0),
      .s_axis_tlast(1'b0),
      .s_axis_tready(),
      .m_axis_tdata(),
      .m_axis_tvalid(),
      .m_axis_tlast(),
      .m_axis_tready(1'b0),
      .ahb_hsel(1'b0),
      .ahb_haddr(16'd0),
      .ahb_htrans(2'd0),
      .ahb_hwrite(1'b0),
      .ahb_hsize(3'd0),
      .ahb_hburst(3'd0),
      .ahb_hprot(4'd0),
      .ahb_hwdata(32'd0),
      .ahb_hready(1'b1),
      .ahb_hreadyout(),
      .ahb_hrdata(),
      .ahb_hresp(),
      .irq(),
      .pm_arr_pgood(1'b1),
      .pm_arr_on_req(1'b0),
      .pm_arr_on_ack(),
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_tile
    wight_tile dut (
      .clk_core(clk),
      .rst_n(1'b1),
      .nb_n_in(17'd0),
      .nb_e_in(17'd0),
      .nb_s_in(17'd0),
      .nb_w_in(17'd0),
      .nb_n_out(),
      .nb_e_out(),
      .nb_s_out(),
      .nb_w_out(),
      .cfg_valid(1'b0),
      .cfg_addr(7'd0),
      .cfg_data(32'd0),
      .ctl_adv(1'b0),
      .ctl_ctx_sel(3'd0),
      .ctl_dem_mask(6'd0),
      .ctl_threshold(4'd0),
      .st_dup_mismatch(),
      .st_outvote(),
      .st_demote_req(),
      .st_pair_alarm(),
      .st_set_lost(),
      .st_unchecked(),
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  // The shift runs for +cycles=N clock cycles, which must exceed the longest chain by the
  // +window=N samples that each chain's fit needs (64 by default).
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    #1 done = 1'b1;
    #1 $display("SCAN done after %0d cycles", cycles);
    $finish;
  end

endmodule
