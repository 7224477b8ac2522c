// Pins of wight_array as the testbench classes see them
interface wight_bench_if;

  // clocks and resets
  logic clk_core;
  logic hclk;
  logic rst_core_n;
  logic hresetn;

  // stream
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;

  // AHB-Lite
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;

  // power manager
  logic        pm_arr_pgood;
  logic        pm_arr_on_req;
  logic        pm_arr_on_ack;

  // clk_core edges since time zero
  longint cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

endinterface
