// Four-state run of the array with VDD_ARR cut in one sequencer state
`timescale 1ns/1ps

module array_cut_tb;

  // register map and commands
  localparam logic [15:0] ADDR_HSTATUS = 16'h004;
  localparam logic [15:0] ADDR_CTRL = 16'h010;
  localparam logic [15:0] ADDR_CMD = 16'h014;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h018;
  localparam logic [15:0] ADDR_STATUS = 16'h01C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h020;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h024;
  localparam logic [15:0] ADDR_DROPPED = 16'h028;
  localparam logic [15:0] ADDR_SUSPECT = 16'h030;
  localparam logic [15:0] ADDR_HEALTH0 = 16'h03C;
  localparam logic [15:0] ADDR_PAIR_ALARM = 16'h044;
  localparam logic [15:0] ADDR_UNCHECKED = 16'h048;
  localparam logic [15:0] ADDR_MEM_ADDR = 16'h060;
  localparam logic [15:0] ADDR_MEM_CMD = 16'h064;
  localparam logic [15:0] ADDR_MEM_DATA0 = 16'h070;
  localparam logic [31:0] CMD_BIST_START = 32'h008;
  localparam logic [31:0] CMD_SET_MEM_VALID = 32'h040;
  localparam logic [31:0] MEM_WRITE = 32'h2;
  localparam logic [31:0] IRQ_BIST_DONE = 32'h040;
  localparam logic [31:0] IRQ_ALL = 32'h3FF;

  // sequencer states
  localparam int OFF = 0;
  localparam int POWER_UP = 1;
  localparam int RESET = 2;
  localparam int LOAD = 3;
  localparam int RUN = 4;
  localparam int DRAIN = 5;
  localparam int CLAMP = 6;

  // Each bottom tile turns its S input straight back out of its S port, so every lane
  // returns one word a beat (sel_s = S, en_s, simplex). The tile record is part 2 of
  // context 0 of row 0, word 2 of each SRAM.
  localparam logic [31:0] TILE_RECORD_RETURN = 32'h0001_E000;
  localparam int RECORD_WORD = 2;

  localparam int BUS_LIMIT = 200;
  localparam int STATE_LIMIT = 6000;
  localparam int BIST_LIMIT = 8000;
  localparam int CYCLES_AFTER_CUT = 300;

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

  // VDD_ARR
  // The tile models pass their own outputs while array_powered is high, and drive
  // cut_level on every output from the cut on: unknown, or 0 with +tile_outputs_zero.
  logic array_powered = 1'b1;
  logic cut_level;

  initial begin
    cut_level = $test$plusargs("tile_outputs_zero") ? 1'b0 : 1'bx;
  end

  // the tiles' own S port, status and scan outputs, as they stand just before the cut
  `define TILE_OUTPUTS(tile) dut.tile.powered_nb_s_out, dut.tile.powered_st_dup_mismatch, \
    dut.tile.powered_st_demote_req, dut.tile.powered_st_pair_alarm, dut.tile.powered_st_set_lost, \
    dut.tile.powered_st_unchecked, dut.tile.powered_scan_out
  logic [8*33-1:0] tile_outputs;
  assign tile_outputs = {`TILE_OUTPUTS(u_tile_0_0), `TILE_OUTPUTS(u_tile_0_1), `TILE_OUTPUTS(u_tile_1_0),
                         `TILE_OUTPUTS(u_tile_1_1), `TILE_OUTPUTS(u_tile_2_0), `TILE_OUTPUTS(u_tile_2_1),
                         `TILE_OUTPUTS(u_tile_3_0), `TILE_OUTPUTS(u_tile_3_1)};
  `undef TILE_OUTPUTS

  // output bits, control first, in the order of array_off_tb
  localparam int CONTROL_BITS = 7;
  logic [CONTROL_BITS-1:0] control;
  logic [CONTROL_BITS+64+32+8-1:0] outputs;
  assign control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, irq, pm_arr_on_ack};
  assign outputs = {control, m_axis_tdata, ahb_hrdata, scan_out};

  logic                            checking = 1'b0;
  logic [CONTROL_BITS+64+32+8-1:0] unknown = '0;
  longint                          cycle = 0;

  always @(negedge clk_core) begin
    cycle++;
    if (checking) begin
      for (int bit_index = 0; bit_index < $bits(outputs); bit_index++) begin
        if ($isunknown(outputs[bit_index])) begin
          unknown[bit_index] = 1'b1;
        end
      end
    end
  end

  // stream source and sink
  // Random beats in packets of eight, each held until it is taken. The sink is ready
  // in every cycle unless sink_ready_percent is lowered. Both TREADY and TVALID change
  // only on rising edges or here, so what stands after this block is what the next
  // rising edge takes.
  logic feeding = 1'b0;
  int   sink_ready_percent = 100;
  int   beats_in = 0;
  int   beats_out = 0;
  int   beat_index = 0;
  logic in_offered = 1'b0;
  logic out_offered = 1'b0;

  always @(negedge clk_core) begin
    beats_in += in_offered;
    beats_out += out_offered;
    if (!s_axis_tvalid || in_offered) begin
      s_axis_tvalid = feeding;
      if (feeding) begin
        s_axis_tdata = {$urandom, $urandom};
        s_axis_tlast = (beat_index % 8) == 7;
        beat_index++;
      end
    end
    m_axis_tready = ($urandom_range(99) < sink_ready_percent);
    in_offered = s_axis_tvalid && (s_axis_tready === 1'b1);
    out_offered = (m_axis_tvalid === 1'b1) && m_axis_tready;
  end

  // AHB-Lite single transfers. HREADYOUT and HRDATA are read on the falling edge before
  // the rising edge that ends a phase.
  task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    int waited;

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
    while ((ahb_hreadyout !== 1'b1) && (waited < BUS_LIMIT)) begin
      @(negedge hclk);
      waited++;
    end
    read_data = ahb_hrdata;
    if (waited >= BUS_LIMIT) begin
      $error("AHB %0s of %h never completed", write ? "write" : "read", address);
      $finish;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus(1'b1, address, data, unused);
  endtask

  task automatic read_register(input string name, input logic [15:0] address);
    logic [31:0] value;
    bus(1'b0, address, 32'd0, value);
    $display("CUT register %0s %h", name, value);
  endtask

  task automatic wait_state(input int state, input string label);
    longint start;
    start = cycle;
    while ((array_cut_registers.sequencer_state !== 3'(state)) && (cycle - start < STATE_LIMIT)) begin
      @(negedge clk_core);
    end
    if (array_cut_registers.sequencer_state !== 3'(state)) begin
      $error("%0s: the sequencer never reached state %0d (it is in %b)", label, state,
             array_cut_registers.sequencer_state);
      $finish;
    end
  endtask

  function automatic string state_name(input logic [2:0] state);
    case (state)
      3'd0: return "OFF";
      3'd1: return "POWER_UP";
      3'd2: return "RESET";
      3'd3: return "LOAD";
      3'd4: return "RUN";
      3'd5: return "DRAIN";
      3'd6: return "CLAMP";
      default: return "unknown";
    endcase
  endfunction

  initial begin
    string name;
    int target;
    logic [31:0] value;
    longint start;

    target = -1;
    if ($value$plusargs("cut_state=%s", name)) begin
      for (int state = OFF; state <= CLAMP; state++) begin
        if (name.toupper() == state_name(3'(state))) begin
          target = state;
        end
      end
    end
    if (target < 0) begin
      $fatal(1, "+cut_state must name a sequencer state, OFF to CLAMP");
    end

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
    pm_arr_pgood = 1'b1;
    pm_arr_on_req = 1'b0;

    // both resets, then the core's ready delay
    repeat (32) @(negedge clk_core);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(negedge clk_core);
    value = '0;
    for (int attempt = 0; (attempt < 64) && (value[0] !== 1'b1); attempt++) begin
      bus(1'b0, ADDR_HSTATUS, 32'd0, value);
    end
    if (value[0] !== 1'b1) begin
      $error("core_ready never rose");
      $finish;
    end

    // context memory
    // BIST leaves every word at 0, a codeword, so each context the LOAD state reads is
    // valid. Then the return path of the bottom tiles goes into context 0.
    write_register(ADDR_IRQ_ENABLE, IRQ_BIST_DONE);
    write_register(ADDR_CMD, CMD_BIST_START);
    start = cycle;
    while ((irq !== 1'b1) && (cycle - start < BIST_LIMIT)) begin
      @(negedge clk_core);
    end
    if (irq !== 1'b1) begin
      $error("no BIST_DONE interrupt within %0d cycles", BIST_LIMIT);
      $finish;
    end
    $display("CUT bist_cycles %0d", cycle - start);
    write_register(ADDR_MEM_DATA0, TILE_RECORD_RETURN);
    for (int sram = 0; sram < 4; sram++) begin
      write_register(ADDR_MEM_ADDR, 32'(sram * 256 + RECORD_WORD));
      write_register(ADDR_MEM_CMD, MEM_WRITE);
    end
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
    write_register(ADDR_IRQ_ENABLE, IRQ_ALL);
    write_register(ADDR_THRESHOLD, 32'd3);
    write_register(ADDR_CTRL, 32'd1);
    if (target != LOAD) begin
      write_register(ADDR_CMD, CMD_SET_MEM_VALID);
    end

    // the state to cut in
    feeding = 1'b1;
    case (target)
      OFF: begin
        repeat (40) @(negedge clk_core);
      end
      POWER_UP: begin
        pm_arr_on_req = 1'b1;
        wait_state(POWER_UP, "power-up");
        repeat (30) @(negedge clk_core);
      end
      RESET: begin
        pm_arr_on_req = 1'b1;
        wait_state(RESET, "power-up");
        repeat (8) @(negedge clk_core);
      end
      LOAD: begin
        // The load starts when MEM_VALID is set, and the cut comes while it runs.
        pm_arr_on_req = 1'b1;
        wait_state(LOAD, "power-up");
        repeat (20) @(negedge clk_core);
        write_register(ADDR_CMD, CMD_SET_MEM_VALID);
        repeat (40) @(negedge clk_core);
      end
      RUN: begin
        pm_arr_on_req = 1'b1;
        wait_state(RUN, "power-up");
        repeat (150) @(negedge clk_core);
      end
      DRAIN: begin
        // A slow sink leaves beats in flight when DRAIN starts.
        sink_ready_percent = 30;
        pm_arr_on_req = 1'b1;
        wait_state(RUN, "power-up");
        repeat (100) @(negedge clk_core);
        pm_arr_on_req = 1'b0;
        wait_state(DRAIN, "power-down");
        repeat (4) @(negedge clk_core);
      end
      CLAMP: begin
        pm_arr_on_req = 1'b1;
        wait_state(RUN, "power-up");
        repeat (100) @(negedge clk_core);
        pm_arr_on_req = 1'b0;
        wait_state(CLAMP, "power-down");
        @(negedge clk_core);
      end
    endcase

    // The cut lands between clock edges, with the supply and power-good lost together.
    #0.2;
    $display("CUT tile_outputs_unknown %0d of %0d", $countbits(tile_outputs, 1'bx, 1'bz), $bits(tile_outputs));
    pm_arr_pgood = 1'b0;
    array_powered = 1'b0;
    checking = 1'b1;
    start = cycle;
    $display("CUT target %0d %0s", target, state_name(3'(target)));
    $display("CUT state_at_cut %0d %0s (state flip-flops %b) at cycle %0d, beats %0d in %0d out",
             array_cut_registers.sequencer_state, state_name(array_cut_registers.sequencer_state),
             array_cut_registers.sequencer_state, cycle, beats_in, beats_out);

    // The power manager drops its request once it sees the acknowledge go.
    fork
      begin
        repeat (50) @(negedge clk_core);
        pm_arr_on_req = 1'b0;
      end
      begin
        read_register("STATUS", ADDR_STATUS);
        read_register("IRQ_STATUS", ADDR_IRQ_STATUS);
        read_register("DROPPED", ADDR_DROPPED);
        read_register("SUSPECT", ADDR_SUSPECT);
        read_register("HEALTH0", ADDR_HEALTH0);
        read_register("PAIR_ALARM", ADDR_PAIR_ALARM);
        read_register("UNCHECKED", ADDR_UNCHECKED);
      end
    join
    while (cycle - start < CYCLES_AFTER_CUT) begin
      @(negedge clk_core);
    end
    checking = 1'b0;

    $display("CUT state_at_end %0d %0s at cycle %0d, beats %0d in %0d out",
             array_cut_registers.sequencer_state, state_name(array_cut_registers.sequencer_state), cycle,
             beats_in, beats_out);
    $display("ARRAY CUT %0d of %0d output bits unknown after the cut, %0d of %0d control bits",
      $countones(unknown), $bits(unknown), $countones(unknown[$bits(unknown)-1 -: CONTROL_BITS]), CONTROL_BITS);
    $display("FIGURE unknown_output_mask %h", unknown);
    $finish;
  end

endmodule
