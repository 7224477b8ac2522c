// Testbench scoreboard and stream bookkeeping for wight_array
package wight_tb_pkg;

  import wight_model_pkg::*;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_HSTATUS = 16'h004;
  localparam logic [15:0] ADDR_CTRL = 16'h010;
  localparam logic [15:0] ADDR_CMD = 16'h014;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h018;
  localparam logic [15:0] ADDR_STATUS = 16'h01C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h020;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h024;
  localparam logic [15:0] ADDR_DROPPED = 16'h028;
  localparam logic [15:0] ADDR_BROKEN = 16'h02C;
  localparam logic [15:0] ADDR_SUSPECT = 16'h030;
  localparam logic [15:0] ADDR_ECC_CORR = 16'h034;
  localparam logic [15:0] ADDR_ECC_UNCORR = 16'h038;
  localparam logic [15:0] ADDR_HEALTH0 = 16'h03C;
  localparam logic [15:0] ADDR_HEALTH1 = 16'h040;
  localparam logic [15:0] ADDR_PAIR_ALARM = 16'h044;
  localparam logic [15:0] ADDR_UNCHECKED = 16'h048;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h04C;
  localparam logic [15:0] ADDR_STRIKES0 = 16'h050;
  localparam logic [15:0] ADDR_STRIKES1 = 16'h054;
  localparam logic [15:0] ADDR_MEM_ADDR = 16'h060;
  localparam logic [15:0] ADDR_MEM_CMD = 16'h064;
  localparam logic [15:0] ADDR_MEM_STATUS = 16'h068;
  localparam logic [15:0] ADDR_MEM_DATA0 = 16'h070;
  localparam logic [31:0] ID_VALUE = 32'h5747_0100;

  // CTRL bits
  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_SCRUB = 32'h2;
  localparam logic [31:0] CTRL_REWRITE = 32'h4;

  // CMD bits
  localparam logic [31:0] CMD_ABORT = 32'h001;
  localparam logic [31:0] CMD_FLUSH = 32'h002;
  localparam logic [31:0] CMD_HEALTH_CLEAR = 32'h004;
  localparam logic [31:0] CMD_BIST_START = 32'h008;
  localparam logic [31:0] CMD_SWITCH = 32'h010;
  localparam logic [31:0] CMD_LOAD = 32'h020;
  localparam logic [31:0] CMD_SET_MEM_VALID = 32'h040;
  localparam logic [31:0] CMD_LOAD_RETRY = 32'h080;
  localparam logic [31:0] CMD_COUNTERS_CLEAR = 32'h100;

  // STATUS fields
  localparam int STATE_OFF = 0;
  localparam int STATE_POWER_UP = 1;
  localparam int STATE_RESET = 2;
  localparam int STATE_LOAD = 3;
  localparam int STATE_RUN = 4;
  localparam int STATE_DRAIN = 5;
  localparam int STATE_CLAMP = 6;
  localparam int STATUS_STOPPED = 3;
  localparam int STATUS_MEM_VALID = 4;
  localparam int STATUS_ACTIVE_DIRTY = 5;
  localparam int STATUS_BIST_BUSY = 6;
  localparam int STATUS_LOAD_BUSY = 7;
  localparam int STATUS_BIST_REFUSED = 11;
  localparam int STATUS_DISCARDING = 12;

  // interrupt causes
  localparam int IRQ_MISMATCH = 0;
  localparam int IRQ_SET_LOST = 1;
  localparam int IRQ_PAIR_ALARM = 2;
  localparam int IRQ_ECC_UNCORR = 3;
  localparam int IRQ_CUT = 4;
  localparam int IRQ_DRAIN_DONE = 5;
  localparam int IRQ_BIST_DONE = 6;
  localparam int IRQ_LOAD_WAIT = 7;
  localparam int IRQ_DEMOTED = 8;
  localparam int IRQ_BROKEN = 9;
  localparam logic [31:0] IRQ_ALL = 32'h3FF;

  // MEM_CMD bits
  localparam logic [31:0] MEM_READ = 32'h1;
  localparam logic [31:0] MEM_WRITE = 32'h2;
  localparam logic [31:0] MEM_RAW = 32'h4;

  // FIR scaling of every run
  localparam logic [4:0] FIR_SHIFT = 5'd14;
  localparam logic FIR_ROUND = 1'b1;

  // sequencer and stream numbers
  localparam int HOLD_OFF = 256;
  localparam int OUTPUT_FIFO_DEPTH = 16;
  localparam int INPUT_BUFFER_DEPTH = 4;
  localparam int CORE_READY_DELAY = 16;

  // A cut is seen through a synchronizer a few cycles after pgood falls
  localparam int CUT_SEEN_MARGIN = 8;

  // outvote run: element 2 of tile 0 carries an odd coefficient at tap 0
  localparam int ODD_ELEMENT = 2;
  localparam logic [15:0] LOUD_SAMPLE = 16'h4000;
  localparam logic [3:0] DEMOTION_THRESHOLD = 4'd3;

  // Expected outputs of one packet under one configuration
  class wight_expectation;
    int config_index;
    logic [63:0] beats[$];
    int unsigned outvotes[48];

    function new();
      beats.delete();
    endfunction
  endclass

  class wight_packet;
    int index;
    logic [63:0] beats[$];
    bit lasts[$];
    longint last_cycle;
    bit complete;
    bit breakable;
    int lowest_config;
    int highest_config;
    int resolved_config;
    int delivered;
    longint delivery_cycles[$];
    bit closed_broken;
    bit skipped;
    wight_expectation expected[$];

    function new();
      beats.delete();
      lasts.delete();
      delivery_cycles.delete();
      expected.delete();
    endfunction
  endclass

  // Outputs are matched in order. Each packet may name a range of configurations when a
  // context switch lands at a packet boundary the bench can't see, and the range narrows as
  // beats arrive. A packet caught by an abort, a cut or a drain is breakable: it may end early
  // with a closing beat (data 0, tlast 1), or vanish when none of it was committed.
  class wight_scoreboard;

    wight_array_model configs[$];
    wight_packet packets[$];

    logic [63:0] pending_data[$];
    bit pending_last[$];
    longint pending_cycle[$];

    int current_packet;
    int position;
    int floor_config;
    int live[$];
    int lowest_config;
    int highest_config;
    bit window_open;
    bit open_packet;

    int errors;
    bit halted;
    longint accepted_beats;
    longint delivered_beats;
    longint closing_beats;
    longint skipped_packets;
    longint reset_lost_beats;

    // Queues are emptied by hand, since a run from random values may not start them empty
    function new();
      configs.delete();
      packets.delete();
      pending_data.delete();
      pending_last.delete();
      pending_cycle.delete();
      live.delete();
      current_packet = 0;
      position = 0;
      floor_config = 0;
      lowest_config = 0;
      highest_config = 0;
      window_open = 0;
      open_packet = 0;
      errors = 0;
      halted = 0;
      accepted_beats = 0;
      delivered_beats = 0;
      closing_beats = 0;
      skipped_packets = 0;
      reset_lost_beats = 0;
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR [scoreboard] %s", text);
    endfunction

    // Configurations

    function int add_config(wight_array_model model);
      configs.push_back(model);
      return configs.size() - 1;
    endfunction

    function void use_configs(int lowest, int highest);
      lowest_config = lowest;
      highest_config = highest;
    endfunction

    // A switch can land behind packets that already wait in the input buffer
    function void widen(int highest);
      for (int i = current_packet; i < packets.size(); i++)
        if (packets[i].highest_config < highest) packets[i].highest_config = highest;
      highest_config = highest;
    endfunction

    // Beats that left after a cycle, of packets that had begun to leave before another one
    function int delivered_after(longint started, longint cycle);
      int count;
      count = 0;
      foreach (packets[i]) begin
        if (packets[i].delivery_cycles.size() == 0 || packets[i].delivery_cycles[0] > started)
          continue;
        foreach (packets[i].delivery_cycles[k])
          if (packets[i].delivery_cycles[k] > cycle) count++;
      end
      return count;
    endfunction

    function int packets_resolved_to(int config_index);
      int count;
      count = 0;
      foreach (packets[i])
        if (packets[i].resolved_config == config_index && !packets[i].closed_broken) count++;
      return count;
    endfunction

    // Input side

    function void accept(logic [63:0] data, bit last, longint cycle);
      wight_packet packet;
      if (!open_packet) begin
        packet = new();
        packet.index = packets.size();
        packet.complete = 0;
        packet.breakable = window_open;
        packet.lowest_config = lowest_config;
        packet.highest_config = highest_config;
        packet.resolved_config = -1;
        packet.delivered = 0;
        packet.closed_broken = 0;
        packet.skipped = 0;
        packets.push_back(packet);
        open_packet = 1;
      end
      packet = packets[packets.size() - 1];
      packet.beats.push_back(data);
      packet.lasts.push_back(last);
      packet.last_cycle = cycle;
      if (window_open) packet.breakable = 1;
      accepted_beats++;
      if (last) begin
        packet.complete = 1;
        open_packet = 0;
      end
    endfunction

    // Break windows

    function void open_window();
      process(0);
      window_open = 1;
      for (int i = current_packet; i < packets.size(); i++) packets[i].breakable = 1;
    endfunction

    function void close_window();
      window_open = 0;
    endfunction

    // A core reset clears the array and every buffer, so nothing accepted before it may
    // appear afterwards. The open packet is cut at the reset and its tail starts a new one.
    function void reset_epoch();
      for (int i = current_packet; i < packets.size(); i++) packets[i].breakable = 1;
      if (open_packet) begin
        packets[packets.size() - 1].complete = 1;
        open_packet = 0;
      end
      process(1);
      for (int i = current_packet; i < packets.size(); i++) begin
        if (i == current_packet && position > 0) begin
          reset_lost_beats += packets[i].beats.size() - position;
        end else begin
          reset_lost_beats += packets[i].beats.size();
          packets[i].skipped = 1;
        end
      end
      current_packet = packets.size();
      position = 0;
      live.delete();
    endfunction

    // Output side

    function void deliver(logic [63:0] data, bit last, longint cycle);
      pending_data.push_back(data);
      pending_last.push_back(last);
      pending_cycle.push_back(cycle);
      process(0);
    endfunction

    function wight_expectation expectation(wight_packet packet, int config_index);
      wight_expectation result;
      logic [63:0] outputs[$];
      foreach (packet.expected[i])
        if (packet.expected[i].config_index == config_index) return packet.expected[i];
      result = new();
      result.config_index = config_index;
      configs[config_index].run_packet(packet.beats, outputs);
      result.beats = outputs;
      for (int i = 0; i < 48; i++) result.outvotes[i] = configs[config_index].outvote_steps[i];
      if (configs[config_index].timed_out)
        error($sformatf("model gave no result for packet %0d under configuration %0d",
                        packet.index, config_index));
      packet.expected.push_back(result);
      return result;
    endfunction

    function void finish_packet(wight_packet packet, int config_index);
      packet.resolved_config = config_index;
      if (config_index >= 0) floor_config = config_index;
      current_packet++;
      position = 0;
      live.delete();
    endfunction

    function void process(bit final_pass);
      wight_packet packet;
      wight_expectation candidate;
      int matching[$];
      logic [63:0] data;
      bit last;
      int first;

      while (pending_data.size() > 0 && !halted) begin
        if (current_packet >= packets.size()) begin
          if (!final_pass) return;
          error($sformatf("output beat %h (tlast %0d) at cycle %0d matches no accepted packet",
                          pending_data[0], pending_last[0], pending_cycle[0]));
          halted = 1;
          return;
        end

        packet = packets[current_packet];
        if (!packet.complete && !final_pass) return;

        data = pending_data[0];
        last = pending_last[0];

        if (position == 0) begin
          live.delete();
          first = (packet.lowest_config > floor_config) ? packet.lowest_config : floor_config;
          for (int c = first; c <= packet.highest_config; c++) live.push_back(c);
          if (live.size() == 0) begin
            error($sformatf("packet %0d has no configuration left", packet.index));
            halted = 1;
            return;
          end
        end

        matching.delete();
        foreach (live[i]) begin
          candidate = expectation(packet, live[i]);
          if (position < candidate.beats.size() && candidate.beats[position] == data &&
              packet.lasts[position] == last)
            matching.push_back(live[i]);
        end

        if (matching.size() > 0) begin
          live = matching;
          position++;
          packet.delivered++;
          packet.delivery_cycles.push_back(pending_cycle[0]);
          delivered_beats++;
          void'(pending_data.pop_front());
          void'(pending_last.pop_front());
          void'(pending_cycle.pop_front());
          if (position == packet.beats.size()) finish_packet(packet, live[0]);
          continue;
        end

        if (packet.breakable && last && data == 64'h0) begin
          packet.closed_broken = 1;
          closing_beats++;
          void'(pending_data.pop_front());
          void'(pending_last.pop_front());
          void'(pending_cycle.pop_front());
          finish_packet(packet, (position > 0) ? live[0] : -1);
          continue;
        end

        if (packet.breakable && position == 0) begin
          packet.skipped = 1;
          skipped_packets++;
          current_packet++;
          continue;
        end

        candidate = expectation(packet, live[0]);
        error($sformatf("packet %0d beat %0d of %0d at cycle %0d: got %h tlast %0d, expected %h tlast %0d (configurations %0d..%0d%s)",
                        packet.index, position, packet.beats.size(), pending_cycle[0], data, last,
                        (position < candidate.beats.size()) ? candidate.beats[position] : 64'hx,
                        packet.lasts[position], live[0], live[live.size() - 1],
                        packet.breakable ? ", breakable" : ""));
        halted = 1;
        return;
      end
    endfunction

    // Every packet accepted must be fully delivered, closed or, if breakable, gone.
    function void final_check();
      process(1);
      for (int i = current_packet; i < packets.size(); i++) begin
        if (packets[i].breakable && (i != current_packet || position == 0)) begin
          packets[i].skipped = 1;
          skipped_packets++;
          continue;
        end
        error($sformatf("packet %0d: %0d of %0d beats delivered at the end of the run",
                        packets[i].index, (i == current_packet) ? position : 0,
                        packets[i].beats.size()));
      end
      current_packet = packets.size();
    endfunction

    function string summary();
      return $sformatf("packets %0d, beats accepted %0d, delivered %0d, closing %0d, skipped packets %0d, lost in reset %0d",
                       packets.size(), accepted_beats, delivered_beats, closing_beats,
                       skipped_packets, reset_lost_beats);
    endfunction

  endclass

endpackage
