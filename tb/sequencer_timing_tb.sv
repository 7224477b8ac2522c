// Directed runs on the isolation sequencer's waits, seen at the top's pins and registers
`timescale 1ns/1ps

module sequencer_timing_tb;

  // register map
  localparam logic [15:0] ADDR_HSTATUS = 16'h004;
  localparam logic [15:0] ADDR_CMD = 16'h014;
  localparam logic [15:0] ADDR_STATUS = 16'h01C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h020;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h04C;
  localparam logic [31:0] CMD_BIST_START = 32'h008;
  localparam logic [31:0] CMD_SET_MEM_VALID = 32'h040;
  localparam logic [31:0] IRQ_ALL = 32'h3FF;

  // interrupt causes
  localparam int IRQ_CUT = 4;
  localparam int IRQ_DRAIN_DONE = 5;
  localparam int IRQ_LOAD_WAIT = 7;

  // sequencer states
  localparam int STATE_OFF = 0;
  localparam int STATE_RUN = 4;

  // sequencer waits
  localparam int SETTLE_CYCLES = 64;
  localparam int RESET_CYCLES = 16;
  localparam int CLAMP_CYCLES = 4;
  localparam int DRAIN_LIMIT = 4096;
  localparam int SYNC_SHORTEST = 2;
  localparam int SYNC_LONGEST = 3;

  localparam int BUS_LIMIT = 400;
  localparam int BIST_LIMIT = 8000;
  localparam int ACK_LIMIT = 4000;
  localparam int QUIET_CYCLES = 160;

  real period_ns = 0.943;
  string test_name = "power_up";
  int expect_shift = 0;
  int errors = 0;

  // clocks
  logic clk_core = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5) clk_core = 1'b1;
      #(period_ns * 0.5) clk_core = 1'b0;
    end
  end

  initial begin
    #0.317;
    forever #1.25 hclk = ~hclk;
  end

  // rising edges of clk_core since time zero
  longint cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  logic        rst_core_n;
  logic        hresetn;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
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
  logic        pm_arr_pgood;
  logic        pm_arr_on_req;
  logic        pm_arr_on_ack;
  logic [7:0]  scan_out;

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
    .pm_arr_pgood(pm_arr_pgood),
    .pm_arr_on_req(pm_arr_on_req),
    .pm_arr_on_ack(pm_arr_on_ack),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%0s] cycle %0d: %0s", test_name, cycle, text);
  endfunction

  // pm_arr_on_ack must stay low in runs that never reach RUN
  bit ack_forbidden = 1'b0;

  always @(negedge clk_core) begin
    if (ack_forbidden && pm_arr_on_ack !== 1'b0) fail("pm_arr_on_ack rose without RUN being reached");
  end

  // AHB-Lite single transfers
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
      fail($sformatf("AHB %0s of %h never completed", write ? "write" : "read", address));
      conclude();
    end
    if (error) fail($sformatf("AHB %0s of %h answered ERROR", write ? "write" : "read", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bus(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_state(input int state, input string label);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[2:0] !== 3'(state))
      fail($sformatf("%0s: STATUS state %0d, expected %0d", label, status[2:0], state));
  endtask

  // Inputs change on the falling edge after rising edge `rising`, half a period from any sampling
  // edge, so that both power-manager inputs pass the synchronizer in the same number of cycles.
  task automatic falling_edge_after(input longint rising);
    do @(negedge clk_core); while (cycle < rising);
  endtask

  task automatic conclude();
    $display("[%0s] %0d errors", test_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %0s", errors, test_name);
      $error("sequencer_timing_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // bring-up
  task automatic power_on_reset();
    logic [31:0] value;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    pm_arr_on_req = 1'b0;
    pm_arr_pgood = 1'b1;
    repeat (24) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(negedge hclk);
    value = '0;
    for (int attempt = 0; (attempt < 64) && (value[0] !== 1'b1); attempt++) begin
      bus(1'b0, ADDR_HSTATUS, 32'd0, value);
    end
    if (value[0] !== 1'b1) begin
      fail("core_ready never rose");
      conclude();
    end
    expect_state(STATE_OFF, "after the power-on reset");
  endtask

  // One power-up from OFF with on_req rising at offset 0, and the given changes of the two
  // inputs at later offsets (cycles; -1 for none). What the sequencer did is read back from
  // IRQ_STATUS once it has settled in OFF.
  task automatic probe(input string label, input int on_drop, input int on_rise,
                       input int pgood_drop, input int pgood_rise, input bit cut_expected,
                       input bit load_expected);
    logic [31:0] causes;
    longint start;
    int last;

    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
    last = on_drop;
    if (on_rise > last) last = on_rise;
    if (pgood_drop > last) last = pgood_drop;
    if (pgood_rise > last) last = pgood_rise;

    @(negedge clk_core);
    start = cycle;
    pm_arr_on_req = 1'b1;
    for (int offset = 1; offset <= last; offset++) begin
      falling_edge_after(start + offset);
      if (offset == on_drop) pm_arr_on_req = 1'b0;
      if (offset == on_rise) pm_arr_on_req = 1'b1;
      if (offset == pgood_drop) pm_arr_pgood = 1'b0;
      if (offset == pgood_rise) pm_arr_pgood = 1'b1;
    end
    repeat (QUIET_CYCLES) @(negedge clk_core);

    read_register(ADDR_IRQ_STATUS, causes);
    $display("[%0s] %0s: CUT %0d, LOAD_WAIT %0d", test_name, label, causes[IRQ_CUT],
             causes[IRQ_LOAD_WAIT]);
    if (causes[IRQ_CUT] !== cut_expected)
      fail($sformatf("%0s: CUT cause %0d, expected %0d", label, causes[IRQ_CUT], cut_expected));
    if (causes[IRQ_LOAD_WAIT] !== load_expected)
      fail($sformatf("%0s: LOAD_WAIT cause %0d, expected %0d", label, causes[IRQ_LOAD_WAIT],
                     load_expected));
    expect_state(STATE_OFF, label);

    pm_arr_on_req = 1'b0;
    pm_arr_pgood = 1'b1;
    repeat (8) @(negedge clk_core);
  endtask

  // Each boundary is probed on both sides, one cycle apart. A change at offset d is seen d
  // cycles after on_req's rise is seen, and a state entered on edge e is left on edge e + N
  // after its N cycles, taking a change seen in its last cycle.

  // POWER_UP: a pgood fall seen in its 64 cycles goes back to OFF without a cut, and one seen
  // after them is a cut in RESET.
  task automatic run_power_up();
    int boundary;
    ack_forbidden = 1'b1;
    boundary = SETTLE_CYCLES + 1 + expect_shift;
    probe("pgood seen low in the last POWER_UP cycle", -1, -1, boundary - 1, -1, 1'b0, 1'b0);
    probe("pgood seen low in the first RESET cycle", -1, -1, boundary, -1, 1'b1, 1'b0);

    // RESET: an on_req fall seen in its 16 cycles goes to CLAMP before LOAD is reached, so
    // LOAD_WAIT (MEM_VALID is clear) shows whether LOAD was entered.
    boundary = SETTLE_CYCLES + RESET_CYCLES + 1 + expect_shift;
    probe("on_req seen low in the last RESET cycle", boundary - 1, -1, -1, -1, 1'b0, 1'b0);
    probe("on_req seen low in the first LOAD cycle", boundary, -1, -1, -1, 1'b0, 1'b1);
  endtask

  // CLAMP: on_req falls and rises again three cycles later, the shortest pulse that is sure to
  // be caught. The rise is seen during CLAMP, so the next POWER_UP starts on the edge after
  // CLAMP's four cycles and one cycle of OFF, and a pgood fall then finds its end.
  task automatic run_clamp();
    int on_drop;
    int boundary;
    ack_forbidden = 1'b1;

    // from RESET
    on_drop = SETTLE_CYCLES + 6;
    boundary = on_drop + CLAMP_CYCLES + SETTLE_CYCLES + 2 + expect_shift;
    probe("RESET to CLAMP, then pgood seen low in the last POWER_UP cycle", on_drop, on_drop + 3,
          boundary - 1, -1, 1'b0, 1'b0);
    probe("RESET to CLAMP, then pgood seen low in the first RESET cycle", on_drop, on_drop + 3,
          boundary, -1, 1'b1, 1'b0);

    // from LOAD, waiting for MEM_VALID
    on_drop = SETTLE_CYCLES + RESET_CYCLES + 20;
    boundary = on_drop + CLAMP_CYCLES + SETTLE_CYCLES + 2 + expect_shift;
    probe("LOAD to CLAMP, then pgood seen low in the last POWER_UP cycle", on_drop, on_drop + 3,
          boundary - 1, -1, 1'b0, 1'b1);
    probe("LOAD to CLAMP, then pgood seen low in the first RESET cycle", on_drop, on_drop + 3,
          boundary, -1, 1'b1, 1'b1);
  endtask

  // Cut in RESET: pgood drops for one cycle at the start of RESET, clearing arr_alive. The cut
  // is seen once arr_alive's set value could have passed its synchronizer, in RESET's third
  // cycle or, with the synchronizer's third cycle, its fourth (cycle 2 or 3 from 0). OFF and
  // POWER_UP follow on the next two edges, as the request is still up, and an on_req fall then
  // finds the next LOAD. The two probes stand either side of both allowed cases.
  task automatic run_cut();
    int pulse;
    int earliest;
    int latest;
    ack_forbidden = 1'b1;
    pulse = SETTLE_CYCLES + SYNC_SHORTEST + 1;
    earliest = 2 * SETTLE_CYCLES + RESET_CYCLES + 3 + 2 + expect_shift;
    latest = earliest + 1;
    probe("cut in RESET, then on_req seen low before the next LOAD", earliest - 1, -1, pulse,
          pulse + 1, 1'b1, 1'b0);
    probe("cut in RESET, then on_req seen low in the next LOAD", latest, -1, pulse, pulse + 1, 1'b1,
          1'b1);
  endtask

  // waits for pm_arr_on_ack to take a level and returns the rising edges since `start`
  task automatic wait_ack(input bit level, input longint start, input int limit,
                          input string label, output int edges);
    while (pm_arr_on_ack !== level && cycle - start < limit) @(negedge clk_core);
    edges = int'(cycle - start);
    if (pm_arr_on_ack !== level) fail($sformatf("%0s: pm_arr_on_ack not %0d", label, level));
  endtask

  // A whole power-up, a cut in RUN and an orderly power-down, timed at pm_arr_on_ack
  task automatic run_on_ack();
    logic [31:0] value;
    longint start;
    int edges;
    int lowest;
    int highest;
    ack_forbidden = 1'b0;

    // BIST leaves every word at 0, a valid codeword, so the load finds no error
    write_register(ADDR_CMD, CMD_BIST_START);
    start = cycle;
    value = '0;
    while (value[0] !== 1'b1 && cycle - start < BIST_LIMIT) read_register(ADDR_BIST_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail("BIST never finished");
      conclude();
    end
    write_register(ADDR_CMD, CMD_SET_MEM_VALID);
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);

    // power-up
    @(negedge clk_core);
    start = cycle;
    pm_arr_on_req = 1'b1;
    wait_ack(1'b1, start, ACK_LIMIT, "power-up", edges);
    $display("FIGURE power_up_cycles %0d", edges);
    lowest = SYNC_SHORTEST + 1 + SETTLE_CYCLES + RESET_CYCLES + 2 + expect_shift;
    if (edges < lowest)
      fail($sformatf("power-up: pm_arr_on_ack rose %0d cycles after on_req, sooner than %0d",
                     edges, lowest));
    expect_state(STATE_RUN, "power-up");

    // Cut in RUN: seen two or three cycles after pgood falls, OFF on the next edge, and
    // pm_arr_on_ack low one edge later.
    repeat (20) @(negedge clk_core);
    start = cycle;
    pm_arr_pgood = 1'b0;
    wait_ack(1'b0, start, 100, "cut in RUN", edges);
    $display("[%0s] cut in RUN: pm_arr_on_ack fell %0d cycles after pgood", test_name, edges);
    lowest = SYNC_SHORTEST + 2 + expect_shift;
    highest = SYNC_LONGEST + 2 + expect_shift;
    if (edges < lowest || edges > highest)
      fail($sformatf("cut in RUN: pm_arr_on_ack fell %0d cycles after pgood, expected %0d to %0d",
                     edges, lowest, highest));
    read_register(ADDR_IRQ_STATUS, value);
    if (value[IRQ_CUT] !== 1'b1) fail("cut in RUN: no CUT cause");
    expect_state(STATE_OFF, "cut in RUN");

    // power-up again on pgood's return, the request being still up
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
    @(negedge clk_core);
    start = cycle;
    pm_arr_pgood = 1'b1;
    wait_ack(1'b1, start, ACK_LIMIT, "power-up after the cut", edges);
    $display("[%0s] power-up after the cut: %0d cycles", test_name, edges);

    // Orderly power-down of an empty array: DRAIN lasts a cycle or more and CLAMP four, and
    // pm_arr_on_ack falls one edge after OFF is entered.
    repeat (20) @(negedge clk_core);
    start = cycle;
    pm_arr_on_req = 1'b0;
    wait_ack(1'b0, start, DRAIN_LIMIT + 100, "orderly power-down", edges);
    $display("FIGURE power_down_cycles %0d", edges);
    lowest = SYNC_SHORTEST + 1 + 1 + CLAMP_CYCLES + 1 + expect_shift;
    highest = SYNC_LONGEST + 1 + DRAIN_LIMIT + CLAMP_CYCLES + 1 + expect_shift;
    if (edges < lowest || edges > highest)
      fail($sformatf("orderly power-down: pm_arr_on_ack fell %0d cycles after on_req, expected %0d to %0d",
                     edges, lowest, highest));
    read_register(ADDR_IRQ_STATUS, value);
    if (value[IRQ_DRAIN_DONE] !== 1'b1) fail("orderly power-down: no DRAIN_DONE cause");
    if (value[IRQ_CUT] !== 1'b0) fail("orderly power-down: CUT cause");
    expect_state(STATE_OFF, "orderly power-down");

    // the rail goes after pm_arr_on_ack has fallen, which is no cut
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
    pm_arr_pgood = 1'b0;
    repeat (40) @(negedge clk_core);
    read_register(ADDR_IRQ_STATUS, value);
    if (value[IRQ_CUT] !== 1'b0) fail("rail cut in OFF raised the CUT cause");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    // self-test: every expected count moved by this many cycles, which must fail
    void'($value$plusargs("expect_shift=%d", expect_shift));
    $display("[%0s] clk_core period %0.3f ns, expectations moved by %0d cycles", test_name,
             period_ns, expect_shift);
    power_on_reset();
    case (test_name)
      "power_up": run_power_up();
      "clamp": run_clamp();
      "cut": run_cut();
      "on_ack": run_on_ack();
      default: fail($sformatf("unknown run %0s", test_name));
    endcase
    conclude();
  end

  // watchdog
  initial begin
    #(30us);
    fail("watchdog: run still going after 30 us");
    conclude();
  end

endmodule
