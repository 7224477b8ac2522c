// March C- BIST of the four context SRAMs through AHB-Lite, on the RTL or the top's netlist
`timescale 1ns/1ps

module bist_tb;

  // register map
  localparam logic [15:0] ADDR_HSTATUS = 16'h004;
  localparam logic [15:0] ADDR_CMD = 16'h014;
  localparam logic [15:0] ADDR_STATUS = 16'h01C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h020;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h024;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h04C;
  localparam logic [15:0] ADDR_MEM_ADDR = 16'h060;
  localparam logic [15:0] ADDR_MEM_CMD = 16'h064;
  localparam logic [15:0] ADDR_MEM_DATA0 = 16'h070;
  localparam logic [31:0] CMD_BIST_START = 32'h008;
  localparam logic [31:0] CMD_SET_MEM_VALID = 32'h040;
  localparam logic [31:0] MEM_READ_RAW = 32'h5;
  localparam logic [31:0] IRQ_BIST_DONE = 32'h040;
  localparam logic [31:0] IRQ_ALL = 32'h3FF;

  // March C- takes 2,560 cycles, so a run that has not finished after 8,000 has hung.
  localparam int BIST_LIMIT = 8000;
  localparam int BUS_LIMIT = 200;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  always #0.4715 clk_core = ~clk_core;
  always #1.25 hclk = ~hclk;

  logic        rst_core_n;
  logic        hresetn;
  logic [63:0] m_axis_tdata;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        pm_arr_on_ack;
  logic [7:0]  scan_out;

  // The array stays off (no power-good), so BIST runs in OFF with the tiles clamped.
  wight_array dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .rst_core_n(rst_core_n),
    .hresetn(hresetn),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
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
    .pm_arr_pgood(1'b0),
    .pm_arr_on_req(1'b0),
    .pm_arr_on_ack(pm_arr_on_ack),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  longint cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // unknown bus outputs after reset
  // The stream and power outputs are left to the array-off check.
  logic checking = 1'b0;
  int   unknown_samples = 0;

  always @(negedge clk_core) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
      unknown_samples++;
    end
  end

  // AHB-Lite single transfers
  // HREADYOUT and HRDATA are read on the falling edge before the rising edge that ends a
  // phase, so that the bench never races the slave's registers.
  int bus_errors = 0;

  task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    int waited;
    logic error;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    waited = 0;
    while ((ahb_hreadyout !== 1'b1) && (waited < BUS_LIMIT)) begin
      @(negedge hclk);
      waited++;
    end

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    error = 1'b0;
    while ((ahb_hreadyout !== 1'b1) && (waited < BUS_LIMIT)) begin
      error |= (ahb_hresp !== 1'b0);
      @(negedge hclk);
      waited++;
    end
    error |= (ahb_hresp !== 1'b0);
    read_data = ahb_hrdata;

    if (waited >= BUS_LIMIT) begin
      $error("AHB %0s of %h never completed", write ? "write" : "read", address);
      $finish;
    end
    if (error) begin
      bus_errors++;
      $display("BIST bus_error %0s %h", write ? "write" : "read", address);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus(1'b1, address, data, unused);
  endtask

  task automatic read_register(input string name, input logic [15:0] address, output logic [31:0] data);
    bus(1'b0, address, 32'd0, data);
    $display("BIST register %0s %h", name, data);
  endtask

  // raw read of one SRAM word through MEM_CMD
  task automatic read_word(input int sram, input int word, output logic [127:0] data);
    logic [31:0] part;
    write_register(ADDR_MEM_ADDR, 32'(sram * 256 + word));
    write_register(ADDR_MEM_CMD, MEM_READ_RAW);
    for (int index = 0; index < 4; index++) begin
      bus(1'b0, ADDR_MEM_DATA0 + 16'(4 * index), 32'd0, part);
      data[32 * index +: 32] = part;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [127:0] word_data;
    longint start;
    int words_read;
    int nonzero_words;

    rst_core_n = 1'b0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;

    // both resets, then the core's ready delay
    repeat (32) @(negedge clk_core);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(negedge clk_core);
    checking = 1'b1;
    value = '0;
    for (int attempt = 0; (attempt < 64) && (value[0] !== 1'b1); attempt++) begin
      bus(1'b0, ADDR_HSTATUS, 32'd0, value);
    end
    if (value[0] !== 1'b1) begin
      $error("core_ready never rose");
      $finish;
    end

    // MEM_VALID set beforehand, so that its clear at the start of BIST shows
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
    write_register(ADDR_IRQ_ENABLE, IRQ_BIST_DONE);
    write_register(ADDR_CMD, CMD_SET_MEM_VALID);
    read_register("STATUS_BEFORE", ADDR_STATUS, value);

    // March C-, timed from the end of the command's transfer to the interrupt
    write_register(ADDR_CMD, CMD_BIST_START);
    start = cycle;
    read_register("STATUS_RUNNING", ADDR_STATUS, value);
    while ((irq !== 1'b1) && (cycle - start < BIST_LIMIT)) begin
      @(negedge clk_core);
    end
    if (irq !== 1'b1) begin
      $error("no BIST_DONE interrupt within %0d cycles", BIST_LIMIT);
      $finish;
    end
    $display("BIST cycles %0d", cycle - start);

    // what BIST leaves behind
    read_register("BIST_STATUS", ADDR_BIST_STATUS, value);
    read_register("IRQ_STATUS", ADDR_IRQ_STATUS, value);
    read_register("STATUS", ADDR_STATUS, value);

    // every word of the four SRAMs, raw
    words_read = 0;
    nonzero_words = 0;
    for (int sram = 0; sram < 4; sram++) begin
      for (int word = 0; word < 256; word++) begin
        read_word(sram, word, word_data);
        words_read++;
        if (word_data !== 128'd0) begin
          nonzero_words++;
          $display("BIST word %0d %0d %h", sram, word, word_data);
        end
      end
    end
    $display("BIST words_read %0d", words_read);
    $display("BIST nonzero_words %0d", nonzero_words);

    checking = 1'b0;
    $display("BIST bus_errors %0d", bus_errors);
    $display("BIST unknown_samples %0d", unknown_samples);
    $display("BIST end at cycle %0d", cycle);
    $finish;
  end

endmodule

// Stand-in for the tiles, with every output at 0. BIST does not involve them, and the array
// is off and clamped throughout.
module wight_tile
  import wight_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic [LINK_WIDTH-1:0]         nb_n_in,
  input  logic [LINK_WIDTH-1:0]         nb_e_in,
  input  logic [LINK_WIDTH-1:0]         nb_s_in,
  input  logic [LINK_WIDTH-1:0]         nb_w_in,
  output logic [LINK_WIDTH-1:0]         nb_n_out,
  output logic [LINK_WIDTH-1:0]         nb_e_out,
  output logic [LINK_WIDTH-1:0]         nb_s_out,
  output logic [LINK_WIDTH-1:0]         nb_w_out,
  input  logic                          cfg_valid,
  input  logic [CFG_ADDR_WIDTH-1:0]     cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]     cfg_data,
  input  logic                          ctl_adv,
  input  logic [2:0]                    ctl_ctx_sel,
  input  logic [NUM_ELEMENTS-1:0]       ctl_dem_mask,
  input  logic [3:0]                    ctl_threshold,
  output logic                          st_dup_mismatch,
  output logic [NUM_ELEMENTS-1:0]       st_outvote,
  output logic [NUM_ELEMENTS-1:0]       st_demote_req,
  output logic [NUM_PAIRS-1:0]          st_pair_alarm,
  output logic                          st_set_lost,
  output logic                          st_unchecked,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out
);

  assign nb_n_out = '0;
  assign nb_e_out = '0;
  assign nb_s_out = '0;
  assign nb_w_out = '0;
  assign st_dup_mismatch = 1'b0;
  assign st_outvote = '0;
  assign st_demote_req = '0;
  assign st_pair_alarm = '0;
  assign st_set_lost = 1'b0;
  assign st_unchecked = 1'b0;
  assign scan_out = '0;

endmodule
