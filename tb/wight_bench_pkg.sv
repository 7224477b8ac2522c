// Drivers and runs of the wight_array testbench
package wight_bench_pkg;

  import wight_model_pkg::*;
  import wight_tb_pkg::*;

  // AHB-Lite master for single 32-bit transfers, driven on the falling edge of hclk
  class wight_ahb_master;

    virtual wight_bench_if bus;
    semaphore lock;
    int hangs;
    bit verbose;
    int address_edges;

    localparam int WAIT_LIMIT = 2000;

    function new(virtual wight_bench_if bus);
      this.bus = bus;
      lock = new(1);
      hangs = 0;
      verbose = $test$plusargs("verbose");
    endfunction

    function void park();
      bus.ahb_hsel = 1'b0;
      bus.ahb_htrans = 2'b00;
      bus.ahb_hwrite = 1'b0;
      bus.ahb_hsize = 3'd2;
      bus.ahb_hburst = 3'd0;
      bus.ahb_hprot = 4'b0011;
    endfunction

    // With now_on_edge the caller stands on a falling edge and the address phase starts at
    // once. A reset during the transfer abandons it.
    task transfer(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size,
                  bit now_on_edge, output logic [31:0] read_data, output bit error,
                  output bit aborted);
      int waited;

      lock.get(1);
      read_data = '0;
      error = 1'b0;
      aborted = 1'b0;

      // address phase
      if (!now_on_edge) @(negedge bus.hclk);
      bus.ahb_hsel = 1'b1;
      bus.ahb_haddr = address;
      bus.ahb_htrans = 2'b10;
      bus.ahb_hwrite = write;
      bus.ahb_hsize = size;
      waited = 0;
      do begin
        @(posedge bus.hclk);
        waited++;
        if (!bus.hresetn) aborted = 1'b1;
      end while (!bus.ahb_hreadyout && !aborted && waited < WAIT_LIMIT);
      address_edges = waited;

      // data phase
      if (!aborted && waited < WAIT_LIMIT) begin
        @(negedge bus.hclk);
        park();
        bus.ahb_hwdata = data;
        waited = 0;
        do begin
          @(posedge bus.hclk);
          waited++;
          if (!bus.hresetn) aborted = 1'b1;
        end while (!bus.ahb_hreadyout && !aborted && waited < WAIT_LIMIT);
        read_data = bus.ahb_hrdata;
        error = bus.ahb_hresp;
      end

      if (waited >= WAIT_LIMIT) begin
        hangs++;
        $display("ERROR [ahb] transfer to %h never completed", address);
      end
      if (verbose)
        $display("[ahb] cycle %0d %0s %h %h%0s%0s", bus.cycle, write ? "write" : "read ", address,
                 write ? data : read_data, error ? " ERROR" : "", aborted ? " aborted" : "");
      @(negedge bus.hclk);
      park();
      lock.put(1);
    endtask

  endclass

  // SoC power manager and the board's latch-up limiter on VDD_ARR
  class wight_power_manager;

    virtual wight_bench_if bus;
    bit orderly_off;

    localparam int RISE_LIMIT = 4000;
    localparam int FALL_LIMIT = 6000;

    function new(virtual wight_bench_if bus);
      this.bus = bus;
      orderly_off = 0;
    endfunction

    task supply_on();
      #(3ns);
      bus.pm_arr_pgood = 1'b1;
    endtask

    function void set_request(bit level);
      bus.pm_arr_on_req = level;
    endfunction

    task request_on(output bit acknowledged);
      int waited;
      bus.pm_arr_on_req = 1'b1;
      waited = 0;
      while (!bus.pm_arr_on_ack && waited < RISE_LIMIT) begin
        @(posedge bus.clk_core);
        waited++;
      end
      acknowledged = bus.pm_arr_on_ack;
    endtask

    task power_up(output bit acknowledged);
      supply_on();
      request_on(acknowledged);
    endtask

    // The rail goes only after the array has let go of on_ack
    task power_down(output bit released);
      int waited;
      orderly_off = 1;
      bus.pm_arr_on_req = 1'b0;
      waited = 0;
      while (bus.pm_arr_on_ack && waited < FALL_LIMIT) begin
        @(posedge bus.clk_core);
        waited++;
      end
      released = !bus.pm_arr_on_ack;
      #(200ps);
      bus.pm_arr_pgood = 1'b0;
      orderly_off = 0;
    endtask

    function void cut();
      bus.pm_arr_pgood = 1'b0;
    endfunction

    task restore();
      #(2ns);
      bus.pm_arr_pgood = 1'b1;
    endtask

    task glitch(int width_ps);
      bus.pm_arr_pgood = 1'b0;
      #(width_ps * 1ps);
      bus.pm_arr_pgood = 1'b1;
    endtask

  endclass

  // AXI4-Stream source with random gaps and sink with random back-pressure. Both drive on the
  // falling edge of clk_core and see transfers on the rising one.
  class wight_stream_port;

    virtual wight_bench_if bus;
    logic [63:0] queue_data[$];
    bit queue_last[$];
    int gap_percent;
    int ready_percent;
    bit held_low;
    bit taken;

    function new(virtual wight_bench_if bus);
      this.bus = bus;
      queue_data.delete();
      queue_last.delete();
      gap_percent = 0;
      ready_percent = 100;
      held_low = 0;
      taken = 0;
    endfunction

    function void push(logic [63:0] data, bit last);
      queue_data.push_back(data);
      queue_last.push_back(last);
    endfunction

    function int backlog();
      return queue_data.size();
    endfunction

    function bit idle();
      return queue_data.size() == 0 && !bus.s_axis_tvalid;
    endfunction

    function void sample();
      if (bus.s_axis_tvalid && bus.s_axis_tready) taken = 1;
    endfunction

    // A presented beat stays until it is taken, whatever the gap setting says
    function void drive();
      if (taken) begin
        void'(queue_data.pop_front());
        void'(queue_last.pop_front());
        bus.s_axis_tvalid = 1'b0;
        bus.s_axis_tlast = 1'b0;
        taken = 0;
      end
      if (!bus.s_axis_tvalid && queue_data.size() > 0) begin
        if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
          bus.s_axis_tdata = queue_data[0];
          bus.s_axis_tlast = queue_last[0];
          bus.s_axis_tvalid = 1'b1;
        end
      end
      if (held_low) bus.m_axis_tready = 1'b0;
      else if (ready_percent >= 100) bus.m_axis_tready = 1'b1;
      else bus.m_axis_tready = ($urandom_range(99) < ready_percent);
    endfunction

  endclass

  class wight_bench;

    virtual wight_bench_if bus;
    wight_ahb_master ahb;
    wight_power_manager power;
    wight_stream_port stream;
    wight_scoreboard sb;

    string test_name;
    real period_ns;
    longint core_low_ps;
    int errors;
    bit abandoned;
    bit armed;

    // what the memories and the tiles hold
    context_part_t sram_mirror[NUM_TILES][MAX_CONTEXTS][3];
    context_part_t tile_mirror[NUM_TILES][MAX_CONTEXTS][3];
    tile_parts_t plan[NUM_TILES];
    int active_ctx;
    logic [47:0] demotion;
    int current_config;

    // MEM_DATA and MEM_ADDR as last written
    logic [127:0] staged_word;
    bit staged_valid;
    logic [9:0] staged_address;
    bit address_valid;

    logic [31:0] irq_seen;
    logic [31:0] irq_recent;
    logic [31:0] irq_allowed;

    // stream bookkeeping
    longint output_count;
    longint last_output_cycle;
    longint last_accept_cycle;
    longint output_cycles[$];
    logic [64:0] output_words[$];
    bit off_guard;
    int off_guard_packet;
    bit feeding;
    int ack_rises;
    bit ack_previous;
    longint base_accepted;
    longint base_delivered;
    longint base_closing;
    int base_packet;

    function new(virtual wight_bench_if bus, string test_name, real period_ns,
                 longint core_low_ps);
      this.bus = bus;
      this.test_name = test_name;
      this.period_ns = period_ns;
      this.core_low_ps = core_low_ps;
      ahb = new(bus);
      power = new(bus);
      stream = new(bus);
      sb = new();
      errors = 0;
      abandoned = 0;
      armed = 0;
      active_ctx = 0;
      demotion = '0;
      current_config = 0;
      staged_word = '0;
      staged_valid = 0;
      staged_address = '0;
      address_valid = 0;
      irq_seen = '0;
      irq_recent = '0;
      irq_allowed = '0;
      output_count = 0;
      output_cycles.delete();
      last_output_cycle = 0;
      last_accept_cycle = 0;
      output_words.delete();
      off_guard = 0;
      off_guard_packet = 0;
      feeding = 0;
      ack_rises = 0;
      ack_previous = 0;
      base_accepted = 0;
      base_delivered = 0;
      base_closing = 0;
      base_packet = 0;
      clear_sram_mirror();
      for (int t = 0; t < NUM_TILES; t++)
        for (int c = 0; c < MAX_CONTEXTS; c++)
          for (int p = 0; p < 3; p++) tile_mirror[t][c][p] = '0;
      ahb.park();
      bus.ahb_haddr = '0;
      bus.ahb_hwdata = '0;
      bus.s_axis_tdata = '0;
      bus.s_axis_tvalid = 1'b0;
      bus.s_axis_tlast = 1'b0;
      bus.m_axis_tready = 1'b0;
      bus.pm_arr_pgood = 1'b0;
      bus.pm_arr_on_req = 1'b0;
    endfunction

    // Reporting

    function void fail(string text);
      errors++;
      $display("ERROR [%0s] cycle %0d: %0s", test_name, bus.cycle, text);
    endfunction

    // The array is stuck, so what follows would only time out: the top ends the run at once
    function void give_up(string text);
      fail(text);
      abandoned = 1;
    endfunction

    function void note(string text);
      $display("[%0s] cycle %0d: %0s", test_name, bus.cycle, text);
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge bus.clk_core);
    endtask

    // Stream hooks, called by the top on each edge of clk_core. Nothing counts before the
    // resets have acted, since a gate-level run starts from random values.

    function void sample_edge();
      if (!armed) return;
      stream.sample();
      if (bus.s_axis_tvalid && bus.s_axis_tready) begin
        // DR-12: no input is taken while the core domain is in reset
        if (!bus.rst_core_n) fail("s_axis beat taken during the core reset (DR-12)");
        sb.accept(bus.s_axis_tdata, bus.s_axis_tlast, bus.cycle);
        last_accept_cycle = bus.cycle;
        if (off_guard && sb.packets.size() - 1 > off_guard_packet)
          fail($sformatf("packet %0d taken while the array is off, %0d cycles after the tlast of packet %0d",
                         sb.packets.size() - 1, bus.cycle - sb.packets[off_guard_packet].last_cycle,
                         off_guard_packet));
      end
      if (bus.m_axis_tvalid && bus.m_axis_tready) begin
        output_count++;
        last_output_cycle = bus.cycle;
        output_cycles.push_back(bus.cycle);
        output_words.push_back({bus.m_axis_tlast, bus.m_axis_tdata});
        sb.deliver(bus.m_axis_tdata, bus.m_axis_tlast, bus.cycle);
      end
      if (bus.pm_arr_on_ack && !ack_previous) ack_rises++;
      ack_previous = bus.pm_arr_on_ack;
      if (bus.pm_arr_on_ack && !bus.pm_arr_on_req && !power.orderly_off && bus.rst_core_n &&
          bus.pm_arr_pgood && !sb.window_open)
        fail("pm_arr_on_ack high with no power request");
    endfunction

    function void drive_edge();
      if (armed) stream.drive();
    endfunction

    // Register access

    task access(bit write, logic [15:0] address, logic [31:0] data,
                output logic [31:0] read_data, output bit error);
      bit aborted;
      ahb.transfer(write, address, data, 3'd2, 1'b0, read_data, error, aborted);
      if (aborted) begin
        fail($sformatf("AHB access to %h cut by a reset", address));
        error = 1'b1;
      end
    endtask

    task reg_write(logic [15:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit error;
      access(1'b1, address, data, unused, error);
      if (error) fail($sformatf("AHB write of %h to %h answered ERROR", data, address));
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] data);
      bit error;
      access(1'b0, address, 32'h0, data, error);
      if (error) fail($sformatf("AHB read of %h answered ERROR", address));
    endtask

    task expect_reg(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string label);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%0s: register %h reads %h, expected %h under mask %h", label, address,
                       value, expected, mask));
    endtask

    task command(logic [31:0] bits);
      reg_write(ADDR_CMD, bits);
    endtask

    task read_status(output logic [31:0] status);
      reg_read(ADDR_STATUS, status);
    endtask

    task wait_status(logic [31:0] mask, logic [31:0] expected, int limit_cycles, string label);
      logic [31:0] status;
      longint start;
      start = bus.cycle;
      forever begin
        read_status(status);
        if ((status & mask) == (expected & mask)) return;
        if (bus.cycle - start > limit_cycles) begin
          give_up($sformatf("%0s: STATUS %h never matched %h under mask %h within %0d cycles",
                            label, status, expected, mask, limit_cycles));
          return;
        end
      end
    endtask

    task wait_state(int state, int limit_cycles, string label);
      wait_status(32'h7, 32'(state), limit_cycles, label);
    endtask

    task wait_core_ready(int limit_cycles, string label);
      logic [31:0] value;
      bit error;
      longint start;
      start = bus.cycle;
      forever begin
        access(1'b0, ADDR_HSTATUS, 32'h0, value, error);
        if (error) fail($sformatf("%0s: HSTATUS read answered ERROR", label));
        if (value[0]) return;
        if (bus.cycle - start > limit_cycles) begin
          give_up($sformatf("%0s: core_ready not seen within %0d cycles", label, limit_cycles));
          return;
        end
      end
    endtask

    // Starts one access on the next rising edge of hclk, the caller standing on a falling edge
    task first_access(bit write, logic [15:0] address, logic [31:0] data,
                      output logic [31:0] read_data, output bit error);
      bit aborted;
      ahb.transfer(write, address, data, 3'd2, 1'b1, read_data, error, aborted);
      if (aborted) fail($sformatf("first access to %h cut by a reset", address));
    endtask

    // Interrupts

    task read_irqs(output logic [31:0] status);
      reg_read(ADDR_IRQ_STATUS, status);
      irq_seen |= status;
      irq_recent |= status;
    endtask

    task clear_irqs(logic [31:0] bits);
      reg_write(ADDR_IRQ_STATUS, bits);
    endtask

    task wait_irq_pin(bit level, int hclk_limit, string label);
      int waited;
      waited = 0;
      while (bus.irq !== level && waited < hclk_limit) begin
        @(posedge bus.hclk);
        waited++;
      end
      if (bus.irq !== level) fail($sformatf("%0s: irq pin not %0d", label, level));
    endtask

    function void irq_mark();
      irq_recent = '0;
    endfunction

    // A cause seen earlier in the phase counts. Others are cleared as they show up, so that
    // the pin tells when the wanted one arrives.
    task expect_irq(int cause, int limit_cycles, string label);
      logic [31:0] status;
      longint start;
      int waited;
      bit fresh;
      start = bus.cycle;
      fresh = 0;
      forever begin
        read_irqs(status);
        if (status[cause]) fresh = 1;
        if (irq_recent[cause]) break;
        if (bus.cycle - start > limit_cycles) begin
          fail($sformatf("%0s: IRQ_STATUS bit %0d not set within %0d cycles", label, cause,
                         limit_cycles));
          return;
        end
        if (status != 0) clear_irqs(status);
        waited = 0;
        while (!bus.irq && waited < 200) begin
          @(posedge bus.clk_core);
          waited++;
        end
      end
      if (fresh) wait_irq_pin(1'b1, 16, label);
      clear_irqs(32'h1 << cause);
      irq_recent[cause] = 1'b0;
    endtask

    // Context memory

    task mem_address(int sram, int word);
      logic [9:0] address;
      address = {2'(sram), 8'(word)};
      if (!address_valid || staged_address != address) begin
        reg_write(ADDR_MEM_ADDR, {22'h0, address});
        staged_address = address;
        address_valid = 1;
      end
    endtask

    task mem_stage(logic [127:0] word);
      for (int i = 0; i < 4; i++)
        if (!staged_valid || staged_word[32 * i +: 32] != word[32 * i +: 32])
          reg_write(ADDR_MEM_DATA0 + 16'(4 * i), word[32 * i +: 32]);
      staged_word = word;
      staged_valid = 1;
    endtask

    task mem_write(int sram, int word, logic [127:0] data, bit raw);
      mem_stage(data);
      mem_address(sram, word);
      reg_write(ADDR_MEM_CMD, raw ? (MEM_WRITE | MEM_RAW) : MEM_WRITE);
    endtask

    task mem_read(int sram, int word, bit raw, output logic [127:0] data,
                  output logic [31:0] status);
      logic [31:0] value;
      mem_address(sram, word);
      reg_write(ADDR_MEM_CMD, raw ? (MEM_READ | MEM_RAW) : MEM_READ);
      for (int i = 0; i < 4; i++) begin
        reg_read(ADDR_MEM_DATA0 + 16'(4 * i), value);
        data[32 * i +: 32] = value;
      end
      reg_read(ADDR_MEM_STATUS, status);
      staged_word = data;
      staged_valid = 1;
    endtask

    task expect_raw_word(int sram, int word, logic [127:0] expected, string label);
      logic [127:0] data;
      logic [31:0] value;
      mem_address(sram, word);
      reg_write(ADDR_MEM_CMD, MEM_READ | MEM_RAW);
      for (int i = 0; i < 4; i++) begin
        reg_read(ADDR_MEM_DATA0 + 16'(4 * i), value);
        data[32 * i +: 32] = value;
      end
      staged_word = data;
      staged_valid = 1;
      if (data !== expected)
        fail($sformatf("%0s: SRAM %0d word %0d holds %h, expected %h", label, sram, word, data,
                       expected));
    endtask

    function void forget_staging();
      staged_valid = 0;
      address_valid = 0;
    endfunction

    function void clear_sram_mirror();
      for (int t = 0; t < NUM_TILES; t++)
        for (int c = 0; c < MAX_CONTEXTS; c++)
          for (int p = 0; p < 3; p++) sram_mirror[t][c][p] = '0;
    endfunction

    task write_part(int tile, int ctx, int part, context_part_t data);
      mem_write(tile / 2, int'(sram_context_address(tile % 2, ctx, part)), {8'h00, data}, 1'b0);
      sram_mirror[tile][ctx][part] = data;
    endtask

    // Words that the columns share go out back to back, so the staged data is reused
    task write_plan(int ctx);
      for (int row = 0; row < 2; row++)
        for (int part = 0; part < 3; part++)
          for (int column = 0; column < 4; column++)
            write_part(2 * column + row, ctx, part, plan[2 * column + row][part]);
    endtask

    // FIR plans

    function sample_queue_t random_coefs(int count);
      sample_queue_t coefs;
      for (int i = 0; i < count; i++) coefs.push_back(sample_t'($urandom_range(8191) - 4096));
      return coefs;
    endfunction

    function void plan_fir(logic [1:0] mode, sample_t bottom[$], sample_t top[$]);
      for (int t = 0; t < NUM_TILES; t++)
        plan[t] = fir_parts(mode, t % 2 == 1, (t % 2 == 1) ? top : bottom, FIR_SHIFT, FIR_ROUND);
    endfunction

    function void plan_odd(int tile, logic [1:0] mode, sample_t coefs[$], int element,
                           sample_t coef);
      plan[tile] = fir_parts(mode, tile % 2 == 1, coefs, FIR_SHIFT, FIR_ROUND, element, coef);
    endfunction

    // A context that uses every operation but NOP, several shifts and all four ports. The
    // operand A chain and the ports to and from the strip are those of the FIR, so the lanes
    // keep its latency, and each element takes the previous result as operand B, except the
    // E3 of each tile, which takes the neighbouring tile's E2 result over the E/W link. So the
    // first three elements of a tile show in its neighbour's lane, and the bottom E0, which
    // adds its own forward register. Inputs at the array's edge are tied to 0. No operand may
    // feed back on its own lane (the N input into the bottom E0, say), since a loop keeps
    // values across the flush and a packet would then not start from a zero state.
    function void plan_ops(sample_t accumulate_coef, sample_t last_coef, sample_t sign_coef);
      element_record_t records[NUM_ELEMENTS];
      tile_record_t trec;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (t % 2 == 0) begin
          records[0] = elem_record(OPCODE_ADD, 0, 0, 0, SOURCE_SOUTH, forward_source(0), 0, 1);
          records[1] = elem_record(OPCODE_SUB, 0, 0, 0, forward_source(0), result_source(0), 0, 1);
          records[2] = elem_record(OPCODE_XOR, 0, 0, 0, forward_source(1), result_source(1), 0, 1);
          records[3] = elem_record(OPCODE_XOR, 0, 0, 0, forward_source(2), SOURCE_EAST, 0, 1);
          records[4] = elem_record(OPCODE_MAX, 0, 0, 0, forward_source(3), result_source(3), 0, 1);
          records[5] = elem_record(OPCODE_MULADD, sign_coef, 5'd0, 1, forward_source(4),
                                   result_source(4), 0, 1);
          trec = tile_record(SETS_SIMPLEX, result_source(5), 1, SOURCE_SOUTH, 0, SOURCE_NORTH, 1,
                             result_source(2), 1);
        end else begin
          records[0] = elem_record(OPCODE_MULACC, accumulate_coef, 5'd22, 1, SOURCE_SOUTH,
                                   SOURCE_SOUTH, 1, 1);
          records[1] = elem_record(OPCODE_AND, 0, 0, 0, forward_source(0), result_source(0), 0, 1);
          records[2] = elem_record(OPCODE_OR, 0, 0, 0, forward_source(1), result_source(1), 0, 1);
          records[3] = elem_record(OPCODE_MIN, 0, 0, 0, forward_source(2), SOURCE_WEST, 0, 1);
          records[4] = elem_record(OPCODE_MUL, 0, 5'd21, 1, forward_source(3), result_source(3), 0,
                                   1);
          records[5] = elem_record(OPCODE_MULADD, last_coef, FIR_SHIFT, 1, forward_source(4),
                                   result_source(4), 0, 1);
          trec = tile_record(SETS_SIMPLEX, SOURCE_SOUTH, 0, result_source(2), 1, result_source(5), 1,
                             SOURCE_SOUTH, 0);
        end
        plan[t][0] = context_part(records[0], records[1], records[2]);
        plan[t][1] = context_part(records[3], records[4], records[5]);
        plan[t][2] = tile_part(trec);
      end
    endfunction

    // Model configurations

    function int new_config();
      wight_array_model model;
      model = new(MAX_CONTEXTS);
      for (int t = 0; t < NUM_TILES; t++)
        for (int c = 0; c < MAX_CONTEXTS; c++)
          for (int p = 0; p < 3; p++) model.load_part(t, c, p, tile_mirror[t][c][p]);
      model.set_active(active_ctx);
      model.set_demotion(demotion);
      return sb.add_config(model);
    endfunction

    function void load_mirror(int ctx, logic [7:0] tiles);
      for (int t = 0; t < NUM_TILES; t++)
        if (tiles[t])
          for (int p = 0; p < 3; p++) tile_mirror[t][ctx][p] = sram_mirror[t][ctx][p];
    endfunction

    function void load_all_mirror();
      for (int c = 0; c < MAX_CONTEXTS; c++) load_mirror(c, 8'hFF);
    endfunction

    // The next packets run under a fresh configuration
    function void retarget();
      current_config = new_config();
      sb.use_configs(current_config, current_config);
    endfunction

    // Streams

    function logic [63:0] random_beat();
      return {$urandom(), $urandom()};
    endfunction

    function void send_packet(logic [63:0] beats[$]);
      foreach (beats[i]) stream.push(beats[i], i == beats.size() - 1);
    endfunction

    function void send_random_packets(int count, int shortest, int longest);
      logic [63:0] beats[$];
      int length;
      for (int k = 0; k < count; k++) begin
        beats.delete();
        length = $urandom_range(longest, shortest);
        for (int i = 0; i < length; i++) beats.push_back(random_beat());
        send_packet(beats);
      end
    endfunction

    function void set_stream(int gap_percent, int ready_percent);
      stream.gap_percent = gap_percent;
      stream.ready_percent = ready_percent;
    endfunction

    task wait_source_empty(int limit_cycles, string label);
      longint start;
      start = bus.cycle;
      while (!stream.idle()) begin
        @(posedge bus.clk_core);
        if (bus.cycle - start > limit_cycles) begin
          give_up($sformatf("%0s: input not taken within %0d cycles (%0d beats left)", label,
                            limit_cycles, stream.backlog()));
          return;
        end
      end
    endtask

    // Keeps the source topped up with random packets until stop_feed
    task start_feed(int shortest, int longest);
      feeding = 1;
      fork
        while (feeding) begin
          if (stream.backlog() < longest) send_random_packets(1, shortest, longest);
          @(posedge bus.clk_core);
        end
      join_none
    endtask

    function void stop_feed();
      feeding = 0;
    endfunction

    task wait_accepted(longint count, int limit_cycles, string label);
      longint start;
      start = bus.cycle;
      while (sb.accepted_beats < count) begin
        @(posedge bus.clk_core);
        if (bus.cycle - start > limit_cycles) begin
          give_up($sformatf("%0s: %0d beats taken, waiting for %0d", label, sb.accepted_beats,
                            count));
          return;
        end
      end
    endtask

    task wait_packets(int count, int limit_cycles, string label);
      longint start;
      start = bus.cycle;
      while (sb.packets.size() < count) begin
        @(posedge bus.clk_core);
        if (bus.cycle - start > limit_cycles) begin
          give_up($sformatf("%0s: %0d packets taken, waiting for %0d", label, sb.packets.size(),
                            count));
          return;
        end
      end
    endtask

    task wait_quiet(int limit_cycles, int quiet_cycles, string label);
      longint start;
      start = bus.cycle;
      forever begin
        @(posedge bus.clk_core);
        if (stream.idle() && bus.cycle - last_output_cycle >= quiet_cycles &&
            bus.cycle - last_accept_cycle >= quiet_cycles)
          return;
        if (bus.cycle - start > limit_cycles) begin
          give_up($sformatf("%0s: stream not quiet within %0d cycles (%0d beats left to send)",
                            label, limit_cycles, stream.backlog()));
          return;
        end
      end
    endtask

    // Every beat taken either leaves on m_axis or is counted in DROPPED

    function void mark_counters();
      sb.process(0);
      base_accepted = sb.accepted_beats;
      base_delivered = sb.delivered_beats;
      base_closing = sb.closing_beats;
      base_packet = sb.packets.size();
    endfunction

    task counters_clear();
      command(CMD_COUNTERS_CLEAR);
      mark_counters();
    endtask

    task check_accounting(string label);
      logic [31:0] dropped;
      logic [31:0] broken;
      longint lost;
      longint closings;
      int breakable;
      sb.process(0);
      reg_read(ADDR_DROPPED, dropped);
      reg_read(ADDR_BROKEN, broken);
      lost = (sb.accepted_beats - base_accepted) - (sb.delivered_beats - base_delivered);
      closings = sb.closing_beats - base_closing;
      breakable = 0;
      for (int i = base_packet; i < sb.packets.size(); i++)
        if (sb.packets[i].breakable && sb.packets[i].delivered < sb.packets[i].beats.size())
          breakable++;
      if (longint'(dropped) != lost)
        fail($sformatf("%0s: DROPPED reads %0d, but %0d beats were taken and never delivered",
                       label, dropped, lost));
      if (longint'(broken) < closings || int'(broken) > breakable)
        fail($sformatf("%0s: BROKEN reads %0d, expected %0d to %0d (closing beats, packets cut)",
                       label, broken, closings, breakable));
      note($sformatf("%0s: DROPPED %0d, BROKEN %0d, closing beats %0d", label, dropped, broken,
                     closings));
    endtask

    task check_health_clean(string label);
      expect_reg(ADDR_HEALTH0, 32'hFFFF_FFFF, 32'h0, {label, ": HEALTH0"});
      expect_reg(ADDR_HEALTH1, 32'h0000_FFFF, 32'h0, {label, ": HEALTH1"});
      expect_reg(ADDR_STRIKES0, 32'hFFFF_FFFF, 32'h0, {label, ": STRIKES0"});
      expect_reg(ADDR_STRIKES1, 32'h0000_FFFF, 32'h0, {label, ": STRIKES1"});
      expect_reg(ADDR_PAIR_ALARM, 32'h00FF_FFFF, 32'h0, {label, ": PAIR_ALARM"});
      expect_reg(ADDR_UNCHECKED, 32'h0000_FFFF, 32'h0, {label, ": UNCHECKED"});
    endtask

    // Bring-up

    task power_on_reset();
      bus.rst_core_n = 1'b0;
      bus.hresetn = 1'b0;
      repeat (24) @(negedge bus.clk_core);
      bus.rst_core_n = 1'b1;
      @(negedge bus.hclk);
      bus.hresetn = 1'b1;

      // the slave refuses transfers on the first two edges after hresetn rises
      repeat (2) @(negedge bus.hclk);
      wait_core_ready(400, "power-on reset");
      expect_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
      forget_staging();
    endtask

    // March C- leaves every word at zero, which is a valid codeword
    task run_bist(string label, bit probe = 0);
      logic [31:0] value;
      bit error;
      irq_mark();
      command(CMD_BIST_START);
      if (probe) begin
        expect_reg(ADDR_STATUS, 32'h1 << STATUS_BIST_BUSY, 32'h1 << STATUS_BIST_BUSY,
                   {label, ": BIST_BUSY"});
        access(1'b1, ADDR_MEM_CMD, MEM_READ | MEM_RAW, value, error);
        if (!error) fail($sformatf("%0s: MEM_CMD answered OKAY while BIST runs", label));
      end
      expect_irq(IRQ_BIST_DONE, 12000, label);
      expect_reg(ADDR_BIST_STATUS, 32'h0000_00F1, 32'h0000_0001, {label, ": BIST_STATUS"});
      expect_reg(ADDR_STATUS, 32'h1 << STATUS_MEM_VALID, 32'h0, {label, ": MEM_VALID after BIST"});
      clear_sram_mirror();
      forget_staging();
    endtask

    // Contexts that the bench never writes are still loaded, so every context word must be a
    // codeword. A memory that starts at all zeros or all ones holds only codewords. Any other
    // start (a gate-level run from random values) is cleared by BIST.
    task clear_memory();
      logic [31:0] low;
      logic [31:0] high;
      bit blank;
      blank = 1;
      for (int sram = 0; sram < 4; sram += 3) begin
        mem_address(sram, 21 + 13 * sram);
        reg_write(ADDR_MEM_CMD, MEM_READ | MEM_RAW);
        reg_read(ADDR_MEM_DATA0, low);
        reg_read(ADDR_MEM_DATA0 + 16'hC, high);
        if (!((low === '0 && high === '0) || (low === '1 && high === '1))) blank = 0;
      end
      if (!blank) run_bist("BIST before loading");
      clear_sram_mirror();
      forget_staging();
    endtask

    task power_up_array(string label);
      bit acknowledged;
      power.power_up(acknowledged);
      if (!acknowledged) give_up($sformatf("%0s: pm_arr_on_ack never rose", label));
      load_all_mirror();
    endtask

    task start_array(logic [31:0] ctrl, logic [3:0] threshold);
      command(CMD_SET_MEM_VALID);
      reg_write(ADDR_THRESHOLD, 32'(threshold));
      clear_irqs(IRQ_ALL);
      power_up_array("power-up");
      active_ctx = 0;
      demotion = '0;
      retarget();
      wait_state(STATE_RUN, 2000, "power-up");
      reg_write(ADDR_CTRL, ctrl);
    endtask

    // Checks that the model and the direct FIR agree on the bench's own mapping
    function void check_model_fir(logic [63:0] beats[$], int config_index, sample_t bottom[$],
                                  sample_t top[$]);
      logic [63:0] outputs[$];
      sample_queue_t samples;
      sample_queue_t direct;
      sb.configs[config_index].run_packet(beats, outputs);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        samples.delete();
        foreach (beats[i]) samples.push_back(beats[i][16 * lane +: 16]);
        direct = fir_column(samples, bottom, top, FIR_SHIFT, FIR_ROUND);
        foreach (direct[n]) begin
          if (outputs[n][16 * lane +: 16] != direct[n]) begin
            fail($sformatf("model self-check: lane %0d beat %0d gives %h, direct FIR %h", lane, n,
                           outputs[n][16 * lane +: 16], direct[n]));
            break;
          end
        end
      end
    endfunction

    // Output beats per cycle over the middle of one long packet
    function void report_throughput(logic [1:0] mode, int first_index, string figure,
                                    real minimum);
      int first;
      int last;
      longint beats;
      longint cycles;
      real macs;
      first = first_index + 256;
      last = output_cycles.size() - 257;
      if (last - first < 256) begin
        fail($sformatf("%0s: only %0d beats left the array, too few for a steady window", figure,
                       output_cycles.size() - first_index));
        return;
      end
      beats = last - first;
      cycles = output_cycles[last] - output_cycles[first];
      macs = macs_per_cycle(mode, beats, cycles);
      $display("FIGURE %0s %0.3f", figure, macs);
      if (figure == "macs_per_cycle") begin
        $display("FIGURE steady_start_ns %0d", longint'(real'(output_cycles[first]) * period_ns));
        $display("FIGURE steady_end_ns %0d", longint'(real'(output_cycles[last]) * period_ns));
      end
      note($sformatf("%0d beats in %0d cycles over the steady window", beats, cycles));
      if (macs < minimum) fail($sformatf("%0s is %0.3f, below %0.1f", figure, macs, minimum));
    endfunction

    // Run: workload, duplex, triplex

    task run_steady(logic [1:0] mode, int length, string figure, real minimum,
                    logic [31:0] ctrl, logic [3:0] threshold);
      sample_queue_t bottom;
      sample_queue_t top;
      logic [63:0] beats[$];
      int first_index;
      int taps;

      taps = taps_per_tile(mode);
      bottom = random_coefs(taps);
      top = random_coefs(taps);

      power_on_reset();
      clear_memory();
      plan_fir(mode, bottom, top);
      write_plan(0);
      start_array(ctrl, threshold);
      note($sformatf("array running, %0d taps per lane", 2 * taps));

      // one packet, no flush in the window
      set_stream(0, 100);
      for (int i = 0; i < length; i++) beats.push_back(random_beat());
      check_model_fir(beats, current_config, bottom, top);
      first_index = output_cycles.size();
      send_packet(beats);
      wait_quiet(length * 2 + 2000, 200, "steady stream");
      report_throughput(mode, first_index, figure, minimum);

      expect_reg(ADDR_ECC_CORR, 32'hFFFF_FFFF, 32'h0, "ECC_CORR after a clean run");
      expect_reg(ADDR_ECC_UNCORR, 32'hFFFF_FFFF, 32'h0, "ECC_UNCORR after a clean run");
      expect_reg(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "DROPPED after a clean run");
      if (threshold != 0) check_health_clean("voters quiet on a healthy array");
    endtask

    // Packet cost in the workload's configuration, for tb/measure_flow.sh: two packets back
    // to back, each followed by its flush. Both run at the same latency, so the distance
    // between their first output beats is the cost of the first.
    task run_packets();
      sample_queue_t bottom;
      sample_queue_t top;
      logic [63:0] first[$];
      logic [63:0] second[$];
      int first_index;
      longint cost;

      bottom = random_coefs(taps_per_tile(SETS_SIMPLEX));
      top = random_coefs(taps_per_tile(SETS_SIMPLEX));
      power_on_reset();
      clear_memory();
      plan_fir(SETS_SIMPLEX, bottom, top);
      write_plan(0);
      start_array(CTRL_RUN, 4'd0);

      set_stream(0, 100);
      for (int i = 0; i < 4096; i++) first.push_back(random_beat());
      for (int i = 0; i < 64; i++) second.push_back(random_beat());
      check_model_fir(first, current_config, bottom, top);
      check_model_fir(second, current_config, bottom, top);
      first_index = output_cycles.size();
      send_packet(first);
      send_packet(second);
      wait_quiet(12000, 200, "two packets");
      if (output_cycles.size() >= first_index + 4096 + 64) begin
        cost = output_cycles[first_index + 4096] - output_cycles[first_index];
        $display("FIGURE packet_cost_cycles %0d", cost);
        $display("FIGURE packet_rate_pct %0.1f", 100.0 * 4096.0 / real'(cost));
      end else begin
        fail($sformatf("%0d of %0d beats left", output_cycles.size() - first_index, 4096 + 64));
      end
    endtask

    // Run: gaps and back-pressure (DR-01)

    task run_gaps();
      logic [63:0] beats[$];

      power_on_reset();
      clear_memory();
      plan_ops(sample_t'($urandom_range(32767) - 16384), sample_t'($urandom_range(8191) - 4096),
               ($urandom_range(1) == 0) ? -16'sd1 : 16'sd1);
      write_plan(0);
      start_array(CTRL_RUN | CTRL_SCRUB, 4'd0);

      // one- and two-beat packets
      for (int length = 1; length <= 2; length++) begin
        beats.delete();
        for (int i = 0; i < length; i++) beats.push_back(random_beat());
        send_packet(beats);
      end
      send_random_packets(20, 3, 60);
      beats.delete();
      for (int i = 0; i < 160; i++) beats.push_back(random_beat());
      send_packet(beats);

      // DR-01: gaps and stalls freeze the array
      while (!stream.idle()) begin
        set_stream($urandom_range(80), 10 + $urandom_range(90));
        wait_cycles(50 + $urandom_range(250));
      end
      set_stream(0, 100);
      wait_quiet(20000, 200, "gaps and back-pressure");
      expect_reg(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "DROPPED under back-pressure");
      expect_reg(ADDR_BROKEN, 32'hFFFF_FFFF, 32'h0, "BROKEN under back-pressure");

      // CTRL.RUN cleared in mid-packet freezes the packet, which then goes on whole
      send_random_packets(1, 60, 60);
      wait_accepted(sb.accepted_beats + 20, 2000, "packet before the pause");
      reg_write(ADDR_CTRL, CTRL_SCRUB);
      wait_cycles(200);
      reg_write(ADDR_CTRL, CTRL_RUN | CTRL_SCRUB);
      wait_quiet(4000, 200, "packet after the pause");

      // FLUSH breaks an open packet
      send_random_packets(2, 60, 60);
      wait_accepted(sb.accepted_beats + 20, 2000, "packet before the flush");
      reg_write(ADDR_CTRL, CTRL_SCRUB);
      irq_mark();
      sb.open_window();
      command(CMD_FLUSH);
      expect_irq(IRQ_BROKEN, 1000, "FLUSH breaks the open packet");
      reg_write(ADDR_CTRL, CTRL_RUN | CTRL_SCRUB);
      wait_quiet(4000, 200, "discard after the flush");
      sb.close_window();
      if (sb.closing_beats != 1) fail($sformatf("%0d closing beats after FLUSH, expected 1", sb.closing_beats));
      check_accounting("FLUSH");
      irq_allowed = 32'h1 << IRQ_BROKEN;
    endtask

    // Run: context switches mid-stream (DR-03)

    task switch_context(int ctx, string label);
      int previous;
      previous = current_config;
      active_ctx = ctx;
      current_config = new_config();
      sb.widen(current_config);
      sb.use_configs(previous, current_config);
      command(CMD_SWITCH | (32'(ctx) << 16));
      wait_status(32'h7 << 8, 32'(ctx) << 8, 4000, label);
      sb.use_configs(current_config, current_config);
    endtask

    task load_context(int ctx, logic [7:0] tiles, string label);
      command(CMD_LOAD | (32'(ctx) << 16) | (32'(tiles) << 24));
      wait_cycles(20);
      wait_status(32'h1 << STATUS_LOAD_BUSY, 32'h0, 4000, label);
      load_mirror(ctx, tiles);
    endtask

    task run_switch();
      sample_queue_t coefs[6];
      int configs[5];

      coefs[0] = random_coefs(6);
      coefs[1] = random_coefs(6);
      coefs[2] = random_coefs(3);
      coefs[3] = random_coefs(3);
      coefs[4] = random_coefs(2);
      coefs[5] = random_coefs(2);
      power_on_reset();
      clear_memory();
      plan_fir(SETS_SIMPLEX, coefs[0], coefs[1]);
      write_plan(0);
      plan_fir(SETS_DUPLEX, coefs[2], coefs[3]);
      write_plan(1);
      start_array(CTRL_RUN | CTRL_SCRUB | CTRL_REWRITE, 4'd1);
      configs[0] = current_config;
      set_stream(10, 70);
      start_feed(10, 40);

      // DR-03: switches in mid-stream
      wait_packets(8, 8000, "stream before the first switch");
      switch_context(1, "switch to duplex");
      configs[1] = current_config;
      plan_fir(SETS_TRIPLEX, coefs[4], coefs[5]);
      write_plan(0);
      load_context(0, 8'hFF, "load triplex into the idle context");
      wait_packets(sb.packets.size() + 4, 8000, "stream before the second switch");
      switch_context(0, "switch to triplex");
      configs[2] = current_config;
      plan_fir(SETS_SIMPLEX, coefs[1], coefs[0]);
      write_plan(1);
      load_context(1, 8'hFF, "load simplex into the idle context");
      wait_packets(sb.packets.size() + 4, 8000, "stream before the third switch");
      switch_context(1, "switch to simplex");
      configs[3] = current_config;

      // SRAM edits of an idle context stay out of the tiles until a load, whatever the rewrites do
      plan_fir(SETS_SIMPLEX, coefs[0], coefs[1]);
      write_plan(0);
      wait_cycles(800);
      switch_context(0, "switch to the edited context");
      configs[4] = current_config;
      expect_reg(ADDR_STATUS, 32'h1 << STATUS_ACTIVE_DIRTY, 32'h1 << STATUS_ACTIVE_DIRTY,
                 "DR-22: ACTIVE_DIRTY of an edited context");
      wait_packets(sb.packets.size() + 6, 8000, "stream after the last switch");
      stop_feed();

      wait_quiet(40000, 200, "context switches");
      for (int i = 0; i < 5; i++) begin
        note($sformatf("%0d packets under configuration %0d", sb.packets_resolved_to(configs[i]),
                       configs[i]));
        if (sb.packets_resolved_to(configs[i]) == 0)
          fail($sformatf("no packet ran under configuration %0d", configs[i]));
      end
      check_health_clean("DR-03: no outvote or mismatch across switches");
      expect_reg(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "DROPPED across switches");
      run_flushed_words();
    endtask

    // Run: words that a flush leaves behind, across a switch and a flushed load

    // Two configurations of the bottom tiles whose lanes return the S input unchanged, with the
    // top tiles empty. In the chain, E0 passes the S input and each other element the result of
    // the one before, while the S port returns the S input register, so the chain still holds
    // the last words of a packet when its flush ends. The single pass returns the lane through
    // E5 alone, three steps later.
    function void plan_pass(bit chain);
      element_record_t records[NUM_ELEMENTS];
      tile_record_t trec;
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int e = 0; e < NUM_ELEMENTS; e++) records[e] = '0;
        trec = '0;
        if (t % 2 == 0 && chain) begin
          for (int e = 0; e < NUM_ELEMENTS; e++)
            records[e] = elem_record(OPCODE_PASS, 16'sd0, 5'd0, 1'b0,
                                     (e == 0) ? SOURCE_SOUTH : result_source(e - 1), SOURCE_SOUTH,
                                     1'b1, 1'b1);
          trec = tile_record(SETS_SIMPLEX, SOURCE_SOUTH, 1'b0, SOURCE_SOUTH, 1'b0, SOURCE_SOUTH, 1'b1,
                             SOURCE_SOUTH, 1'b0);
        end else if (t % 2 == 0) begin
          records[5] = elem_record(OPCODE_PASS, 16'sd0, 5'd0, 1'b0, SOURCE_SOUTH, SOURCE_SOUTH, 1'b1,
                                   1'b1);
          trec = tile_record(SETS_SIMPLEX, SOURCE_SOUTH, 1'b0, SOURCE_SOUTH, 1'b0, result_source(5),
                             1'b1, SOURCE_SOUTH, 1'b0);
        end
        plan[t] = pack_tile(records, trec);
      end
    endfunction

    function void random_beats(int length, output logic [63:0] beats[$]);
      beats.delete();
      for (int i = 0; i < length; i++) beats.push_back(random_beat());
    endfunction

    // Both configurations return the input, so the two packets must leave as they went in,
    // each with its own tlast, and no word of the packet before them may appear
    function void check_pass_words(int first_word, logic [63:0] earlier[$],
                                   logic [63:0] expected[$], int packet_length, string label);
      logic [64:0] word;
      int count;
      int stale;
      int wrong;
      int lasts[$];
      string text;
      count = output_words.size() - first_word;
      stale = 0;
      wrong = -1;
      text = "";
      for (int i = 0; i < count; i++) begin
        word = output_words[first_word + i];
        if (word[64]) begin
          lasts.push_back(i);
          text = {text, $sformatf(" %0d", i)};
        end
        foreach (earlier[k]) begin
          if (word[63:0] == earlier[k]) begin
            stale++;
            break;
          end
        end
        if (wrong < 0 && (i >= expected.size() || word[63:0] != expected[i] ||
                          word[64] != ((i + 1) % packet_length == 0)))
          wrong = i;
      end
      if (count != expected.size())
        fail($sformatf("%0s: %0d beats left the array, expected %0d", label, count,
                       expected.size()));
      if (stale != 0)
        fail($sformatf("%0s: %0d beats carry words of the packet before", label, stale));
      if (wrong >= 0 && wrong < expected.size())
        fail($sformatf("%0s: beat %0d is %h tlast %0d, expected %h tlast %0d", label, wrong,
                       output_words[first_word + wrong][63:0], output_words[first_word + wrong][64],
                       expected[wrong], (wrong + 1) % packet_length == 0));
      if (lasts.size() != expected.size() / packet_length || (lasts.size() > 0 &&
          lasts[0] != packet_length - 1))
        fail($sformatf("%0s: tlast on beats%0s, expected every %0dth", label, text, packet_length));
    endfunction

    function void send_two(logic [63:0] beats[$], int packet_length);
      foreach (beats[i]) stream.push(beats[i], (i + 1) % packet_length == 0);
    endfunction

    task run_flushed_words();
      logic [63:0] earlier[$];
      logic [63:0] beats[$];
      int first_word;
      longint start;

      // A switch in the workload's configuration. Context 1 runs a simplex FIR, and the SRAM
      // words of context 0 hold another one, which a load brings in. A SWITCH during a long
      // packet in context 1 lands at its end, with a short packet waiting behind it.
      reg_write(ADDR_CTRL, CTRL_RUN | CTRL_SCRUB);
      set_stream(0, 100);
      switch_context(1, "switch to the simplex context");
      load_context(0, 8'hFF, "load of the second simplex context");
      first_word = output_words.size();
      start = sb.accepted_beats;
      random_beats(100, earlier);
      send_packet(earlier);
      random_beats(20, beats);
      send_packet(beats);
      wait_accepted(start + 20, 2000, "long packet before the simplex switch");
      switch_context(0, "switch between the simplex contexts");
      wait_quiet(4000, 100, "packets around the simplex switch");

      plan_pass(1'b1);
      write_plan(2);
      plan_pass(1'b0);
      write_plan(3);
      load_context(2, 8'hFF, "load of the pass chain");
      load_context(3, 8'hFF, "load of the single pass");
      switch_context(2, "switch to the pass chain");

      // SWITCH during a long packet lands at its end, with two short packets waiting behind it
      first_word = output_words.size();
      start = sb.accepted_beats;
      random_beats(100, earlier);
      send_packet(earlier);
      random_beats(40, beats);
      send_two(beats, 20);
      wait_accepted(start + 20, 2000, "long packet before the switch");
      switch_context(3, "switch to the single pass after the long packet");
      wait_quiet(4000, 100, "packets after the switch");
      check_pass_words(first_word + 100, earlier, beats, 20, "switch after the long packet");

      // flushed load: the single pass written into the chain's context while it runs
      switch_context(2, "switch back to the pass chain");
      random_beats(100, earlier);
      send_packet(earlier);
      wait_quiet(4000, 100, "long packet before the flushed load");
      plan_pass(1'b0);
      for (int part = 0; part < 3; part++)
        for (int t = 0; t < NUM_TILES; t += 2) write_part(t, 2, part, plan[t][part]);
      first_word = output_words.size();
      load_context(2, 8'hFF, "flushed load of the single pass");
      retarget();
      random_beats(40, beats);
      send_two(beats, 20);
      wait_quiet(4000, 100, "packets after the flushed load");
      check_pass_words(first_word, earlier, beats, 20, "flushed load after the long packet");
      expect_reg(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "DROPPED across the flushed words");
    endtask

    // Run: duplex mismatch and abort (DR-04, DR-11, DR-23)

    // The alarm reads count >= THRESHOLD, so a search over THRESHOLD gives the pair count
    task probe_pair_count(int bit_index, output int count);
      logic [31:0] alarms;
      int low;
      int high;
      int middle;
      low = 0;
      high = 15;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        reg_write(ADDR_THRESHOLD, 32'(middle));
        wait_cycles(8);
        reg_read(ADDR_PAIR_ALARM, alarms);
        if (alarms[bit_index]) low = middle;
        else high = middle - 1;
      end
      reg_write(ADDR_THRESHOLD, 32'h0);
      count = low;
    endtask

    task run_mismatch();
      sample_queue_t bottom;
      sample_queue_t top;
      int first_count;
      int second_count;
      int third_count;
      int count;
      logic [31:0] status;
      int alarm_bit;
      bit released;
      tile_parts_t clean[NUM_TILES];

      alarm_bit = 3 * 2 + 1;
      bottom = random_coefs(3);
      top = random_coefs(3);
      power_on_reset();
      clear_memory();
      plan_fir(SETS_DUPLEX, bottom, top);
      write_plan(0);
      write_plan(1);

      // context 1: E2 of each bottom tile disagrees with E3
      for (int t = 0; t < NUM_TILES; t += 2) begin
        plan_odd(t, SETS_DUPLEX, bottom, 2, sample_t'(bottom[1] + 16'sd3001));
        for (int part = 0; part < 3; part++) write_part(t, 1, part, plan[t][part]);
      end
      start_array(CTRL_RUN, 4'd0);

      // the expected data is the healthy pairs', which never leave a mismatching array
      for (int t = 0; t < NUM_TILES; t += 2)
        for (int part = 0; part < 3; part++) tile_mirror[t][1][part] = tile_mirror[t][0][part];

      set_stream(0, 30);
      send_random_packets(10, 20, 50);
      wait_cycles(400);
      irq_mark();
      sb.open_window();
      switch_context(1, "switch to the mismatching context");
      expect_irq(IRQ_MISMATCH, 3000, "duplex mismatch stalls the stream");
      wait_status(32'h1 << STATUS_STOPPED, 32'h1 << STATUS_STOPPED, 200, "STOPPED after mismatch");

      // DR-04: a held mismatch counts once
      probe_pair_count(alarm_bit, first_count);
      stream.held_low = 1;
      wait_cycles(400);
      probe_pair_count(alarm_bit, second_count);
      note($sformatf("pair count %0d, and %0d after 400 frozen cycles", first_count,
                     second_count));
      if (first_count == 0) fail("DR-04: mismatch raised but the pair count is zero");
      if (first_count >= 15) fail("DR-04: pair count saturated by a single stall");
      if (second_count != first_count)
        fail($sformatf("DR-04: pair count moved from %0d to %0d while stopped", first_count,
                       second_count));

      // the bottom tiles see the same beats, so their pairs count alike
      for (int t = 0; t < NUM_TILES; t += 4) begin
        probe_pair_count(3 * t + 1, count);
        if (count != first_count)
          fail($sformatf("pair count %0d in tile %0d, %0d in tile 2", count, t, first_count));
      end
      probe_pair_count(3 * 6 + 1, count);
      if (count != first_count)
        fail($sformatf("pair count %0d in tile 6, %0d in tile 2", count, first_count));

      // DR-11: abort with the output held
      for (int t = 0; t < NUM_TILES; t += 2)
        for (int part = 0; part < 3; part++) write_part(t, 1, part, tile_mirror[t][0][part]);
      command(CMD_ABORT);
      wait_cycles(100);
      stream.held_low = 0;
      wait_status((32'h1 << STATUS_STOPPED) | (32'h1 << STATUS_DISCARDING), 32'h0, 4000,
                  "stream resumes after ABORT");
      read_status(status);
      if (status[2:0] != 3'(STATE_RUN))
        fail($sformatf("sequencer in state %0d after ABORT", status[2:0]));
      load_mirror(1, 8'hFF);

      // DR-23: the broken packet closes, and its rest is discarded through tlast
      wait_quiet(20000, 300, "discard of the broken packets");
      sb.close_window();

      // clean stream after the abort
      retarget();
      send_random_packets(8, 10, 40);
      wait_quiet(20000, 200, "after abort");
      probe_pair_count(alarm_bit, third_count);
      if (third_count != first_count)
        fail($sformatf("pair count %0d after the abort, %0d before: ABORT must not clear it",
                       third_count, first_count));

      // pair alarm is a level
      irq_mark();
      reg_write(ADDR_THRESHOLD, 32'(first_count));
      expect_irq(IRQ_PAIR_ALARM, 500, "pair alarm");
      expect_irq(IRQ_PAIR_ALARM, 500, "pair alarm sets again while it stays");
      reg_write(ADDR_THRESHOLD, 32'h0);

      // the same in the top tiles, loaded into the running context
      plan_fir(SETS_DUPLEX, bottom, top);
      for (int t = 1; t < NUM_TILES; t += 2) begin
        for (int part = 0; part < 3; part++) clean[t][part] = plan[t][part];
        plan_odd(t, SETS_DUPLEX, top, 2, sample_t'(top[1] + 16'sd3001));
        for (int part = 0; part < 3; part++) write_part(t, 1, part, plan[t][part]);
      end
      irq_mark();
      sb.open_window();
      send_random_packets(6, 20, 40);
      load_context(1, 8'hFF, "load of the mismatching top tiles");
      for (int t = 1; t < NUM_TILES; t += 2)
        for (int part = 0; part < 3; part++) tile_mirror[t][1][part] = clean[t][part];
      expect_irq(IRQ_MISMATCH, 3000, "duplex mismatch in the top tiles");
      wait_status(32'h1 << STATUS_STOPPED, 32'h1 << STATUS_STOPPED, 200, "STOPPED after mismatch");
      reg_write(ADDR_THRESHOLD, 32'h1);
      wait_cycles(8);
      expect_reg(ADDR_PAIR_ALARM, 32'h0041_0410, 32'h0041_0410, "pair alarms of the top tiles");
      reg_write(ADDR_THRESHOLD, 32'h0);
      for (int t = 1; t < NUM_TILES; t += 2)
        for (int part = 0; part < 3; part++) write_part(t, 1, part, clean[t][part]);
      command(CMD_ABORT);
      wait_status((32'h1 << STATUS_STOPPED) | (32'h1 << STATUS_DISCARDING), 32'h0, 4000,
                  "stream resumes after the second ABORT");
      load_mirror(1, 8'hFF);
      wait_quiet(20000, 300, "discard after the second mismatch");
      sb.close_window();
      retarget();
      send_random_packets(3, 10, 40);
      wait_quiet(20000, 200, "after the second abort");
      clear_irqs(IRQ_ALL);
      check_accounting("mismatch and abort");

      // a power cycle resets the tiles, and with them the pair counts
      power.power_down(released);
      if (!released) fail("on_ack never fell");
      power_up_array("power-up after the mismatch");
      reg_write(ADDR_THRESHOLD, 32'h1);
      wait_cycles(8);
      expect_reg(ADDR_PAIR_ALARM, 32'h0049_2492, 32'h0, "pair counts after a power cycle");
      reg_write(ADDR_THRESHOLD, 32'h0);
      irq_allowed = (32'h1 << IRQ_MISMATCH) | (32'h1 << IRQ_PAIR_ALARM) | (32'h1 << IRQ_BROKEN) |
                    (32'h1 << IRQ_DRAIN_DONE);
    endtask

    // Run: outvote to demotion and set lost (DR-04, DR-06, DR-13, DR-21)

    // Lane 0 carries LOUD_SAMPLE at the given beats and zero elsewhere, so that only those
    // beats disagree at tap 0 of tile 0
    function void send_loud_packet(int length, int loud[$]);
      logic [63:0] beats[$];
      logic [63:0] beat;
      for (int i = 0; i < length; i++) begin
        beat = random_beat();
        beat[15:0] = 16'h0;
        foreach (loud[k]) if (loud[k] == i) beat[15:0] = LOUD_SAMPLE;
        beats.push_back(beat);
      end
      send_packet(beats);
    endfunction

    function int model_outvotes(int packet_index);
      wight_expectation expected;
      expected = sb.expectation(sb.packets[packet_index], sb.packets[packet_index].lowest_config);
      return int'(expected.outvotes[ODD_ELEMENT]);
    endfunction

    function void expect_outvotes(int packet_index, int count, string label);
      int seen;
      seen = model_outvotes(packet_index);
      if (seen != count)
        fail($sformatf("%0s: bench packet gives %0d outvotes in the model, meant %0d", label,
                       seen, count));
    endfunction

    task run_demotion();
      sample_queue_t bottom;
      sample_queue_t top;
      sample_queue_t simplex_bottom;
      sample_queue_t simplex_top;
      logic [31:0] status;
      logic [31:0] odd_bit;
      int packet_index;
      longint start;

      odd_bit = 32'h1 << ODD_ELEMENT;
      bottom = random_coefs(2);
      top = random_coefs(2);
      simplex_bottom = random_coefs(6);
      simplex_top = random_coefs(6);
      power_on_reset();
      clear_memory();
      plan_fir(SETS_TRIPLEX, bottom, top);
      plan_odd(0, SETS_TRIPLEX, bottom, ODD_ELEMENT, sample_t'(bottom[0] + 16'sd2000));
      write_plan(0);
      plan_fir(SETS_SIMPLEX, simplex_bottom, simplex_top);
      write_plan(1);
      start_array(CTRL_RUN, DEMOTION_THRESHOLD);

      // DR-04: two outvotes, frozen late in a packet, stay two
      set_stream(0, 8);
      packet_index = sb.packets.size();
      send_loud_packet(80, '{66, 72});
      wait_quiet(20000, 200, "two outvotes under back-pressure");
      expect_outvotes(packet_index, 2, "two outvotes");
      wait_cycles(HOLD_OFF + 200);
      expect_reg(ADDR_STRIKES0, 32'hFFFF_FFFF, 32'h0, "DR-04: no strike below the threshold");

      // DR-13: cut inside the hold-off
      set_stream(0, 100);
      irq_mark();
      packet_index = sb.packets.size();
      send_loud_packet(40, '{5});
      start = bus.cycle;
      while ((sb.packets.size() <= packet_index || sb.packets[packet_index].beats.size() < 6) &&
             bus.cycle - start < 3000)
        @(posedge bus.clk_core);

      // the request rises within about 20 cycles, so the cut comes well inside the hold-off
      wait_cycles(180);
      sb.open_window();
      power.cut();
      expect_irq(IRQ_CUT, 500, "DR-13: cut inside the hold-off");
      wait_cycles(150);
      power.restore();
      wait_state(STATE_RUN, 3000, "power returns after the cut");
      wait_status(32'h1 << STATUS_DISCARDING, 32'h0, 3000, "discard ends after the cut");
      load_all_mirror();
      wait_quiet(20000, 300, "after the cut");
      sb.close_window();
      expect_outvotes(packet_index, 1, "one outvote before the cut");
      retarget();
      wait_cycles(HOLD_OFF + 100);
      expect_reg(ADDR_STRIKES0, 32'hFFFF_FFFF, 32'h0, "DR-13: request dropped by the cut");
      expect_reg(ADDR_HEALTH0, 32'hFFFF_FFFF, 32'h0, "DR-13: no demotion across the cut");

      // DR-21: first strike reloads and clears the count
      set_stream(0, 100);
      packet_index = sb.packets.size();
      send_loud_packet(40, '{20, 26, 32});
      wait_quiet(20000, 200, "three outvotes");
      expect_outvotes(packet_index, 3, "first strike");
      wait_cycles(HOLD_OFF + 200);
      expect_reg(ADDR_STRIKES0, 32'hFFFF_FFFF, odd_bit, "first strike recorded");
      expect_reg(ADDR_HEALTH0, 32'hFFFF_FFFF, 32'h0, "first strike does not demote");

      // count restarted at zero
      packet_index = sb.packets.size();
      send_loud_packet(40, '{20, 30});
      wait_quiet(20000, 200, "two outvotes after the strike");
      expect_outvotes(packet_index, 2, "after the strike");
      wait_cycles(HOLD_OFF + 200);
      expect_reg(ADDR_HEALTH0, 32'hFFFF_FFFF, 32'h0, "count cleared by the first strike");

      // second strike demotes
      irq_mark();
      packet_index = sb.packets.size();
      send_loud_packet(40, '{10});
      wait_quiet(20000, 200, "third outvote after the strike");
      expect_outvotes(packet_index, 1, "second strike");
      expect_irq(IRQ_DEMOTED, HOLD_OFF + 1000, "second strike demotes");
      expect_reg(ADDR_HEALTH0, 32'hFFFF_FFFF, odd_bit, "element demoted");
      expect_reg(ADDR_STRIKES0, 32'hFFFF_FFFF, odd_bit, "strike kept");
      expect_reg(ADDR_UNCHECKED, 32'h0000_FFFF, 32'h0, "two healthy members still checked");
      demotion = 48'(odd_bit);
      retarget();

      // demoted element out of the vote
      set_stream(10, 60);
      packet_index = sb.packets.size();
      send_loud_packet(40, '{5, 15, 25});
      send_random_packets(3, 10, 40);
      wait_quiet(20000, 200, "after demotion");
      if (model_outvotes(packet_index) != 0) fail("model still outvotes the demoted element");

      // DR-06: demoted element in a simplex set stalls with irq
      irq_mark();
      sb.open_window();
      send_random_packets(6, 20, 40);
      switch_context(1, "switch to simplex with a demoted element");
      expect_irq(IRQ_SET_LOST, 3000, "DR-06: set lost");
      expect_reg(ADDR_UNCHECKED, 32'h0000_FF00, 32'h0000_0100, "DR-06: set lost in tile 0");
      wait_status(32'h1 << STATUS_STOPPED, 32'h1 << STATUS_STOPPED, 500, "DR-06: stopped");
      command(CMD_HEALTH_CLEAR);
      demotion = '0;
      expect_reg(ADDR_HEALTH0, 32'hFFFF_FFFF, 32'h0, "HEALTH_CLEAR");
      expect_reg(ADDR_STRIKES0, 32'hFFFF_FFFF, 32'h0, "HEALTH_CLEAR clears strikes");
      command(CMD_ABORT);
      wait_status((32'h1 << STATUS_STOPPED) | (32'h1 << STATUS_DISCARDING), 32'h0, 4000,
                  "stream resumes after set lost");
      load_mirror(1, 8'hFF);
      wait_quiet(20000, 300, "discard after set lost");
      sb.close_window();
      retarget();
      set_stream(0, 80);
      send_random_packets(6, 10, 40);
      wait_quiet(20000, 200, "simplex after recovery");
      expect_reg(ADDR_UNCHECKED, 32'h0000_FFFF, 32'h0, "set lost cleared");
      read_status(status);
      if (status[STATUS_STOPPED]) fail("still stopped after recovery");
      clear_irqs(IRQ_ALL);
      check_accounting("demotion");
      irq_allowed = (32'h1 << IRQ_CUT) | (32'h1 << IRQ_DEMOTED) | (32'h1 << IRQ_SET_LOST) |
                    (32'h1 << IRQ_BROKEN);
    endtask

    // Run: ECC, scrubbing and the AHB write race (DR-05, DR-22)

    task wait_ecc_counts(int corrected, int uncorrectable, int limit_cycles, string label);
      logic [31:0] corr;
      logic [31:0] uncorr;
      longint start;
      start = bus.cycle;
      forever begin
        reg_read(ADDR_ECC_CORR, corr);
        reg_read(ADDR_ECC_UNCORR, uncorr);
        if (corr > 32'(corrected) || uncorr > 32'(uncorrectable)) begin
          fail($sformatf("%0s: ECC_CORR %0d, ECC_UNCORR %0d passed %0d and %0d", label, corr,
                         uncorr, corrected, uncorrectable));
          return;
        end
        if (corr == 32'(corrected) && uncorr == 32'(uncorrectable)) return;
        if (bus.cycle - start > limit_cycles) begin
          fail($sformatf("%0s: ECC_CORR %0d, ECC_UNCORR %0d, expected %0d and %0d", label, corr,
                         uncorr, corrected, uncorrectable));
          return;
        end
        wait_cycles(100);
      end
    endtask

    task run_ecc();
      sample_queue_t coefs[6];
      logic [127:0] word;
      logic [127:0] data;
      logic [31:0] status;
      context_part_t part;
      context_part_t old_part;
      int address;
      logic [127:0] race_data;
      logic [31:0] base;
      logic [31:0] count;
      longint start;
      int target;
      int targets[$];
      longint first_read;
      longint second_read;
      real period;
      real landing;
      logic [31:0] previous;
      int written_first;
      int read_first;
      int planted[$];
      int offset;
      int step;

      for (int i = 0; i < 6; i++) coefs[i] = random_coefs(6);
      power_on_reset();
      clear_memory();
      plan_fir(SETS_SIMPLEX, coefs[0], coefs[1]);
      write_plan(0);
      plan_fir(SETS_SIMPLEX, coefs[2], coefs[3]);
      write_plan(1);

      // ECC writes store the model's codeword
      expect_raw_word(3, 33, secded_encode(sram_mirror[7][0][1]), "ECC write");

      // single errors in data, check and parity bits
      mem_write(0, 0, secded_encode(sram_mirror[0][0][0]) ^ (128'h1 << 17), 1'b1);
      mem_write(1, 33, secded_encode(sram_mirror[3][0][1]) ^ (128'h1 << 122), 1'b1);
      mem_write(2, 34, secded_encode(sram_mirror[5][0][2]) ^ (128'h1 << 127), 1'b1);
      start_array(CTRL_RUN, 4'd0);
      wait_ecc_counts(3, 0, 500, "loader corrects three words");
      set_stream(5, 80);
      send_random_packets(5, 10, 40);
      wait_quiet(20000, 200, "stream after corrected loads");

      // uncorrectable word in a load
      irq_mark();
      mem_write(3, 4, secded_encode(sram_mirror[6][1][0]) ^ (128'h1 << 5) ^ (128'h1 << 77), 1'b1);
      command(CMD_LOAD | (32'h1 << 16) | (32'h40 << 24));
      expect_irq(IRQ_ECC_UNCORR, 2000, "uncorrectable word in a load");
      wait_status(32'h1 << STATUS_LOAD_BUSY, 32'h0, 2000, "aborted load ends");
      wait_ecc_counts(3, 1, 100, "load abort counted");
      write_part(6, 1, 0, sram_mirror[6][1][0]);
      load_context(1, 8'hFF, "load context 1 after the repair");
      wait_ecc_counts(3, 1, 100, "clean load counts nothing");
      send_random_packets(3, 10, 40);
      wait_quiet(20000, 200, "stream after the failed load");

      // scrubber sweep
      counters_clear();
      mem_write(0, 5, secded_encode(sram_mirror[0][1][1]) ^ (128'h1 << 100), 1'b1);
      mem_write(1, 38, secded_encode(sram_mirror[3][1][2]) ^ (128'h1 << 3), 1'b1);
      mem_write(2, 7, 128'h3, 1'b1);
      irq_mark();
      reg_write(ADDR_CTRL, CTRL_RUN | CTRL_SCRUB);
      send_random_packets(4, 20, 60);
      wait_ecc_counts(5, 1, 24000, "scrubber sweep");

      // DR-05: AHB writes timed against the scrubber of SRAM 1, which has just passed word 38
      // and reads the next word about every 64 cycles. A planted word holds the data of N with
      // the check bits of an older value O, a single error that the scrubber corrects to O.
      // ECC_CORR shows when the scrubber reads planted words 50 and 62, which gives its phase
      // and period. Every other word after 62 then gets an ECC write of N timed against the
      // scrubber's read of it, and ECC_CORR tells whether the write came first. The timing is
      // bisected, so the later writes land within a cycle or two of the read, inside the
      // scrubber's hold. A scrubber that wrote O back over the AHB write leaves O in the word.
      race_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      word = secded_encode(race_data[119:0] ^ 120'h100);
      word[119:0] = race_data[119:0];
      mem_stage(word);
      planted = '{50, 62, 64, 66, 68, 70, 72, 74, 76, 78};
      foreach (planted[i]) begin
        mem_address(1, planted[i]);
        reg_write(ADDR_MEM_CMD, MEM_WRITE | MEM_RAW);
      end
      reg_read(ADDR_ECC_CORR, base);
      count = base;
      start = bus.cycle;
      first_read = 0;
      written_first = 0;
      read_first = 0;
      while (count < base + 2 && bus.cycle - start < 3000) begin
        reg_read(ADDR_ECC_CORR, count);
        if (count == base + 1 && first_read == 0) first_read = bus.cycle;
      end
      if (count != base + 2) begin
        fail("DR-05: SRAM 1's scrubber did not read words 50 and 62 as expected");
      end else begin
        second_read = bus.cycle;
        period = real'(second_read - first_read) / 12.0;
        offset = 0;
        step = 16;
        for (int trial = 0; trial < 8; trial++) begin
          target = 64 + 2 * trial;
          landing = real'(second_read - 24) + period * real'(target - 62) + real'(offset);
          mem_address(1, target);
          while (real'(bus.cycle) < landing - 11.0) @(posedge bus.clk_core);
          reg_write(ADDR_MEM_CMD, MEM_WRITE);
          previous = count;
          reg_read(ADDR_ECC_CORR, count);
          targets.push_back(target);
          if (count == previous) begin
            written_first++;
            offset += step;
          end else begin
            read_first++;
            offset -= step;
          end
          if (step > 1) step /= 2;
        end
        foreach (targets[i])
          expect_raw_word(1, targets[i], secded_encode(race_data[119:0]), "DR-05: AHB write kept");
        note($sformatf("DR-05: scrubber period %0.1f cycles, %0d writes landed before its read and %0d after",
                       period, written_first, read_first));
        if (written_first == 0 || read_first == 0)
          fail("DR-05: the timed writes never crossed the scrubber's read, so the race went untested");
      end

      // DR-05: context words rewritten while the scrubber runs, then loaded
      coefs[5] = random_coefs(6);
      plan_fir(SETS_SIMPLEX, coefs[2], coefs[5]);
      for (int p = 0; p < 3; p++) begin
        part = plan[1][p];
        old_part = part ^ (120'h1 << (7 + p));
        word = secded_encode(old_part);
        word[119:0] = part;
        address = int'(sram_context_address(1, 1, p));
        mem_write(0, address, word, 1'b1);
        mem_write(0, address, word, 1'b0);
        sram_mirror[1][1][p] = part;
      end

      // scrubber write-backs
      expect_raw_word(0, 0, secded_encode(sram_mirror[0][0][0]), "scrubber wrote back word 0");
      expect_raw_word(1, 33, secded_encode(sram_mirror[3][0][1]), "scrubber wrote back word 33");
      expect_raw_word(2, 34, secded_encode(sram_mirror[5][0][2]), "scrubber wrote back word 34");
      expect_raw_word(2, 7, 128'h3, "uncorrectable word not written");
      mem_read(2, 7, 1'b0, data, status);
      if (status[1:0] != 2'b10)
        fail($sformatf("MEM_STATUS %b after reading a double error", status[1:0]));
      mem_write(2, 5, secded_encode(sram_mirror[4][1][1]) ^ (128'h1 << 60), 1'b1);
      mem_read(2, 5, 1'b0, data, status);
      if (status[1:0] != 2'b01 || data[119:0] != sram_mirror[4][1][1])
        fail($sformatf("ECC read of a single error: MEM_STATUS %b, data %h", status[1:0],
                       data[119:0]));
      mem_write(2, 5, {8'h00, sram_mirror[4][1][1]}, 1'b0);
      check_full_reads();

      // DR-05: AHB writes kept, and loaded
      for (int p = 0; p < 3; p++)
        expect_raw_word(0, int'(sram_context_address(1, 1, p)), secded_encode(sram_mirror[1][1][p]),
                        "DR-05: AHB write kept");
      load_context(1, 8'hFF, "load the rewritten context");
      switch_context(1, "switch to the rewritten context");

      // DR-22: a load of all tiles clears the context's dirty flag
      expect_reg(ADDR_STATUS, 32'h1 << STATUS_ACTIVE_DIRTY, 32'h0, "DR-22: ACTIVE_DIRTY after the load");
      send_random_packets(6, 10, 40);
      wait_quiet(30000, 200, "stream on the rewritten context");
      irq_allowed = 32'h1 << IRQ_ECC_UNCORR;
    endtask

    // ECC reads return all 128 bits: an uncorrectable word as it is stored, and a clean one
    // with the check bits computed from its data. Word 7 of SRAM 2 already holds an
    // uncorrectable word, which the scrubber has counted, and gets it back.
    task check_full_reads();
      context_part_t stored;
      logic [127:0] word;
      logic [127:0] data;
      logic [31:0] status;
      int first;
      int second;

      stored = {$urandom(), $urandom(), $urandom(), $urandom()};
      first = $urandom_range(127);
      second = (first + 1 + $urandom_range(126)) % 128;
      word = secded_encode(stored) ^ (128'h1 << first) ^ (128'h1 << second);
      mem_write(2, 7, word, 1'b1);
      mem_read(2, 7, 1'b0, data, status);
      if (status[1:0] != 2'b10 || data !== word)
        fail($sformatf("ECC read of a word with bits %0d and %0d flipped: MEM_STATUS %b, MEM_DATA %h, expected 10 and the stored %h",
                       first, second, status[1:0], data, word));
      mem_write(2, 7, 128'h3, 1'b1);

      mem_read(2, 5, 1'b0, data, status);
      if (status[1:0] != 2'b00 || data !== secded_encode(sram_mirror[4][1][1]))
        fail($sformatf("ECC read of a clean word: MEM_STATUS %b, MEM_DATA %h, expected 00 and %h",
                       status[1:0], data, secded_encode(sram_mirror[4][1][1])));
    endtask

    // Run: power (DR-07, DR-08, DR-11, DR-20, DR-24)

    function int beats_out_between(longint first, longint last);
      int count;
      count = 0;
      foreach (output_cycles[i])
        if (output_cycles[i] > first && output_cycles[i] <= last) count++;
      return count;
    endfunction

    task check_suspect(longint cut_cycle, logic [31:0] earlier, string label);
      logic [31:0] later;
      int low;
      int high;
      reg_read(ADDR_SUSPECT, later);
      low = beats_out_between(cut_cycle + CUT_SEEN_MARGIN - HOLD_OFF, cut_cycle);
      high = beats_out_between(cut_cycle - HOLD_OFF, cut_cycle + CUT_SEEN_MARGIN) + 1;
      if (int'(later - earlier) < low || int'(later - earlier) > high)
        fail($sformatf("%0s: SUSPECT rose by %0d, expected %0d to %0d", label, later - earlier,
                       low, high));
    endtask

    task cut_and_recover(bit glitch, int ready_percent, string label);
      logic [31:0] suspect;
      longint cut_cycle;
      int late;
      reg_read(ADDR_SUSPECT, suspect);
      irq_mark();
      sb.open_window();
      stream.ready_percent = ready_percent;
      @(negedge bus.clk_core);
      #(($urandom_range(800) + 50) * 1ps);
      cut_cycle = bus.cycle;
      if (glitch) begin
        power.glitch(300);
      end else begin
        power.cut();
        off_guard_packet = sb.packets.size() - 1;
        off_guard = 1;
      end
      note($sformatf("%0s at cycle %0d, %0d packets taken, the last %0s", label, cut_cycle,
                     sb.packets.size(), sb.open_packet ? "open" : "complete"));
      expect_irq(IRQ_CUT, 500, label);
      if (!glitch) begin
        wait_cycles(200);
        expect_reg(ADDR_STATUS, 32'h7, 32'(STATE_OFF), {label, ": array off"});
        if (bus.pm_arr_on_ack) fail($sformatf("%0s: on_ack high with the rail down", label));
        off_guard = 0;
        power.restore();
      end
      wait_state(STATE_RUN, 4000, {label, ": power returns"});
      load_all_mirror();
      wait_status(32'h1 << STATUS_DISCARDING, 32'h0, 4000, {label, ": discard ends"});
      wait_quiet(30000, 300, {label, ": broken packets settle"});
      sb.close_window();
      check_suspect(cut_cycle, suspect, label);

      // DR-24: of the packets already leaving, only the offered beat leaves once the cut is seen
      sb.process(0);
      late = sb.delivered_after(cut_cycle, cut_cycle + CUT_SEEN_MARGIN);
      if (late > 1)
        fail($sformatf("%0s: %0d beats of packets already leaving came out after the cut was seen",
                       label, late));
    endtask

    task run_power();
      sample_queue_t bottom;
      sample_queue_t top;
      bit released;
      bit acknowledged;
      longint accepted_before;
      longint out_before;
      longint in_array;
      int rises;

      bottom = random_coefs(6);
      top = random_coefs(6);
      power_on_reset();
      clear_memory();
      plan_fir(SETS_SIMPLEX, bottom, top);
      write_plan(0);
      start_array(CTRL_RUN | CTRL_SCRUB | CTRL_REWRITE, 4'd0);
      counters_clear();

      // DR-07: pgood glitch
      set_stream(0, 100);
      send_random_packets(8, 20, 50);
      wait_cycles(400);
      cut_and_recover(1, 100, "DR-07: pgood glitch");
      send_random_packets(3, 20, 50);
      wait_quiet(20000, 200, "DR-07: aligned lanes after power-up");

      // DR-11, DR-24: cut under back-pressure
      send_random_packets(12, 20, 50);
      wait_cycles(400);
      cut_and_recover(0, 20, "cut under back-pressure");
      stream.ready_percent = 100;
      send_random_packets(3, 20, 50);
      wait_quiet(20000, 200, "stream after the cut");
      check_accounting("cuts");

      // DR-08: orderly power-down under back-pressure
      counters_clear();
      irq_mark();
      accepted_before = sb.accepted_beats;
      out_before = output_count;
      send_random_packets(4, 30, 50);
      wait_source_empty(20000, "last packets in");
      wait_cycles(12);
      stream.ready_percent = 5;
      power.power_down(released);
      if (!released) fail("DR-08: on_ack never fell");
      in_array = (sb.accepted_beats - accepted_before) - (output_count - out_before);
      note($sformatf("DR-08: on_ack fell with %0d beats not yet delivered", in_array));
      // the lane FIFOs and the output register hold what is left
      if (in_array > OUTPUT_FIFO_DEPTH + 1)
        fail($sformatf("DR-08: on_ack fell with %0d beats undelivered, more than the output buffers hold",
                       in_array));
      expect_irq(IRQ_DRAIN_DONE, 500, "DR-08: drain done");
      wait_cycles(100);
      stream.ready_percent = 100;
      wait_quiet(20000, 200, "DR-08: rail cut after on_ack fell");
      check_accounting("DR-08: orderly power-down");
      expect_reg(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "DR-08: no beat dropped");

      // no input while off
      accepted_before = sb.accepted_beats;
      off_guard_packet = sb.packets.size() - 1;
      off_guard = 1;
      send_random_packets(3, 20, 40);
      wait_cycles(300);
      if (sb.accepted_beats != accepted_before) fail("input taken while the array is off");
      expect_reg(ADDR_STATUS, 32'h7, 32'(STATE_OFF), "off after the orderly power-down");

      // DR-20: cut during LOAD, before on_ack ever rises
      irq_mark();
      rises = ack_rises;
      power.supply_on();
      power.set_request(1'b1);
      wait_state(STATE_LOAD, 2000, "DR-20: LOAD after the request");
      power.cut();
      expect_irq(IRQ_CUT, 500, "DR-20: cut during LOAD");
      wait_state(STATE_OFF, 500, "DR-20: OFF after a cut during LOAD");
      if (ack_rises != rises) fail("DR-20: the cut was meant to come in LOAD, but on_ack rose");

      // power-up under back-pressure, where input may come in as soon as RUN is entered
      off_guard = 0;
      set_stream(10, 40);
      power.restore();
      power.request_on(acknowledged);
      if (!acknowledged) give_up("on_ack never rose after the orderly power-down");
      load_all_mirror();
      send_random_packets(4, 20, 50);
      wait_quiet(30000, 200, "power-up under back-pressure");
      check_accounting("power-up");
      irq_allowed = (32'h1 << IRQ_CUT) | (32'h1 << IRQ_DRAIN_DONE) | (32'h1 << IRQ_BROKEN);
    endtask

    // Run: resets (DR-12)

    // AHB resets alone cut register writes while the stream runs. The slave raises its request
    // on the third rising edge of hclk in a write, and two trials in three put the reset into
    // the period after it, where the core takes the write before or after the reset acts. The
    // rest fall anywhere in the write. The register then holds its old value or the new one,
    // and the write reaches no other register: CMD is checked through CTRL, and MEM_DATA1
    // through the SRAM word that MEM_ADDR names, which only a MEM_CMD write could change.
    localparam int REQUEST_EDGE_PS = 6250;
    localparam int RESET_TRIALS = 24;

    task resets_in_writes();
      logic [15:0] targets[6];
      logic [15:0] address;
      logic [15:0] shown;
      logic [31:0] mask;
      logic [31:0] previous;
      logic [31:0] data;
      logic [31:0] kept;
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] unused;
      logic [31:0] location;
      bit error;
      bit aborted;
      int delay_ps;
      int cut;
      int sram;
      int word;

      targets = '{ADDR_IRQ_ENABLE, ADDR_MEM_DATA0 + 16'h4, ADDR_CMD, ADDR_THRESHOLD, ADDR_CTRL,
                  ADDR_MEM_ADDR};
      cut = 0;
      start_feed(20, 50);
      for (int trial = 0; trial < RESET_TRIALS; trial++) begin
        address = targets[trial % 6];
        shown = (address == ADDR_CMD) ? ADDR_CTRL : address;
        reg_read(shown, previous);
        case (address)
          ADDR_IRQ_ENABLE: begin
            mask = IRQ_ALL;
            data = $urandom() & IRQ_ALL;
          end
          ADDR_CMD: begin
            mask = 32'h7;
            data = CMD_SET_MEM_VALID;
          end
          ADDR_THRESHOLD: begin
            mask = 32'hF;
            data = 32'($urandom_range(15, 1));
          end
          ADDR_CTRL: begin
            mask = 32'h7;
            data = (previous[1]) ? CTRL_RUN : (CTRL_RUN | CTRL_SCRUB);
          end
          ADDR_MEM_ADDR: begin
            mask = 32'h3FF;
            data = {22'h0, 2'($urandom_range(3)), 2'b00, 1'($urandom_range(1)), 3'd0,
                    2'($urandom_range(2))};
          end
          default: begin
            mask = 32'hFFFF_FFFF;
            data = $urandom();
          end
        endcase
        if (trial % 3 != 2) delay_ps = REQUEST_EDGE_PS + 1 + $urandom_range(2499);
        else delay_ps = $urandom_range(22000);

        @(negedge bus.hclk);
        // The reset is the master's too, so the master drops to IDLE with it, and it lasts
        // over at least one rising edge of hclk, as a system reset does.
        fork
          ahb.transfer(1'b1, address, data, 3'd2, 1'b1, unused, error, aborted);
          begin
            #(delay_ps * 1ps);
            bus.hresetn = 1'b0;
            ahb.park();
            @(posedge bus.hclk);
            repeat ($urandom_range(4, 1)) @(negedge bus.hclk);
            bus.hresetn = 1'b1;
          end
        join
        if (aborted) cut++;

        // read twice, so that a write carried out late shows too
        reg_read(shown, first);
        wait_cycles(20);
        reg_read(shown, second);
        kept = (address == ADDR_CMD) ? previous : data;
        if ((first & mask) != (previous & mask) && (first & mask) != (kept & mask))
          fail($sformatf("write of %h to %h cut %0d ps after it began: %h reads %h, neither %h before nor %h",
                         data, address, delay_ps, shown, first & mask, previous & mask, kept & mask));
        else if ((second & mask) != (first & mask))
          fail($sformatf("write of %h to %h cut %0d ps after it began: %h reads %h, then %h",
                         data, address, delay_ps, shown, first & mask, second & mask));
      end
      stop_feed();
      note($sformatf("%0d of %0d register writes cut by an AHB reset", cut, RESET_TRIALS));
      if (cut == 0) fail("no register write was cut by an AHB reset");
      expect_reg(ADDR_STATUS, 32'h1 << STATUS_MEM_VALID, 32'h1 << STATUS_MEM_VALID,
                 "MEM_VALID after the cut writes");

      // the word that MEM_ADDR names, a context part that the bench wrote
      reg_read(ADDR_MEM_ADDR, location);
      sram = int'(location[9:8]);
      word = int'(location[7:0]);
      staged_address = location[9:0];
      address_valid = 1;
      staged_valid = 0;
      if (word < 64 && word % 4 != 3)
        expect_raw_word(sram, word,
                        secded_encode(sram_mirror[2 * sram + word / 32][(word % 32) / 4][word % 4]),
                        "SRAM word after the cut writes");
      else
        fail($sformatf("MEM_ADDR reads %h after the cut writes, which names no context part",
                       location));
      reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
      reg_write(ADDR_CTRL, CTRL_RUN | CTRL_SCRUB);
      reg_write(ADDR_THRESHOLD, 32'h0);
      forget_staging();

      // traffic for the core reset that follows
      send_random_packets(30, 20, 50);
    endtask

    task run_resets();
      sample_queue_t bottom;
      sample_queue_t top;
      logic [31:0] value;
      bit error;
      bit aborted;
      longint outputs_before;
      longint release_cycle;

      bottom = random_coefs(6);
      top = random_coefs(6);
      power_on_reset();
      clear_memory();
      plan_fir(SETS_SIMPLEX, bottom, top);
      write_plan(0);
      start_array(CTRL_RUN | CTRL_SCRUB, 4'd0);
      set_stream(0, 90);
      send_random_packets(30, 20, 50);
      wait_cycles(400);

      // hresetn alone in mid-traffic
      reg_write(ADDR_THRESHOLD, 32'h5);
      for (int trial = 0; trial < 3; trial++) begin
        outputs_before = output_count;
        @(negedge bus.hclk);
        bus.hresetn = 1'b0;
        repeat (6) @(negedge bus.hclk);
        if (bus.irq !== 1'b0) fail("irq high during the AHB reset");
        bus.hresetn = 1'b1;
        // first access after the release
        case (trial)
          0: first_access(1'b0, ADDR_ID, 32'h0, value, error);
          1: first_access(1'b1, ADDR_THRESHOLD, 32'h9, value, error);
          default: first_access(1'b0, ADDR_THRESHOLD, 32'h0, value, error);
        endcase
        note($sformatf("first access after hresetn: address phase ended on edge %0d, %0s",
                       ahb.address_edges, error ? "ERROR" : "OKAY"));
        if (ahb.address_edges <= 2 && !error)
          fail($sformatf("access whose address phase ended on edge %0d after hresetn answered OKAY",
                         ahb.address_edges));
        if (ahb.address_edges > 2 && error)
          fail($sformatf("access whose address phase ended on edge %0d after hresetn answered ERROR",
                         ahb.address_edges));
        if (!error && trial == 0 && value != ID_VALUE)
          fail($sformatf("ID read right after hresetn gave %h", value));
        wait_core_ready(400, "after hresetn");
        expect_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after hresetn");
        if (trial == 1)
          expect_reg(ADDR_THRESHOLD, 32'hF, error ? 32'h5 : 32'h9, "THRESHOLD after a first write");
        if (trial == 2 && !error && value[3:0] != 4'h9)
          fail($sformatf("THRESHOLD read right after hresetn gave %h", value));
        reg_write(ADDR_THRESHOLD, 32'h9);
        if (output_count == outputs_before) fail("stream stopped during the AHB reset");
      end
      reg_write(ADDR_THRESHOLD, 32'h0);
      resets_in_writes();

      // refused sizes and addresses
      ahb.transfer(1'b0, ADDR_ID, 32'h0, 3'd1, 1'b0, value, error, aborted);
      if (!error) fail("halfword read answered OKAY");
      ahb.transfer(1'b0, ADDR_STATUS + 16'h2, 32'h0, 3'd2, 1'b0, value, error, aborted);
      if (!error) fail("unaligned read answered OKAY");
      ahb.transfer(1'b0, 16'h0100, 32'h0, 3'd2, 1'b0, value, error, aborted);
      if (!error) fail("read outside the register map answered OKAY");
      reg_write(ADDR_ID, 32'h0);
      expect_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "write to ID ignored");
      expect_reg(ADDR_CMD, 32'hFFFF_FFFF, 32'h0, "CMD reads 0");

      // access cut by hresetn
      fork
        begin
          logic [31:0] unused;
          ahb.transfer(1'b1, ADDR_CTRL, CTRL_RUN, 3'd2, 1'b0, unused, error, aborted);
        end
        begin
          repeat (2) @(negedge bus.hclk);
          bus.hresetn = 1'b0;
          repeat (4) @(negedge bus.hclk);
          bus.hresetn = 1'b1;
        end
      join
      wait_core_ready(400, "after an access cut by hresetn");
      reg_read(ADDR_CTRL, value);
      if (value[2:0] != 3'(CTRL_RUN | CTRL_SCRUB) && value[2:0] != 3'(CTRL_RUN))
        fail($sformatf("CTRL reads %h after a write cut by hresetn, neither old nor new", value));
      reg_write(ADDR_CTRL, CTRL_RUN | CTRL_SCRUB);
      wait_cycles(300);

      // DR-12: rst_core_n just before an edge with the input ready
      while (!(bus.s_axis_tready && bus.s_axis_tvalid)) @(negedge bus.clk_core);
      #((core_low_ps - 20) * 1ps);
      bus.rst_core_n = 1'b0;
      #(1ps);
      if (bus.s_axis_tready) fail("DR-12: s_axis_tready still high after the core reset arrived");
      repeat (2) @(posedge bus.clk_core);
      sb.reset_epoch();
      repeat (30) @(negedge bus.clk_core);
      if (bus.m_axis_tvalid) fail("m_axis_tvalid high during the core reset");
      if (bus.pm_arr_on_ack) fail("pm_arr_on_ack high during the core reset");

      // first access after the core reset
      @(negedge bus.clk_core);
      bus.rst_core_n = 1'b1;
      release_cycle = bus.cycle;
      @(negedge bus.hclk);
      first_access(1'b0, ADDR_STATUS, 32'h0, value, error);
      if (!error) fail("STATUS read on the first cycle after rst_core_n answered OKAY");
      first_access(1'b0, ADDR_ID, 32'h0, value, error);
      if (error || value != ID_VALUE) fail("ID not readable right after rst_core_n");
      wait_core_ready(400, "after rst_core_n");
      if (bus.cycle - release_cycle < CORE_READY_DELAY)
        fail($sformatf("core_ready seen %0d cycles after the core reset",
                       bus.cycle - release_cycle));
      forget_staging();

      // SRAMs kept across the core reset
      reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
      irq_mark();
      expect_irq(IRQ_LOAD_WAIT, 3000, "LOAD waits for MEM_VALID after the core reset");
      expect_reg(ADDR_STATUS, 32'h7, 32'(STATE_LOAD), "LOAD after the core reset");
      expect_reg(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "DROPPED cleared by the core reset");
      mark_counters();
      command(CMD_SET_MEM_VALID);
      wait_state(STATE_RUN, 3000, "RUN after the core reset");
      active_ctx = 0;
      demotion = '0;
      load_all_mirror();
      retarget();
      reg_write(ADDR_CTRL, CTRL_RUN | CTRL_SCRUB);
      if (!bus.pm_arr_on_ack) fail("on_ack low in RUN after the core reset");
      wait_quiet(30000, 200, "stream after the core reset");
      set_stream(0, 100);
      send_random_packets(5, 10, 40);
      wait_quiet(20000, 200, "stream after the core reset");
      expect_reg(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "nothing dropped after the core reset");
      irq_allowed = 32'h1 << IRQ_LOAD_WAIT;
    endtask

    // Run: BIST then power-up (DR-14, DR-20, DR-22)

    task run_bist_power();
      sample_queue_t bottom;
      sample_queue_t top;
      logic [31:0] status;
      longint before_out;
      longint before_in;
      bit acknowledged;
      bit released;

      bottom = random_coefs(6);
      top = random_coefs(6);
      power_on_reset();
      clear_memory();
      command(CMD_SET_MEM_VALID);
      expect_reg(ADDR_STATUS, 32'h1 << STATUS_MEM_VALID, 32'h1 << STATUS_MEM_VALID,
                 "MEM_VALID set");

      // BIST with the array off
      run_bist("BIST with the array off", 1);
      expect_raw_word(0, 0, 128'h0, "BIST leaves zero words");

      // DR-14: LOAD waits for MEM_VALID
      irq_mark();
      power.supply_on();
      power.set_request(1'b1);
      expect_irq(IRQ_LOAD_WAIT, 3000, "DR-14: LOAD waits");
      expect_reg(ADDR_STATUS, 32'h7, 32'(STATE_LOAD), "DR-14: held in LOAD");
      wait_cycles(150);
      expect_reg(ADDR_STATUS, 32'h7, 32'(STATE_LOAD), "DR-14: still in LOAD");
      if (bus.pm_arr_on_ack) fail("DR-14: on_ack high while LOAD waits");
      if (bus.s_axis_tready) fail("DR-14: s_axis_tready high while LOAD waits");

      // DR-20: cut during LOAD
      power.cut();
      expect_irq(IRQ_CUT, 500, "cut during LOAD");
      wait_state(STATE_OFF, 500, "OFF after a cut during LOAD");
      power.restore();
      wait_state(STATE_LOAD, 2000, "back in LOAD after the cut");

      // contexts written, LOAD goes on
      plan_fir(SETS_SIMPLEX, bottom, top);
      write_plan(0);
      command(CMD_SET_MEM_VALID);
      power.request_on(acknowledged);
      if (!acknowledged) give_up("DR-14: on_ack never rose after MEM_VALID");
      load_all_mirror();
      active_ctx = 0;
      demotion = '0;
      retarget();
      wait_state(STATE_RUN, 500, "RUN after MEM_VALID");
      reg_write(ADDR_CTRL, CTRL_RUN | CTRL_REWRITE);
      set_stream(5, 80);
      send_random_packets(5, 20, 50);
      wait_quiet(20000, 200, "DR-14: stream on the rewritten contexts");

      // BIST refused while streaming
      send_random_packets(6, 20, 50);
      wait_cycles(100);
      command(CMD_BIST_START);
      expect_reg(ADDR_STATUS, (32'h1 << STATUS_BIST_REFUSED) | (32'h1 << STATUS_MEM_VALID),
                 (32'h1 << STATUS_BIST_REFUSED) | (32'h1 << STATUS_MEM_VALID),
                 "BIST refused in RUN");
      wait_quiet(20000, 200, "stream after a refused BIST");

      // DR-22: BIST in RUN blocks rewrites and commits
      reg_write(ADDR_CTRL, CTRL_REWRITE);
      wait_cycles(50);
      run_bist("BIST in RUN");
      wait_cycles(500);
      reg_write(ADDR_CTRL, CTRL_RUN | CTRL_REWRITE);
      before_out = output_count;
      before_in = sb.accepted_beats;
      send_random_packets(2, 20, 30);
      wait_cycles(500);
      if (output_count != before_out)
        fail("DR-22: beats left the array while MEM_VALID was clear");
      if (sb.accepted_beats - before_in > INPUT_BUFFER_DEPTH)
        fail($sformatf("DR-22: %0d beats taken while commits are blocked",
                       sb.accepted_beats - before_in));

      // tiles kept their contexts
      write_plan(0);
      expect_reg(ADDR_STATUS, 32'h1 << STATUS_ACTIVE_DIRTY, 32'h1 << STATUS_ACTIVE_DIRTY,
                 "DR-22: ACTIVE_DIRTY after writing the active context");
      command(CMD_SET_MEM_VALID);
      wait_quiet(20000, 200, "DR-22: stream after MEM_VALID");
      load_context(0, 8'h01, "reload of the active context in one tile");
      expect_reg(ADDR_STATUS, 32'h1 << STATUS_ACTIVE_DIRTY, 32'h1 << STATUS_ACTIVE_DIRTY,
                 "DR-22: ACTIVE_DIRTY kept by a load of one tile");
      load_context(0, 8'hFF, "reload of the active context");
      wait_status(32'h1 << STATUS_ACTIVE_DIRTY, 32'h0, 2000,
                  "DR-22: ACTIVE_DIRTY cleared by LOAD");
      send_random_packets(4, 20, 50);
      wait_quiet(20000, 200, "stream after the reload");
      read_status(status);
      if (status[STATUS_STOPPED]) fail("stopped at the end of the BIST run");

      // uncorrectable word in the LOAD state, then LOAD_RETRY
      power.power_down(released);
      if (!released) fail("on_ack never fell");
      mem_write(1, 34, secded_encode(sram_mirror[3][0][2]) ^ (128'h1 << 9) ^ (128'h1 << 90), 1'b1);
      irq_mark();
      power.supply_on();
      power.set_request(1'b1);
      expect_irq(IRQ_ECC_UNCORR, 2000, "uncorrectable word in LOAD");
      wait_cycles(100);
      expect_reg(ADDR_STATUS, 32'h7, 32'(STATE_LOAD), "LOAD stopped on an uncorrectable word");
      if (bus.pm_arr_on_ack) fail("on_ack high after a failed LOAD");
      write_part(3, 0, 2, sram_mirror[3][0][2]);
      command(CMD_LOAD_RETRY);
      power.request_on(acknowledged);
      if (!acknowledged) give_up("LOAD_RETRY did not bring the array to RUN");
      load_all_mirror();
      send_random_packets(2, 20, 40);
      wait_quiet(20000, 200, "stream after LOAD_RETRY");
      irq_allowed = (32'h1 << IRQ_BIST_DONE) | (32'h1 << IRQ_LOAD_WAIT) | (32'h1 << IRQ_CUT) |
                    (32'h1 << IRQ_ECC_UNCORR) | (32'h1 << IRQ_DRAIN_DONE);
    endtask

    // Run: every context slot in use, then the dirty flag and background rewrites

    function void set_element(int tile, int element, element_record_t record);
      plan[tile][element / 3][36 * (element % 3) +: 36] = record;
    endfunction

    // Beat 3 of an element part holds only the upper fields of E2 or E5, which several
    // mappings share. Each context gets fields there that differ from those of the context
    // loaded before it (7 before 0), in a way that its own operations use, and a set's members
    // all take them.
    function void sign_slot(int ctx);
      element_record_t record;
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int e = 0; e < NUM_ELEMENTS; e++) begin
          record = plan[t][e / 3][36 * (e % 3) +: 36];
          case (ctx)
            1: if (e >= 2) record[24:20] = 5'd18;
            3: if (e == 2 || e == 5) record[24:20] = 5'd18;
            4: begin
              if (e == 2) record[29:26] = forward_source(0);
              if (e == 5) record[25] = 1'b0;
            end
            5: if (e < 3 && record[3:0] != OPCODE_NOP) record[34] = 1'b0;
            6: if (e >= 2) record[25] = 1'b0;
            7: if (e == 5) record[25] = 1'b0;
            default: ;
          endcase
          set_element(t, e, record);
        end
      end
    endfunction

    // Each slot gets its own mapping, so a cfg write that lands in the wrong slot, part or beat
    // changes some lane's results
    function void plan_slot(int ctx);
      sample_queue_t coefs;
      case (ctx)
        0: plan_fir(SETS_SIMPLEX, random_coefs(6), random_coefs(6));
        1: begin
          // operand B of the first tap is the previous sample, taken through the pair's voter
          plan_fir(SETS_DUPLEX, random_coefs(3), random_coefs(3));
          for (int t = 0; t < NUM_TILES; t++) begin
            coefs = random_coefs(1);
            for (int e = 0; e < 2; e++)
              set_element(t, e, elem_record(OPCODE_MULADD, coefs[0], FIR_SHIFT, FIR_ROUND,
                                            SOURCE_SOUTH, forward_source(0), 1'b0, 1'b1));
          end
        end
        2: begin
          // E1 and E5 idle in their triplex sets, so each vote has one invalid member. The
          // second tap takes operand A from the first tap's results, where E1 is the odd one.
          plan_fir(SETS_TRIPLEX, random_coefs(2), random_coefs(2));
          for (int t = 0; t < NUM_TILES; t++) begin
            coefs = random_coefs(1);
            set_element(t, 1, elem_record(OPCODE_NOP, 0, 0, 0, SOURCE_SOUTH, SOURCE_SOUTH, 1'b1,
                                          1'b1));
            for (int e = 3; e < 5; e++)
              set_element(t, e, elem_record(OPCODE_MULADD, coefs[0], FIR_SHIFT, FIR_ROUND,
                                            result_source(0), forward_source(0), 1'b0, 1'b1));
            set_element(t, 5, elem_record(OPCODE_NOP, 0, 0, 0, SOURCE_SOUTH, SOURCE_SOUTH, 1'b1,
                                          1'b1));
          end
        end
        3: begin
          // Full-scale bottom lanes and a MULACC at shift 22 in the top E1, whose sum passes
          // bit 37 after about 128 steps. E2 to E5 pass it on unchanged.
          for (int i = 0; i < 6; i++) coefs.push_back(16'sd16383);
          plan_fir(SETS_SIMPLEX, coefs, random_coefs(6));
          for (int t = 1; t < NUM_TILES; t += 2) begin
            set_element(t, 1, elem_record(OPCODE_MULACC, 16'sd32767, 5'd22, 1'b1,
                                          forward_source(0), result_source(0), 1'b0, 1'b1));
            for (int e = 2; e < NUM_ELEMENTS; e++)
              set_element(t, e, elem_record(OPCODE_MULADD, 16'sd0, FIR_SHIFT, FIR_ROUND,
                                            forward_source(e - 1), result_source(e - 1), 1'b0,
                                            1'b1));
          end
        end
        4: plan_ops(sample_t'($urandom_range(32767) - 16384),
                    sample_t'($urandom_range(8191) - 4096),
                    ($urandom_range(1) == 0) ? -16'sd1 : 16'sd1);
        5: begin
          // E1 of tile 5 idles, so that only it is outvoted once a threshold is set. Its B
          // select still votes on the first tap's results, E1's own among them.
          plan_fir(SETS_TRIPLEX, random_coefs(2), random_coefs(2));
          set_element(5, 1, elem_record(OPCODE_NOP, 0, 0, 0, SOURCE_SOUTH, result_source(0), 1'b0,
                                        1'b1));
        end
        6: plan_fir(SETS_DUPLEX, random_coefs(3), random_coefs(3));
        default: begin
          // the mixed operations again, each element given another one
          plan_ops(sample_t'($urandom_range(32767) - 16384),
                   sample_t'($urandom_range(8191) - 4096),
                   ($urandom_range(1) == 0) ? -16'sd1 : 16'sd1);
          for (int t = 0; t < NUM_TILES; t++) begin
            plan[t][0][36 + 3 : 36] = OPCODE_ADD;
            plan[t][0][72 + 3 : 72] = OPCODE_MAX;
            plan[t][1][3:0] = OPCODE_ADD;
            plan[t][1][36 + 3 : 36] = OPCODE_XOR;
          end
        end
      endcase
      sign_slot(ctx);
    endfunction

    task expect_dirty(bit dirty, string label);
      expect_reg(ADDR_STATUS, 32'h1 << STATUS_ACTIVE_DIRTY, 32'(dirty) << STATUS_ACTIVE_DIRTY,
                 label);
    endtask

    task run_contexts();
      logic [63:0] beats[$];
      logic [31:0] base;
      logic [31:0] count;
      longint start;
      int address;

      power_on_reset();
      clear_memory();
      for (int ctx = 0; ctx < MAX_CONTEXTS; ctx++) begin
        plan_slot(ctx);
        write_plan(ctx);
      end
      start_array(CTRL_RUN, 4'd0);
      set_stream(0, 100);

      // Each slot in turn, without background rewrites, which would repair a slot that a
      // stray write had changed before its data reached the lanes
      for (int ctx = 0; ctx < MAX_CONTEXTS; ctx++) begin
        if (ctx != 0) switch_context(ctx, $sformatf("switch to context %0d", ctx));
        if (ctx == 3) begin
          for (int sign = 0; sign < 2; sign++) begin
            beats.delete();
            for (int i = 0; i < 240; i++) beats.push_back({4{sign ? 16'h8000 : 16'h7FFF}});
            send_packet(beats);
          end
        end
        send_random_packets(2, 10, 40);
        wait_quiet(8000, 100, $sformatf("stream on context %0d", ctx));

        // a load that leaves out a tile keeps the dirty flag
        write_part(2 * (ctx % 4), ctx, 0, sram_mirror[2 * (ctx % 4)][ctx][0]);
        expect_dirty(1, $sformatf("ACTIVE_DIRTY after a write to context %0d", ctx));
        load_context(ctx, ~(8'h1 << ctx), $sformatf("load of context %0d without tile %0d", ctx,
                                                    ctx));
        expect_dirty(1, $sformatf("ACTIVE_DIRTY after a load of context %0d without tile %0d",
                                  ctx, ctx));
        load_context(ctx, 8'hFF, $sformatf("load of context %0d into every tile", ctx));
        expect_dirty(0, $sformatf("ACTIVE_DIRTY after a load of context %0d into every tile",
                                  ctx));
      end

      reg_write(ADDR_CTRL, CTRL_RUN | CTRL_REWRITE);

      // A single error planted in a word of the active context makes every read of it count
      // in ECC_CORR, which shows the loads and rewrites that reach it
      counters_clear();
      address = int'(sram_context_address(0, active_ctx, 0));
      mem_write(0, address, secded_encode(sram_mirror[0][active_ctx][0]) ^ (128'h1 << 40), 1'b1);
      expect_dirty(1, "ACTIVE_DIRTY after a raw write");
      load_context(active_ctx, 8'hFF, "load of the word with an error");
      expect_dirty(0, "ACTIVE_DIRTY after the load of the word with an error");

      // rewrites of a clean active context follow a load of another one
      load_context(0, 8'hFF, "load of an idle context");
      reg_read(ADDR_ECC_CORR, base);
      count = base;
      start = bus.cycle;
      while (count == base && bus.cycle - start < 1500) begin
        wait_cycles(50);
        reg_read(ADDR_ECC_CORR, count);
      end
      if (count == base)
        fail($sformatf("ECC_CORR stayed at %0d for %0d cycles, so no rewrite read the word",
                       base, bus.cycle - start));
      switch_context(0, "switch after the rewrites");
      send_random_packets(3, 10, 40);
      wait_quiet(8000, 100, "stream after the rewrites");
      expect_reg(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, "DROPPED across the context slots");
      expect_reg(ADDR_ECC_UNCORR, 32'hFFFF_FFFF, 32'h0, "ECC_UNCORR across the context slots");

      // two strikes demote E1 of tile 5
      command(CMD_HEALTH_CLEAR);
      switch_context(5, "switch to the context with an idle E1 in tile 5");
      reg_write(ADDR_THRESHOLD, 32'h1);
      for (int strike = 0; strike < 2; strike++) begin
        send_random_packets(1, 10, 20);
        wait_quiet(8000, 100, $sformatf("outvotes before strike %0d", strike + 1));
        wait_cycles(HOLD_OFF + 200);
      end
      expect_reg(ADDR_STRIKES0, 32'hFFFF_FFFF, 32'h1 << 31, "strike of E1 in tile 5");
      expect_reg(ADDR_HEALTH0, 32'hFFFF_FFFF, 32'h1 << 31, "demotion of E1 in tile 5");
      expect_reg(ADDR_UNCHECKED, 32'h0000_FFFF, 32'h0, "two healthy members still checked");
      demotion = 48'h1 << 31;

      // the pair of E0 and E1 in a duplex context is left with one healthy member
      switch_context(6, "switch to duplex with a demoted element");
      expect_reg(ADDR_UNCHECKED, 32'h0000_FFFF, 32'h0000_0020, "tile 5 unchecked");
      send_random_packets(2, 10, 40);
      wait_quiet(8000, 100, "duplex with one pair unchecked");
      reg_write(ADDR_THRESHOLD, 32'h0);
      irq_allowed = 32'h1 << IRQ_DEMOTED;
    endtask

    // Run: accumulator repair at a strike (DR-21)

    // Bottom tiles run a triplex MULACC of their lane in E3 to E5 and return it on the S port.
    // E0 to E2 and the top tiles stand idle. E4 of tile 0 may take its own coefficient.
    function void plan_accumulate(sample_t coef, sample_t odd_coef);
      element_record_t records[NUM_ELEMENTS];
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int e = 0; e < NUM_ELEMENTS; e++) records[e] = '0;
        if (t % 2 == 0)
          for (int e = 3; e < NUM_ELEMENTS; e++)
            records[e] = elem_record(OPCODE_MULACC, (t == 0 && e == 4) ? odd_coef : coef, 5'd14,
                                     1'b1, SOURCE_SOUTH, SOURCE_SOUTH, 1'b1, 1'b1);
        plan[t][0] = context_part(records[0], records[1], records[2]);
        plan[t][1] = context_part(records[3], records[4], records[5]);
        plan[t][2] = '0;
        if (t % 2 == 0)
          plan[t][2] = tile_part(tile_record(SETS_TRIPLEX, SOURCE_SOUTH, 1'b0, SOURCE_SOUTH, 1'b0,
                                             result_source(3), 1'b1, SOURCE_SOUTH, 1'b0));
      end
    endfunction

    // Samples from 1000 to 4000 in every lane, so that a coefficient step of 64 changes every
    // result of E4 at shift 14 and a wrong sum only grows
    function void send_rising_packet(int length, output logic [63:0] beats[$]);
      logic [63:0] beat;
      beats.delete();
      for (int i = 0; i < length; i++) begin
        for (int lane = 0; lane < NUM_LANES; lane++)
          beat[16 * lane +: 16] = 16'($urandom_range(4000, 1000));
        beats.push_back(beat);
      end
      send_packet(beats);
    endfunction

    // Replays a packet in the model with E4's part rewritten, a HEALTH_CLEAR and the strike
    // before the given steps (-1 for none). Returns E4's count before the strike and at the
    // end. The bench knows the steps only to some tens, which does not change the outcome.
    function void replay_strike(logic [63:0] beats[$], int fix_step, int clear_step,
                                int strike_step, context_part_t reloaded,
                                output int count_before, output int count_after);
      wight_array_model model;
      logic [7:0] reload;
      logic [47:0] demoted_now;
      model = new(MAX_CONTEXTS);
      for (int t = 0; t < NUM_TILES; t++)
        for (int p = 0; p < 3; p++)
          model.load_part(t, active_ctx, p, tile_mirror[t][active_ctx][p]);
      model.set_active(active_ctx);
      model.set_demotion(demotion);
      model.set_threshold(4'd1);
      model.reset_datapath();
      model.clear_events();
      count_before = -1;
      foreach (beats[k]) begin
        if (k == fix_step) model.load_part(0, active_ctx, 1, reloaded);
        if (k == clear_step) begin
          model.health_clear();
          for (int t = 0; t < NUM_TILES; t++) model.clear_tracker(t, 6'h3F, 3'h7);
        end
        if (k == strike_step) begin
          count_before = int'(model.element_count[4]);
          model.apply_strikes(reload, demoted_now);
          model.load_part(0, active_ctx, 1, reloaded);
        end
        model.step(beats[k], 1'b1);
      end
      count_after = int'(model.element_count[4]);
    endfunction

    // Polls a register back to back and returns the cycle at which it matched, or -1
    task wait_register(logic [15:0] address, logic [31:0] mask, logic [31:0] expected,
                       int limit_cycles, string label, output longint seen);
      logic [31:0] value;
      longint start;
      start = bus.cycle;
      seen = -1;
      while (bus.cycle - start < limit_cycles) begin
        reg_read(address, value);
        if ((value & mask) == expected) begin
          seen = bus.cycle;
          return;
        end
      end
      fail($sformatf("%0s: register %h reads %h, not %h under mask %h, after %0d cycles", label,
                     address, value, expected, mask, limit_cycles));
    endtask

    task expect_repair_registers(logic [31:0] health, logic [31:0] uncorrectable, string label);
      expect_reg(ADDR_STRIKES0, 32'hFFFF_FFFF, 32'h10, {label, ": STRIKES0"});
      expect_reg(ADDR_STRIKES1, 32'h0000_FFFF, 32'h0, {label, ": STRIKES1"});
      expect_reg(ADDR_HEALTH0, 32'hFFFF_FFFF, health, {label, ": HEALTH0"});
      expect_reg(ADDR_HEALTH1, 32'h0000_FFFF, 32'h0, {label, ": HEALTH1"});
      expect_reg(ADDR_UNCHECKED, 32'h0000_FFFF, 32'h0, {label, ": UNCHECKED"});
      expect_reg(ADDR_PAIR_ALARM, 32'h00FF_FFFF, 32'h0, {label, ": PAIR_ALARM"});
      expect_reg(ADDR_ECC_CORR, 32'hFFFF_FFFF, 32'h0, {label, ": ECC_CORR"});
      expect_reg(ADDR_ECC_UNCORR, 32'hFFFF_FFFF, uncorrectable, {label, ": ECC_UNCORR"});
      expect_reg(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, {label, ": DROPPED"});
      expect_reg(ADDR_BROKEN, 32'hFFFF_FFFF, 32'h0, {label, ": BROKEN"});
      expect_reg(ADDR_STATUS, 32'h0000_17FF, 32'h0000_0114, {label, ": STATUS"});
    endtask

    // The upset is a wrong sum in E4 of tile 0 with the right records. To make it, the tile
    // holds an odd coefficient for E4 while the SRAM holds the right one and the context is
    // clean: a load of context 1 that stops at an uncorrectable first word of tile 0 clears the
    // dirty flag and leaves the tile's copy as it was. The background rewrite then cures the
    // coefficient in mid-packet, which leaves the sum wrong and sends no TRACKER_CLEAR. It skips
    // the uncorrectable word first, reaches E4's part 64 cycles later, and must be off again
    // before it comes round to the bad word, 384 cycles after the first visit.
    task run_repair();
      logic [63:0] beats[$];
      context_part_t healthy_part;
      context_part_t odd_part;
      logic [31:0] status;
      sample_t coef;
      longint first_cycle;
      longint rewrite_cycle;
      longint clear_cycle;
      longint strike_cycle;
      longint demote_cycle;
      int packet_index;
      int count_before;
      int count_after;
      int address;

      coef = sample_t'($urandom_range(128) - 64);
      plan_accumulate(coef, coef);
      healthy_part = plan[0][1];
      plan_accumulate(coef, sample_t'(coef + 16'sd64));
      odd_part = plan[0][1];
      note($sformatf("coefficient %0d, and %0d for E4 of tile 0 while it is odd", coef,
                     coef + 16'sd64));

      power_on_reset();
      clear_memory();
      write_plan(1);
      start_array(CTRL_RUN, 4'd0);

      // plant the odd coefficient
      write_part(0, 1, 1, healthy_part);
      address = int'(sram_context_address(0, 1, 0));
      mem_write(0, address, secded_encode(sram_mirror[0][1][0]) ^ (128'h1 << 9) ^ (128'h1 << 70),
                1'b1);
      irq_mark();
      command(CMD_LOAD | (32'h1 << 16) | (32'hFF << 24));
      expect_irq(IRQ_ECC_UNCORR, 2000, "load stopped by the first word");
      wait_status(32'h1 << STATUS_LOAD_BUSY, 32'h0, 2000, "stopped load ends");
      wait_ecc_counts(0, 1, 100, "stopped load counted");
      switch_context(1, "switch to the upset context");
      expect_dirty(0, "ACTIVE_DIRTY after the stopped load");

      // the rewrite turns the odd coefficient into a wrong sum
      set_stream(0, 100);
      packet_index = sb.packets.size();
      send_rising_packet(1200, beats);
      while (sb.packets.size() <= packet_index) @(posedge bus.clk_core);
      first_cycle = bus.cycle;
      wait_accepted(sb.accepted_beats + 100, 1000, "beats before the rewrite");
      reg_write(ADDR_CTRL, CTRL_RUN | CTRL_REWRITE);
      wait_register(ADDR_ECC_UNCORR, 32'hFFFF_FFFF, 32'd2, 1000,
                    "rewrite skips the uncorrectable word", rewrite_cycle);
      wait_cycles(120);
      reg_write(ADDR_CTRL, CTRL_RUN);

      // The TRACKER_CLEAR of HEALTH_CLEAR names all six elements and repairs none, so E4 is
      // still outvoted and gets a strike. The strike's own clear repairs it.
      command(CMD_HEALTH_CLEAR);
      clear_cycle = bus.cycle;
      reg_write(ADDR_THRESHOLD, 32'h1);
      wait_register(ADDR_STRIKES0, 32'h10, 32'h10, 1000, "strike after HEALTH_CLEAR",
                    strike_cycle);
      wait_quiet(20000, 200, "packet with the upset");
      wait_cycles(HOLD_OFF + 300);
      note($sformatf("upset: rewrite seen %0d, HEALTH_CLEAR %0d and strike %0d cycles %0s",
                     rewrite_cycle - first_cycle, clear_cycle - first_cycle,
                     strike_cycle - first_cycle, "after the first beat"));
      if (sb.expectation(sb.packets[packet_index], current_config).outvotes[4] != 1200)
        fail("model does not outvote the odd E4 on every beat");
      replay_strike(beats, int'(rewrite_cycle - first_cycle) + 60,
                    int'(clear_cycle - first_cycle) - 8, int'(strike_cycle - first_cycle) - 8,
                    healthy_part, count_before, count_after);
      tile_mirror[0][1][1] = healthy_part;
      if (count_before < 1 || count_after != 0)
        fail($sformatf("model replay of the upset gives counts %0d and %0d around the strike",
                       count_before, count_after));
      read_irqs(status);
      if (status[IRQ_DEMOTED]) fail("DEMOTED raised for the repaired upset");
      expect_repair_registers(32'h0, 32'd3, "upset");
      clear_irqs(IRQ_ALL);

      // a coefficient that the reload brings back is still demoted at the second strike
      command(CMD_HEALTH_CLEAR);
      expect_reg(ADDR_STRIKES0, 32'hFFFF_FFFF, 32'h0, "HEALTH_CLEAR clears the strike");
      write_part(0, 1, 0, sram_mirror[0][1][0]);
      write_part(0, 1, 1, odd_part);
      load_context(1, 8'hFF, "load of the lasting fault");
      expect_dirty(0, "ACTIVE_DIRTY after the load of the lasting fault");
      retarget();
      irq_mark();
      packet_index = sb.packets.size();
      send_rising_packet(480, beats);
      while (sb.packets.size() <= packet_index) @(posedge bus.clk_core);
      first_cycle = bus.cycle;
      wait_register(ADDR_STRIKES0, 32'h10, 32'h10, 1000, "strike of the lasting fault",
                    strike_cycle);
      expect_irq(IRQ_DEMOTED, 1000, "second strike demotes the lasting fault");
      demote_cycle = bus.cycle;
      wait_quiet(20000, 200, "packet with the lasting fault");
      note($sformatf("lasting fault: strike seen %0d and DEMOTED %0d cycles after the first beat",
                     strike_cycle - first_cycle, demote_cycle - first_cycle));
      replay_strike(beats, -1, -1, int'(strike_cycle - first_cycle) - 8, odd_part, count_before,
                    count_after);
      if (count_before < 1 || count_after < 1)
        fail($sformatf("model replay of the lasting fault gives counts %0d and %0d at the strike",
                       count_before, count_after));
      expect_repair_registers(32'h10, 32'd3, "lasting fault");

      // the set runs on as a compared pair
      demotion = 48'h10;
      retarget();
      packet_index = sb.packets.size();
      send_rising_packet(40, beats);
      wait_quiet(20000, 200, "compared pair after the demotion");
      if (sb.expectation(sb.packets[packet_index], current_config).outvotes[4] != 0)
        fail("model still outvotes the demoted E4");
      expect_repair_registers(32'h10, 32'd3, "compared pair");
      check_accounting("repair");
      irq_allowed = (32'h1 << IRQ_ECC_UNCORR) | (32'h1 << IRQ_DEMOTED);
    endtask

    // Run: planted faults at every member position (DR-04, DR-21)

    // The planted member of a tile's set is tile % 3, so each row sees every position of both
    // triples and of all three pairs
    function int planted_member(int tile);
      return tile % 3;
    endfunction

    function sample_t coef_around(int low, int high);
      int magnitude;
      magnitude = $urandom_range(high, low);
      return sample_t'(($urandom_range(1) == 0) ? magnitude : -magnitude);
    endfunction

    function element_record_t muladd(sample_t coef, logic [3:0] sel_a, logic [3:0] sel_b,
                                     logic b_zero);
      return elem_record(OPCODE_MULADD, coef, FIR_SHIFT, FIR_ROUND, sel_a, sel_b, b_zero, 1'b1);
    endfunction

    function tile_parts_t pack_tile(element_record_t records[NUM_ELEMENTS], tile_record_t trec);
      tile_parts_t parts;
      parts[0] = context_part(records[0], records[1], records[2]);
      parts[1] = context_part(records[3], records[4], records[5]);
      parts[2] = tile_part(trec);
      return parts;
    endfunction

    // The source triple takes the S input and the reader triple takes the source's results as
    // both operands, each reader through other replicas. The lane leaves through the reader
    // triple. The source's own B operands (zeroed) and the idle port outputs vote on the
    // source triple without carrying data.
    function tile_parts_t vote_parts(bit top_tile, int source, sample_t source_coef,
                                     sample_t reader_coef, int odd, sample_t odd_coef,
                                     int second, sample_t second_coef);
      element_record_t records[NUM_ELEMENTS];
      tile_record_t trec;
      int src[3];
      int rdr[3];
      sample_t coef;
      logic [3:0] probe;

      for (int k = 0; k < 3; k++) begin
        src[k] = 3 * source + k;
        rdr[k] = 3 * (1 - source) + k;
      end
      for (int k = 0; k < 3; k++) begin
        coef = source_coef;
        if (k == odd) coef = odd_coef;
        if (k == second) coef = second_coef;
        probe = (k == 0) ? forward_source(src[1]) : result_source(src[(k + 1) % 3]);
        records[src[k]] = muladd(coef, SOURCE_SOUTH, probe, 1'b1);
        records[rdr[k]] = muladd(reader_coef, result_source(src[k]),
                                 result_source(src[(k + 1) % 3]), 1'b0);
      end
      if (top_tile)
        trec = tile_record(SETS_TRIPLEX, result_source(src[1]), 1'b0, result_source(src[2]), 1'b0,
                           result_source(rdr[1]), 1'b1, result_source(src[0]), 1'b0);
      else
        trec = tile_record(SETS_TRIPLEX, result_source(rdr[0]), 1'b1, result_source(src[2]), 1'b0,
                           SOURCE_NORTH, 1'b1, result_source(src[0]), 1'b0);
      return pack_tile(records, trec);
    endfunction

    // One member of the test triple works and the other two idle, so the working one is
    // outvoted on every valid result. The lane runs through the other triple, whose B
    // operands (zeroed) vote on the test triple: set 0 in the bottom tile, set 1 in the top.
    function tile_parts_t lone_parts(bit top_tile, int working, sample_t test_coef,
                                     sample_t lane_coef);
      element_record_t records[NUM_ELEMENTS];
      tile_record_t trec;
      int test[3];
      int lane[3];

      for (int k = 0; k < 3; k++) begin
        test[k] = top_tile ? 3 + k : k;
        lane[k] = top_tile ? k : 3 + k;
      end
      for (int k = 0; k < 3; k++) begin
        if (k == working)
          records[test[k]] = muladd(test_coef, SOURCE_SOUTH, result_source(test[(k + 1) % 3]),
                                    1'b1);
        else
          records[test[k]] = elem_record(OPCODE_NOP, 16'sd0, 5'd0, 1'b0, SOURCE_SOUTH,
                                         result_source(test[(k + 1) % 3]), 1'b1, 1'b1);
        records[lane[k]] = muladd(lane_coef, SOURCE_SOUTH, result_source(test[k]), 1'b1);
      end
      if (top_tile)
        trec = tile_record(SETS_TRIPLEX, result_source(test[0]), 1'b0, result_source(test[2]), 1'b0,
                           result_source(lane[1]), 1'b1, forward_source(test[1]), 1'b0);
      else
        trec = tile_record(SETS_TRIPLEX, result_source(lane[0]), 1'b1, result_source(test[1]), 1'b0,
                           SOURCE_NORTH, 1'b1, forward_source(test[2]), 1'b0);
      return pack_tile(records, trec);
    endfunction

    // A duplex chain of three taps in which the demoted element, if any, carries another
    // coefficient and is the replica that its readers and the lane port name. Its pair is
    // unchecked, so only the choice of the healthy member keeps the data right.
    function tile_parts_t fallback_parts(bit top_tile, int demoted, sample_t coefs[$],
                                         sample_t offset);
      element_record_t records[NUM_ELEMENTS];
      tile_record_t trec;
      int named[3];
      sample_t coef;

      for (int p = 0; p < 3; p++) named[p] = (demoted >= 0 && demoted / 2 == p) ? demoted : 2 * p;
      for (int e = 0; e < NUM_ELEMENTS; e++) begin
        coef = coefs[e / 2];
        if (e == demoted) coef = sample_t'(coef + offset);
        if (e < 2)
          records[e] = muladd(coef, SOURCE_SOUTH, result_source(1 - e), 1'b1);
        else
          records[e] = muladd(coef, forward_source(named[e / 2 - 1]),
                              result_source(named[e / 2 - 1]), 1'b0);
      end
      if (top_tile)
        trec = tile_record(SETS_DUPLEX, result_source(named[0]), 1'b0, result_source(named[1]),
                           1'b0, result_source(named[2]), 1'b1, forward_source(named[2]), 1'b0);
      else
        trec = tile_record(SETS_DUPLEX, result_source(named[2]), 1'b1, result_source(named[0]),
                           1'b0, SOURCE_NORTH, 1'b1, forward_source(named[1]), 1'b0);
      return pack_tile(records, trec);
    endfunction

    // Zero beats with a few loud ones in the chosen lanes, so a planted member differs from its
    // set only on those beats
    function void sparse_beats(int length, int loud[$], logic [3:0] lanes,
                               output logic [63:0] beats[$]);
      logic [63:0] beat;
      beats.delete();
      for (int i = 0; i < length; i++) begin
        beat = '0;
        foreach (loud[k])
          if (loud[k] == i)
            for (int lane = 0; lane < NUM_LANES; lane++)
              if (lanes[lane]) beat[16 * lane +: 16] = coef_around(4096, 16383);
        beats.push_back(beat);
      end
    endfunction

    // One beat every other cycle, so the array freezes after every step while the packet
    // goes in
    task send_paced(logic [63:0] beats[$]);
      foreach (beats[i]) begin
        stream.push(beats[i], i == beats.size() - 1);
        wait_cycles(2);
      end
    endtask

    // The model of the running configuration, apart from the scoreboard's
    function wight_array_model config_model();
      wight_array_model model;
      model = new(MAX_CONTEXTS);
      for (int t = 0; t < NUM_TILES; t++)
        for (int c = 0; c < MAX_CONTEXTS; c++)
          for (int p = 0; p < 3; p++) model.load_part(t, c, p, tile_mirror[t][c][p]);
      model.set_active(active_ctx);
      model.set_demotion(demotion);
      return model;
    endfunction

    // Adds the model's events for one packet. The extra flush steps catch any valid word that
    // stays in the tiles after the lanes have returned.
    function void add_events(logic [63:0] beats[$], inout int unsigned outvotes[48],
                             inout int unsigned pairs[24]);
      wight_array_model model;
      logic [63:0] outputs[$];
      model = config_model();
      model.run_packet(beats, outputs);
      repeat (32) model.step('0, 1'b0);
      for (int i = 0; i < 48; i++) outvotes[i] += model.outvote_steps[i];
      for (int i = 0; i < 24; i++) pairs[i] += model.pair_mismatch_steps[i];
    endfunction

    task read_element_bits(logic [15:0] low_address, output logic [47:0] bits);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(low_address, low);
      reg_read(low_address + 16'h4, high);
      bits = {high[15:0], low};
    endtask

    task expect_elements(logic [47:0] strikes, logic [47:0] health, int settle_cycles,
                         int limit_cycles, string label);
      logic [47:0] strikes_seen;
      logic [47:0] health_seen;
      longint start;
      start = bus.cycle;
      wait_cycles(settle_cycles);
      forever begin
        read_element_bits(ADDR_STRIKES0, strikes_seen);
        read_element_bits(ADDR_HEALTH0, health_seen);
        if (strikes_seen == strikes && health_seen == health) return;
        if (bus.cycle - start > limit_cycles) begin
          fail($sformatf("%0s: STRIKES %h HEALTH %h, expected %h and %h", label, strikes_seen,
                         health_seen, strikes, health));
          return;
        end
        wait_cycles(40);
      end
    endtask

    // No request may stay up for a hold-off at this threshold
    task expect_no_strike(int threshold, logic [47:0] struck, string label);
      reg_write(ADDR_THRESHOLD, 32'(threshold));
      wait_cycles(HOLD_OFF + 60);
      expect_elements(struck, demotion, 0, 0, $sformatf("%0s, THRESHOLD %0d", label, threshold));
    endtask

    // Element counts show only through demotion requests. At threshold v every healthy element
    // whose count is at least v is struck in turn, so the thresholds go from the highest
    // expected count down, each one above first to show that nothing is higher. Afterwards
    // every count is zero or belongs to a demoted element.
    task check_counts(int unsigned outvotes[48], inout logic [47:0] struck, input string label);
      logic [47:0] targets;
      logic [47:0] next_struck;
      logic [47:0] next_demotion;
      int count;
      string text;

      for (int value = COUNT_MAX; value >= 1; value--) begin
        targets = '0;
        for (int i = 0; i < 48; i++) begin
          count = (outvotes[i] > COUNT_MAX) ? COUNT_MAX : int'(outvotes[i]);
          if (!demotion[i] && count == value) targets[i] = 1'b1;
        end
        if (targets == '0) continue;
        if (value < COUNT_MAX) expect_no_strike(value + 1, struck, label);
        next_struck = struck | targets;
        next_demotion = demotion | (targets & struck);
        text = $sformatf("%0s, THRESHOLD %0d for elements %h", label, value, targets);
        note(text);
        reg_write(ADDR_THRESHOLD, 32'(value));
        expect_elements(next_struck, next_demotion, $countones(targets) * HOLD_OFF,
                        $countones(targets) * (HOLD_OFF + 120) + 400, text);
        struck = next_struck;
        if (next_demotion != demotion) begin
          demotion = next_demotion;
          retarget();
        end
      end
      expect_no_strike(1, struck, label);
      reg_write(ADDR_THRESHOLD, 32'h0);
    endtask

    // Plans of contexts 2 to 6 and how many of them the tiles hold, for the loader in the
    // background
    tile_parts_t planted_plans[MAX_CONTEXTS][NUM_TILES];
    int planted_loaded;

    task load_planted(int first, int last);
      for (int ctx = first; ctx <= last; ctx++) begin
        plan = planted_plans[ctx];
        write_plan(ctx);
        load_context(ctx, 8'hFF, $sformatf("load of planted context %0d", ctx));
        planted_loaded = ctx;
      end
    endtask

    task switch_planted(int ctx, string label);
      while (planted_loaded < ctx) @(posedge bus.clk_core);
      switch_context(ctx, label);
    endtask

    // Loud beats in the given lanes meet the differing members and stop the stream. Triplex
    // mismatches count for no pair, and no member may be counted as outvoted.
    task planted_mismatch(logic [3:0] lanes, bit count_check, logic [47:0] struck, string label);
      logic [63:0] beats[$];
      logic [31:0] alarms;
      irq_mark();
      sb.open_window();
      sparse_beats(16, '{3, 4}, lanes, beats);
      send_packet(beats);
      expect_irq(IRQ_MISMATCH, 2000, label);
      wait_status(32'h1 << STATUS_STOPPED, 32'h1 << STATUS_STOPPED, 200, {label, ": stopped"});
      if (count_check) begin
        expect_no_strike(1, struck, label);
      end else begin
        reg_write(ADDR_THRESHOLD, 32'h1);
        wait_cycles(8);
      end
      reg_read(ADDR_PAIR_ALARM, alarms);
      reg_write(ADDR_THRESHOLD, 32'h0);
      if (alarms[23:0] != 24'h0)
        fail($sformatf("%0s: PAIR_ALARM %h, but a mismatch in triplex counts for no pair", label,
                       alarms[23:0]));
      command(CMD_ABORT);
      wait_status((32'h1 << STATUS_STOPPED) | (32'h1 << STATUS_DISCARDING), 32'h0, 4000,
                  {label, ": stream resumes after ABORT"});
      wait_quiet(4000, 100, {label, ": discard after ABORT"});
      sb.close_window();
    endtask

    task run_vote_faults();
      sample_queue_t coefs;
      sample_t source_coef;
      sample_t reader_coef;
      sample_t offset;
      int unsigned outvotes[48];
      int unsigned pairs[24];
      logic [47:0] struck;
      logic [63:0] beats[$];
      int member;
      bit top;

      reg_write(ADDR_THRESHOLD, 32'h0);
      command(CMD_HEALTH_CLEAR);
      demotion = '0;
      struck = '0;
      retarget();
      check_health_clean("before the planted faults");

      // Context 2 has one working member per test triple, 3 and 4 a planted member in triple
      // 0 and 1, and 5 a duplex chain around the demoted members. In context 6 two members of
      // the triple that holds the demoted one differ, in the top tiles of columns 0 and 2 and
      // the bottom tiles of columns 1 and 3, so that loud beats in lanes 0 and 2 make the top
      // tiles mismatch before any bottom tile stops the stream. Contexts 3 to 6 are written and
      // loaded while the first strikes wait out their hold-off.
      source_coef = coef_around(1024, 4096);
      reader_coef = coef_around(1024, 4096);
      offset = coef_around(2048, 3072);
      coefs = random_coefs(3);
      for (int t = 0; t < NUM_TILES; t++) begin
        member = planted_member(t);
        top = (t % 2 == 1);
        planted_plans[2][t] = lone_parts(top, member, coef_around(1024, 4096),
                                         coef_around(1024, 4096));
        for (int source = 0; source < 2; source++)
          planted_plans[3 + source][t] = vote_parts(top, source, source_coef, reader_coef, member,
                                                    sample_t'(source_coef + offset), -1, 16'sd0);
        planted_plans[5][t] = fallback_parts(top, top ? 3 + member : member, coefs, offset);
        if (top == ((t / 2) % 2 == 0))
          planted_plans[6][t] = vote_parts(top, top ? 1 : 0, source_coef, reader_coef,
                                           (member + 1) % 3, sample_t'(source_coef + offset),
                                           member, sample_t'(source_coef - offset));
        else
          planted_plans[6][t] = vote_parts(top, top ? 1 : 0, source_coef, reader_coef, -1,
                                           16'sd0, -1, 16'sd0);
      end
      planted_loaded = 1;
      load_planted(2, 2);
      fork
        load_planted(3, 6);
      join_none
      set_stream(0, 100);

      // first strikes at the ceiling
      switch_planted(2, "switch to the lone working members");
      outvotes = '{default: 0};
      pairs = '{default: 0};
      for (int i = 0; i < 20; i++) beats.push_back(random_beat());
      add_events(beats, outvotes, pairs);
      send_packet(beats);
      wait_quiet(4000, 100, "lone working members");
      check_counts(outvotes, struck, "lone working members");

      // exact counts through frozen cycles, and second strikes
      for (int source = 0; source < 2; source++) begin
        switch_planted(3 + source, $sformatf("switch to planted members in triple %0d", source));
        outvotes = '{default: 0};
        sparse_beats(24, '{2, 5, 9, 12, 15}, 4'hF, beats);
        add_events(beats, outvotes, pairs);
        send_paced(beats);
        wait_quiet(4000, 100, $sformatf("paced packet on triple %0d", source));
        check_counts(outvotes, struck, $sformatf("planted members in triple %0d", source));
      end

      // triples with a demoted member
      set_stream(20, 70);
      for (int source = 0; source < 2; source++) begin
        switch_planted(3 + source, $sformatf("switch back to triple %0d with demotions", source));
        send_random_packets(3, 20, 40);
        wait_quiet(8000, 100, $sformatf("triple %0d with demoted members", source));
      end
      expect_reg(ADDR_STATUS, 32'h1 << STATUS_STOPPED, 32'h0, "no mismatch from a demoted member");

      // unchecked pairs
      switch_planted(5, "switch to duplex with a demoted member in each tile");
      expect_reg(ADDR_UNCHECKED, 32'h0000_FFFF, 32'h0000_00FF, "one unchecked pair in each tile");
      send_random_packets(3, 20, 40);
      wait_quiet(8000, 100, "duplex with demoted members");
      expect_reg(ADDR_STATUS, 32'h1 << STATUS_STOPPED, 32'h0, "no mismatch from an unchecked pair");

      // disagreeing pair in a triple
      set_stream(0, 100);
      switch_planted(6, "switch to a disagreeing pair in each triple");
      for (int group = 0; group < 2; group++)
        planted_mismatch(4'b0101 << group, 0, struck,
                         $sformatf("disagreeing pair in the %0s tiles", group ? "bottom" : "top"));

      // three different members
      command(CMD_HEALTH_CLEAR);
      demotion = '0;
      struck = '0;
      retarget();
      check_health_clean("HEALTH_CLEAR after the planted faults");
      for (int group = 0; group < 2; group++)
        planted_mismatch(4'b0101 << group, 1, struck,
                         $sformatf("three different members in the %0s tiles",
                                   group ? "bottom" : "top"));
      irq_allowed |= (32'h1 << IRQ_MISMATCH) | (32'h1 << IRQ_BROKEN) | (32'h1 << IRQ_DEMOTED);
    endtask

    // Run: recovery from a lost set through SWITCH and ABORT

    // Each bottom tile returns its lane through E0, which takes the S input times one. The
    // chosen tile may add E1 and E2 as copies of E0, with its own coefficient for E1.
    function tile_parts_t unit_parts(logic [1:0] mode, int copies, sample_t odd_coef);
      element_record_t records[NUM_ELEMENTS];
      for (int e = 0; e < NUM_ELEMENTS; e++) records[e] = '0;
      for (int e = 0; e <= copies; e++)
        records[e] = elem_record(OPCODE_MULADD, (e == 1) ? odd_coef : 16'sd1, 5'd0, 1'b0,
                                 SOURCE_SOUTH, SOURCE_SOUTH, 1'b1, 1'b1);
      return pack_tile(records, tile_record(mode, SOURCE_SOUTH, 1'b0, SOURCE_SOUTH, 1'b0,
                                            result_source(0), 1'b1, SOURCE_SOUTH, 1'b0));
    endfunction

    function void send_lane_packet(int length, int lane, logic [15:0] sample);
      logic [63:0] beats[$];
      logic [63:0] beat;
      for (int i = 0; i < length; i++) begin
        beat = random_beat();
        beat[16 * lane +: 16] = sample;
        beats.push_back(beat);
      end
      send_packet(beats);
    endfunction

    // Context 0 runs E0 to E2 of the chosen tile as a triple whose E1 doubles its input, until
    // E1 is demoted. Context 1 holds E1 enabled in a simplex set, so its set is lost, and
    // context 2 leaves E1 out. The top tiles keep the contexts that the run gave them, which
    // see no valid input.
    task run_lost_set();
      tile_parts_t parts[3][NUM_TILES];
      logic [47:0] element_bit;
      logic [31:0] status;
      logic [31:0] irqs;
      longint start;
      bit resumed;
      int column;

      column = $urandom_range(3);
      element_bit = 48'h1 << (12 * column + 1);
      for (int ctx = 0; ctx < 3; ctx++)
        for (int t = 0; t < NUM_TILES; t += 2)
          parts[ctx][t] = unit_parts(SETS_SIMPLEX, 0, 16'sd1);
      parts[0][2 * column] = unit_parts(SETS_TRIPLEX, 2, 16'sd2);
      parts[1][2 * column] = unit_parts(SETS_SIMPLEX, 1, 16'sd1);
      for (int part = 0; part < 3; part++)
        for (int ctx = 0; ctx < 3; ctx++)
          for (int t = 0; t < NUM_TILES; t += 2) write_part(t, ctx, part, parts[ctx][t][part]);
      for (int ctx = 0; ctx < 3; ctx++)
        load_context(ctx, 8'hFF, $sformatf("load of context %0d for the lost set", ctx));
      set_stream(0, 100);
      switch_context(0, "switch to the triple with a doubling E1");
      command(CMD_HEALTH_CLEAR);
      demotion = '0;
      retarget();
      reg_write(ADDR_THRESHOLD, 32'h1);

      // a strike, then the reload brings the coefficient back and the next outvote demotes
      irq_mark();
      send_lane_packet(8, column, 16'd7);
      expect_elements(element_bit, 48'h0, HOLD_OFF, HOLD_OFF + 800, "strike of the doubling E1");
      wait_cycles(50);
      send_lane_packet(16, column, 16'd7);
      expect_irq(IRQ_DEMOTED, HOLD_OFF + 1000, "demotion of the doubling E1");
      expect_elements(element_bit, element_bit, 0, 200, "doubling E1 demoted");
      demotion = element_bit;
      retarget();
      wait_quiet(4000, 100, "stream idle before the lost set");

      irq_mark();
      switch_context(1, "switch to the lost set");
      expect_irq(IRQ_SET_LOST, 1000, "set lost after the switch");
      wait_status(32'h1 << STATUS_STOPPED, 32'h1 << STATUS_STOPPED, 500, "stopped by the lost set");

      // SWITCH to context 2 while stopped, then ABORT
      clear_irqs(IRQ_ALL);
      active_ctx = 2;
      current_config = new_config();
      sb.use_configs(current_config, current_config);
      command(CMD_SWITCH | (32'h2 << 16));
      command(CMD_ABORT);
      start = bus.cycle;
      resumed = 0;
      while (!resumed && bus.cycle - start < 1000) begin
        read_status(status);
        resumed = (status[10:8] == 3'd2) && !status[STATUS_STOPPED] && !status[STATUS_DISCARDING];
      end
      if (!resumed)
        fail($sformatf("lost set: STATUS reads %h %0d cycles after SWITCH to context 2 and ABORT, expected context 2 with STOPPED clear",
                       status, bus.cycle - start));

      // SET_LOST is a level, so a clear once context 2 runs must hold
      if (resumed) begin
        clear_irqs(32'h1 << IRQ_SET_LOST);
        expect_reg(ADDR_UNCHECKED, 32'h0000_FF00, 32'h0, "no set lost in context 2");
        read_irqs(irqs);
        if (irqs[IRQ_SET_LOST] || irqs[IRQ_MISMATCH])
          fail($sformatf("lost set: IRQ_STATUS reads %h in context 2 after the clear", irqs));
        send_random_packets(3, 10, 30);
        wait_quiet(4000, 100, "stream in context 2 after the abort");
        read_status(status);
        if (status[STATUS_STOPPED])
          fail($sformatf("lost set: STATUS reads %h after the stream in context 2", status));
        read_irqs(irqs);
        if (irqs[IRQ_SET_LOST] || irqs[IRQ_MISMATCH])
          fail($sformatf("lost set: IRQ_STATUS reads %h after the stream in context 2", irqs));
      end
      command(CMD_HEALTH_CLEAR);
      demotion = '0;
      reg_write(ADDR_THRESHOLD, 32'h0);
      retarget();
      irq_allowed |= (32'h1 << IRQ_SET_LOST) | (32'h1 << IRQ_DEMOTED);
    endtask

    // Run: exact pair counts (DR-04)

    // A duplex chain of three taps whose odd element, if any, carries another coefficient. The
    // bottom tile sends its S input straight on to the top tile, so both rows see a loud beat
    // within a few steps of each other, and the lane returns through the top tile's chain.
    function tile_parts_t pair_parts(bit top_tile, int odd, sample_t coefs[$], sample_t offset);
      element_record_t records[NUM_ELEMENTS];
      tile_record_t trec;
      int named[3];
      sample_t coef;

      for (int p = 0; p < 3; p++) named[p] = (odd >= 0 && odd / 2 == p) ? odd : 2 * p;
      for (int e = 0; e < NUM_ELEMENTS; e++) begin
        coef = coefs[e / 2];
        if (e == odd) coef = sample_t'(coef + offset);
        if (e < 2)
          records[e] = muladd(coef, SOURCE_SOUTH, result_source(1 - e), 1'b1);
        else
          records[e] = muladd(coef, forward_source(named[e / 2 - 1]),
                              result_source(named[e / 2 - 1]), 1'b0);
      end
      if (top_tile)
        trec = tile_record(SETS_DUPLEX, result_source(named[0]), 1'b0, result_source(named[1]),
                           1'b0, result_source(named[2]), 1'b1, forward_source(named[1]), 1'b0);
      else
        trec = tile_record(SETS_DUPLEX, SOURCE_SOUTH, 1'b1, result_source(named[2]), 1'b0,
                           SOURCE_NORTH, 1'b1, forward_source(named[0]), 1'b0);
      return pack_tile(records, trec);
    endfunction

    // Replays a packet up to the stop. The mismatch flag needs six register stages to reach
    // adv, so the step of the first mismatch and the five after it are taken.
    function void add_stopped_events(logic [63:0] beats[$], inout int unsigned pairs[24]);
      wight_array_model model;
      model = config_model();
      model.reset_datapath();
      model.clear_events();
      for (int k = 0; k < beats.size() + 64; k++) begin
        if (k < beats.size()) model.step(beats[k], 1'b1);
        else model.step('0, 1'b0);
        if (model.first_mismatch_step >= 0 && int'(model.steps_run) > model.first_mismatch_step + 5)
          break;
      end
      for (int i = 0; i < 24; i++) pairs[i] += model.pair_mismatch_steps[i];
    endfunction

    // PAIR_ALARM over every threshold gives all 24 counts, each alarm a level that holds from
    // threshold 1 up to the count
    task check_pair_counts(int unsigned pairs[24], string label);
      logic [31:0] alarms;
      int counts[24];
      int expected;
      string text;
      counts = '{default: 0};
      for (int threshold = 1; threshold <= COUNT_MAX; threshold++) begin
        reg_write(ADDR_THRESHOLD, 32'(threshold));
        wait_cycles(8);
        reg_read(ADDR_PAIR_ALARM, alarms);
        for (int i = 0; i < 24; i++) begin
          if (!alarms[i]) continue;
          if (counts[i] != threshold - 1)
            fail($sformatf("%0s: pair %0d of tile %0d alarms at THRESHOLD %0d but not at %0d",
                           label, i % 3, i / 3, threshold, counts[i] + 1));
          counts[i] = threshold;
        end
      end
      reg_write(ADDR_THRESHOLD, 32'h0);
      text = "";
      for (int i = 23; i >= 0; i--) text = {text, $sformatf("%h", 4'(counts[i]))};
      note($sformatf("%0s: pair counts %0s, tile 7 pair 2 first", label, text));
      for (int i = 0; i < 24; i++) begin
        expected = (pairs[i] > COUNT_MAX) ? COUNT_MAX : int'(pairs[i]);
        if (counts[i] != expected)
          fail($sformatf("%0s: pair %0d of tile %0d counts %0d, expected %0d", label, i % 3, i / 3,
                         counts[i], expected));
      end
    endtask

    task run_pair_counts();
      sample_queue_t coefs;
      sample_t offset;
      int unsigned pairs[24];
      logic [63:0] beats[$];
      int bottom_pair[4];
      int top_pair[4];
      int loud;

      // The odd pairs go by column. Each row holds every pair and both members, and a top
      // pair is never earlier in the chain than the bottom pair below it. A sample moves
      // one tap in two steps, so the loud beat of lane C comes two beats earlier for each tap
      // that the bottom pair lies down the chain. All bottom pairs then mismatch in the same
      // step and the top ones two or four steps later, inside the five that the stop lets by.
      bottom_pair = '{0, 1, 2, 0};
      top_pair = '{0, 2, 2, 1};
      coefs = random_coefs(3);
      offset = coef_around(2048, 3072);
      for (int column = 0; column < 4; column++) begin
        plan[2 * column] = pair_parts(1'b0, 2 * bottom_pair[column] + column % 2, coefs, offset);
        plan[2 * column + 1] = pair_parts(1'b1, 2 * top_pair[column] + 1 - column % 2, coefs,
                                          offset);
      end
      write_plan(2);
      load_context(2, 8'hFF, "load of the odd pairs");
      set_stream(0, 100);
      switch_context(2, "switch to the odd pairs");
      reg_write(ADDR_THRESHOLD, 32'h0);
      pairs = '{default: 0};

      // one loud beat, then three runs of six to take the bottom pairs past the ceiling
      for (int round = 0; round < 4; round++) begin
        beats.delete();
        for (int i = 0; i < 32; i++) beats.push_back(64'h0);
        for (int column = 0; column < 4; column++) begin
          loud = 8 - 2 * bottom_pair[column];
          for (int i = 0; i < ((round == 0) ? 1 : 6); i++)
            beats[loud + i][16 * column +: 16] = coef_around(4096, 16383);
        end
        add_stopped_events(beats, pairs);
        irq_mark();
        sb.open_window();
        send_packet(beats);
        expect_irq(IRQ_MISMATCH, 2000, $sformatf("odd pairs, round %0d", round));
        wait_status(32'h1 << STATUS_STOPPED, 32'h1 << STATUS_STOPPED, 200,
                    $sformatf("stopped by odd pairs, round %0d", round));
        command(CMD_ABORT);
        wait_status((32'h1 << STATUS_STOPPED) | (32'h1 << STATUS_DISCARDING), 32'h0, 4000,
                    $sformatf("stream resumes after odd pairs, round %0d", round));
        wait_quiet(4000, 100, $sformatf("discard after odd pairs, round %0d", round));
        sb.close_window();
        if (round == 0) check_pair_counts(pairs, "one loud beat");
      end
      check_pair_counts(pairs, "pair counts up to the ceiling");
      expect_reg(ADDR_STRIKES0, 32'hFFFF_FFFF, 32'h0, "duplex mismatches strike no element");
      expect_reg(ADDR_STRIKES1, 32'h0000_FFFF, 32'h0, "duplex mismatches strike no element");

      // HEALTH_CLEAR empties the pair counts
      command(CMD_HEALTH_CLEAR);
      pairs = '{default: 0};
      wait_cycles(100);
      check_pair_counts(pairs, "pair counts after HEALTH_CLEAR");
    endtask

    // Run: outvotes inside a strike's repair (DR-21)

    // Replays a packet committed in two parts. Elements at or above the threshold after the
    // first part are struck during the freeze, and their outvotes in the first three steps
    // after it are not counted, since their repair takes those steps.
    function void add_split_events(logic [63:0] beats[$], int split, int threshold,
                                   output logic [47:0] struck_now,
                                   output int unsigned second_part[48]);
      wight_array_model model;
      int unsigned first_part[48];
      int index;
      model = config_model();
      model.reset_datapath();
      model.clear_events();
      first_part = '{default: 0};
      second_part = '{default: 0};
      struck_now = '0;
      for (int k = 0; k < beats.size() + 32; k++) begin
        if (k == split)
          for (int i = 0; i < 48; i++) struck_now[i] = !demotion[i] && first_part[i] >= threshold;
        if (k < beats.size()) model.step(beats[k], 1'b1);
        else model.step('0, 1'b0);
        for (int t = 0; t < NUM_TILES; t++) begin
          for (int e = 0; e < NUM_ELEMENTS; e++) begin
            index = 6 * t + e;
            if (!model.step_outvoted[t][e]) continue;
            if (k < split) first_part[index]++;
            else if (!struck_now[index] || k >= split + 3) second_part[index]++;
          end
        end
      end
    endfunction

    task run_repair_window();
      logic [63:0] beats[$];
      logic [47:0] struck;
      logic [47:0] struck_now;
      int unsigned second_part[48];
      sample_t source_coef;
      sample_t reader_coef;
      sample_t offset;
      int split;

      // planted members in triple 0 of the bottom tiles and triple 1 of the top tiles
      reg_write(ADDR_THRESHOLD, 32'h0);
      source_coef = coef_around(1024, 4096);
      reader_coef = coef_around(1024, 4096);
      offset = coef_around(2048, 3072);
      for (int t = 0; t < NUM_TILES; t++)
        plan[t] = vote_parts(t % 2 == 1, t % 2, source_coef, reader_coef, planted_member(t),
                             sample_t'(source_coef + offset), -1, 16'sd0);
      write_plan(1);
      load_context(1, 8'hFF, "load of the planted members");
      set_stream(0, 100);
      switch_context(1, "switch to the planted members");
      struck = '0;

      // The packet stops after 20 beats for want of input, long enough for the top tiles'
      // members to pass the threshold too, and the strikes come while the array is frozen.
      // The last three committed beats then wait in the input lane stages, so the tiles see
      // the freeze after beat 17. One more beat ends the packet, which keeps every count after
      // the repair below the ceiling.
      split = 20;
      for (int i = 0; i < 21; i++) beats.push_back(random_beat());
      add_split_events(beats, split - 3, 4, struck_now, second_part);
      if ($countones(struck_now) != NUM_TILES)
        fail($sformatf("model strikes elements %h before the freeze, one a tile intended",
                       struck_now));
      reg_write(ADDR_THRESHOLD, 32'h4);
      for (int i = 0; i < split; i++) stream.push(beats[i], 1'b0);
      wait_source_empty(2000, "first part of the packet");
      expect_elements(struck_now, demotion, $countones(struck_now) * HOLD_OFF,
                      $countones(struck_now) * (HOLD_OFF + 120) + 400, "strikes in the freeze");
      struck = struck_now;
      reg_write(ADDR_THRESHOLD, 32'h0);
      for (int i = split; i < beats.size(); i++) stream.push(beats[i], i == beats.size() - 1);
      wait_quiet(4000, 100, "rest of the packet");
      check_counts(second_part, struck, "counts after the repair");
      command(CMD_HEALTH_CLEAR);
      demotion = '0;
      retarget();
      irq_allowed = 32'h1 << IRQ_DEMOTED;
    endtask

    // Dispatch and end of run

    task run();
      case (test_name)
        "packets": run_packets();
        "workload": run_steady(SETS_SIMPLEX, 3000, "macs_per_cycle", 48.0,
                               CTRL_RUN | CTRL_SCRUB | CTRL_REWRITE, 4'd0);
        "duplex": run_steady(SETS_DUPLEX, 1000, "duplex_macs_per_cycle", 24.0,
                             CTRL_RUN | CTRL_SCRUB | CTRL_REWRITE, 4'd1);
        "triplex": begin
          run_steady(SETS_TRIPLEX, 1000, "triplex_macs_per_cycle", 16.0,
                     CTRL_RUN | CTRL_SCRUB | CTRL_REWRITE, 4'd1);
          run_repair_window();
        end
        "gaps": run_gaps();
        "switch": run_switch();
        "mismatch": begin
          run_mismatch();
          run_pair_counts();
        end
        "demotion": begin
          run_demotion();
          run_vote_faults();
          run_lost_set();
        end
        "ecc": begin
          run_ecc();
          run_repair();
        end
        "power": run_power();
        "resets": run_resets();
        "bist": run_bist_power();
        "contexts": run_contexts();
        default: fail($sformatf("no run named %0s", test_name));
      endcase
    endtask

    task conclude();
      logic [31:0] status;
      logic [31:0] unexpected;
      sb.final_check();
      read_irqs(status);
      unexpected = irq_seen & ~(irq_allowed | (32'h1 << IRQ_BIST_DONE)) & IRQ_ALL;
      if (unexpected != 0) fail($sformatf("unexpected interrupt causes %h", unexpected));
      note(sb.summary());
    endtask

  endclass

endpackage
