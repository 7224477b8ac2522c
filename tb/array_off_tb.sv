// Four-state run of the top's netlist with the array off and every tile output unknown
`timescale 1ns/1ps

module array_off_tb;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  always #0.4715 clk_core = ~clk_core;
  always #1.25 hclk = ~hclk;

  logic        rst_core_n;
  logic        hresetn;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        pm_arr_pgood;
  logic        pm_arr_on_req;
  logic        pm_arr_on_ack;
  logic [7:0]  scan_out;

  wight_array dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .rst_core_n(rst_core_n),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd3),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .pm_arr_pgood(pm_arr_pgood),
    .pm_arr_on_req(pm_arr_on_req),
    .pm_arr_on_ack(pm_arr_on_ack),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // output bits, control first: s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout,
  // ahb_hresp, irq and pm_arr_on_ack, then m_axis_tdata, ahb_hrdata and scan_out
  localparam int CONTROL_BITS = 7;
  logic [CONTROL_BITS-1:0] control;
  logic [CONTROL_BITS+64+32+8-1:0] outputs;
  assign control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, irq, pm_arr_on_ack};
  assign outputs = {control, m_axis_tdata, ahb_hrdata, scan_out};

  logic                                checking = 1'b0;
  logic [CONTROL_BITS+64+32+8-1:0]     unknown = '0;

  always @(negedge clk_core) begin
    if (checking) begin
      for (int bit_index = 0; bit_index < $bits(outputs); bit_index++) begin
        if ($isunknown(outputs[bit_index])) begin
          unknown[bit_index] = 1'b1;
        end
      end
    end
  end

  // AHB-Lite single transfers, driven away from the rising edge. A slave that never gets
  // ready is given up after 64 cycles, and its unknown or low HREADYOUT is counted above.
  task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge hclk);
    for (int cycle = 0; cycle < 64 && ahb_hreadyout !== 1'b1; cycle++) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    @(negedge hclk);
    for (int cycle = 0; cycle < 64 && ahb_hreadyout !== 1'b1; cycle++) begin
      @(negedge hclk);
    end
  endtask

  initial begin
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    pm_arr_pgood = 1'b0;
    pm_arr_on_req = 1'b0;

    // both resets with the clocks running, then the core's 16-cycle ready delay
    repeat (32) @(negedge clk_core);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    repeat (32) @(negedge clk_core);
    checking = 1'b1;

    // The power manager asks for the array, which never reports power-good.
    pm_arr_on_req = 1'b1;
    fork
      begin
        for (int beat = 0; beat < 64; beat++) begin
          @(negedge clk_core);
          s_axis_tvalid = 1'b1;
          s_axis_tdata = {$urandom, $urandom};
          s_axis_tlast = (beat % 8) == 7;
        end
        @(negedge clk_core);
        s_axis_tvalid = 1'b0;
      end
      begin
        bus(1'b0, 16'h0000, '0);
        bus(1'b0, 16'h0004, '0);
        bus(1'b1, 16'h0024, 32'h0000_03ff);
        bus(1'b1, 16'h0010, 32'h0000_0007);
        bus(1'b1, 16'h0018, 32'h0000_0003);
        bus(1'b0, 16'h001c, '0);
        bus(1'b0, 16'h0020, '0);
        bus(1'b0, 16'h0028, '0);
        bus(1'b0, 16'h003c, '0);
        bus(1'b0, 16'h0048, '0);
        bus(1'b1, 16'h0014, 32'h0000_0002);
        bus(1'b0, 16'h001c, '0);
      end
    join
    repeat (200) @(negedge clk_core);
    pm_arr_on_req = 1'b0;
    repeat (100) @(negedge clk_core);
    checking = 1'b0;

    $display("ARRAY OFF %0d of %0d output bits unknown after reset, %0d of %0d control bits",
      $countones(unknown), $bits(unknown), $countones(unknown[$bits(unknown)-1 -: CONTROL_BITS]), CONTROL_BITS);
    $display("FIGURE unknown_output_mask %h", unknown);
    $finish;
  end

endmodule
