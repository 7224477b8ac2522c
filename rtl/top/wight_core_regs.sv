// Register file of the core domain with the core side of the AHB bridge. An access arrives as a
// four-phase request whose address and write data the hclk side holds stable, and the core answers
// it once, keeping the read data in its own register until the request falls. The acknowledge and
// read data registers have no core reset, so an access that completed just before a core reset still
// ends OKAY. Memory commands are acknowledged only when their SRAM access is done, and while BIST
// holds the SRAMs they are refused at once with an error flag beside the acknowledge.
module wight_core_regs #(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              bridge_req,
  input  logic [15:0]       bridge_addr,
  input  logic              bridge_write,
  input  logic [31:0]       bridge_wdata,
  output logic              bridge_ack,
  output logic [31:0]       bridge_rdata,
  output logic              bridge_error,
  output logic              core_ready,
  output logic              irq_level,

  output logic              ctrl_run,
  output logic              ctrl_scrub,
  output logic              ctrl_rewrite,
  output logic [3:0]        threshold,
  output logic              cmd_abort,
  output logic              cmd_flush,
  output logic              cmd_health_clear,
  output logic              cmd_switch,
  output logic              cmd_load,
  output logic              cmd_load_retry,
  output logic [2:0]        cmd_ctx,
  output logic [7:0]        cmd_tiles,
  output logic              bist_start,
  output logic              mem_valid,
  output logic              active_dirty,

  input  logic [7:0]        dirty_clear,
  input  logic              stream_idle,

  output logic [3:0]        mem_start,
  output logic              mem_write,
  output logic              mem_raw,
  output logic [7:0]        mem_address,
  output logic [127:0]      mem_write_data,
  input  logic [3:0]        mem_done,
  input  logic [3:0][127:0] channel_word,
  input  logic [3:0]        channel_corrected,
  input  logic [3:0]        channel_uncorrectable,

  input  logic [2:0]        seq_state,
  input  logic              stopped,
  input  logic [2:0]        active_ctx,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_finished,
  input  logic [3:0]        bist_fail,
`ifdef WIGHT_CTX_W64
  input  logic [7:0]        bist_half_fail,
`endif
  input  logic              load_busy,
  input  logic              discarding,
  input  logic [47:0]       health,
  input  logic [47:0]       strikes,
  input  logic [23:0]       pair_alarm,
  input  logic [7:0]        unchecked,
  input  logic [7:0]        set_lost,

  input  logic [7:0]        truncate_dropped,
  input  logic              flow_broken,
  input  logic              discard_drop,
  input  logic              cut,
  input  logic [8:0]        cut_dropped,
  input  logic [8:0]        cut_broken,
  input  logic [8:0]        cut_suspect,
  input  logic [3:0]        ecc_corrected,
  input  logic [3:0]        ecc_uncorrectable,

  input  logic              mismatch,
  input  logic              drain_left,
  input  logic              load_wait,
  input  logic              demoted
);

  import wight_pkg::*;

  localparam logic [31:0] READY_WORD = CORE_READY_DELAY;
  localparam logic [31:0] CONTEXTS_WORD = NUM_CONTEXTS;
  localparam logic [4:0] READY_LAST = READY_WORD[4:0];
  localparam logic [3:0] CONTEXT_LIMIT = CONTEXTS_WORD[3:0];

  localparam logic [1:0] M_IDLE = 2'd0;
  localparam logic [1:0] M_WAIT = 2'd1;
  localparam logic [1:0] M_CHECK = 2'd2;

  logic           request_sync;
  logic           access;
  logic           write_access;
  logic           mem_command;
  logic           mem_refused;
  logic [4:0]     ready_count;

  logic [1:0]     mem_state;
  logic [1:0]     mem_channel;
  logic           mem_read;
  logic [9:0]     mem_addr_reg;
  logic [127:0]   mem_data;
  logic [1:0]     mem_status;
  logic [7:0]     encoded;
  logic           mem_finished;
  logic           mem_written;
  logic [2:0]     written_ctx;
  logic           written_context;
  logic [7:0]     dirty;
  logic           bist_allowed;

  logic           bist_refused;
  logic [NUM_IRQ-1:0] irq_status;
  logic [NUM_IRQ-1:0] irq_enable;
  logic [NUM_IRQ-1:0] irq_set;
  logic [NUM_IRQ-1:0] irq_next;
  logic [31:0]    dropped;
  logic [31:0]    broken;
  logic [31:0]    suspect;
  logic [31:0]    ecc_corr_count;
  logic [31:0]    ecc_uncorr_count;
  logic [4:0][9:0] increment;
  logic [4:0][9:0] increment_q;
  logic [4:0][32:0] counter;
  logic            counters_clear;
  logic [31:0]    read_value;


  // bridge
  wight_sync u_request_sync (
    .clk(clk),
    .async_in(bridge_req),
    .sync_out(request_sync)
  );

  assign access = request_sync && !bridge_ack && core_ready && (mem_state == M_IDLE);
  assign write_access = access && bridge_write;
  assign mem_refused = access && (bridge_addr == REG_MEM_CMD) && bist_busy;
  assign mem_command = write_access && (bridge_addr == REG_MEM_CMD) && (bridge_wdata[1:0] != 2'd0)
                       && !bist_busy;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      bridge_ack <= 1'b0;
    end else if ((access && !mem_command) || mem_finished) begin
      bridge_ack <= 1'b1;
    end
    if (access) begin
      bridge_error <= mem_refused;
    end
    if (access && !bridge_write) begin
      bridge_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= 5'd0;
      core_ready <= 1'b0;
    end else if (ready_count != READY_LAST) begin
      ready_count <= ready_count + 5'd1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // control and command registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      ctrl_scrub <= 1'b0;
      ctrl_rewrite <= 1'b0;
      threshold <= 4'd0;
      irq_enable <= '0;
      mem_addr_reg <= 10'd0;
      cmd_abort <= 1'b0;
      cmd_flush <= 1'b0;
      cmd_health_clear <= 1'b0;
      cmd_switch <= 1'b0;
      cmd_load <= 1'b0;
      cmd_load_retry <= 1'b0;
      cmd_ctx <= 3'd0;
      cmd_tiles <= 8'd0;
      bist_start <= 1'b0;
      bist_refused <= 1'b0;
      mem_valid <= 1'b0;
    end else begin
      cmd_abort <= 1'b0;
      cmd_flush <= 1'b0;
      cmd_health_clear <= 1'b0;
      cmd_switch <= 1'b0;
      cmd_load <= 1'b0;
      cmd_load_retry <= 1'b0;
      bist_start <= 1'b0;
      if (write_access) begin
        case (bridge_addr)
          REG_CTRL: begin
            ctrl_run <= bridge_wdata[0];
            ctrl_scrub <= bridge_wdata[1];
            ctrl_rewrite <= bridge_wdata[2];
          end
          REG_THRESHOLD: threshold <= bridge_wdata[3:0];
          REG_IRQ_ENABLE: irq_enable <= bridge_wdata[NUM_IRQ-1:0];
          REG_MEM_ADDR: mem_addr_reg <= bridge_wdata[9:0];
          REG_CMD: begin
            cmd_abort <= bridge_wdata[0];
            cmd_flush <= bridge_wdata[1];
            cmd_health_clear <= bridge_wdata[2];
            cmd_switch <= bridge_wdata[4];
            cmd_load <= bridge_wdata[5];
            cmd_load_retry <= bridge_wdata[7];
            cmd_ctx <= bridge_wdata[18:16];
            cmd_tiles <= bridge_wdata[31:24];
            if (bridge_wdata[6] && !bist_busy) begin
              mem_valid <= 1'b1;
            end
            if (bridge_wdata[3]) begin
              if (bist_allowed) begin
                bist_start <= 1'b1;
                bist_refused <= 1'b0;
                mem_valid <= 1'b0;
              end else begin
                bist_refused <= 1'b1;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // BIST starts with the array off or resetting, and in RUN only with the stream idle.
  assign bist_allowed = !bist_busy && ((seq_state == SEQ_OFF) || (seq_state == SEQ_POWER_UP)
                                       || (seq_state == SEQ_RESET)
                                       || ((seq_state == SEQ_RUN) && stream_idle && !load_busy));

  // Dirty flag of each context, set once an AHB write to one of its words has reached the SRAM. A
  // set wins over a load's clear in the same cycle, because that load may have read the old word.
  assign mem_written = (mem_state == M_WAIT) && mem_done[mem_channel] && mem_write;
  assign written_ctx = mem_address[4:2];
  assign written_context = (mem_address[7:6] == 2'd0) && (mem_address[1:0] != 2'd3)
                           && ({1'b0, written_ctx} < CONTEXT_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 8'd0;
    end else if (bist_start) begin
      dirty <= 8'hFF;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (mem_written && written_context && (written_ctx == c[2:0])) begin
          dirty[c] <= 1'b1;
        end else if (dirty_clear[c]) begin
          dirty[c] <= 1'b0;
        end
      end
    end
  end

  assign active_dirty = dirty[active_ctx];

  // memory commands
  wight_secded_enc u_enc (
    .data(mem_data[119:0]),
    .check_bits(encoded)
  );

  assign mem_write_data = mem_raw ? mem_data : {encoded, mem_data[119:0]};
  assign mem_finished = ((mem_state == M_WAIT) && mem_done[mem_channel] && (mem_write || mem_raw))
                        || (mem_state == M_CHECK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_state <= M_IDLE;
      mem_channel <= 2'd0;
      mem_start <= 4'd0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
      mem_raw <= 1'b0;
      mem_address <= 8'd0;
      mem_status <= 2'd0;
    end else begin
      mem_start <= 4'd0;
      case (mem_state)
        M_IDLE: begin
          if (mem_command) begin
            mem_channel <= mem_addr_reg[9:8];
            mem_start[mem_addr_reg[9:8]] <= 1'b1;
            mem_write <= bridge_wdata[1];
            mem_read <= !bridge_wdata[1];
            mem_raw <= bridge_wdata[2];
            mem_address <= mem_addr_reg[7:0];
            mem_state <= M_WAIT;
          end
        end
        M_WAIT: begin
          if (mem_done[mem_channel]) begin
            if (mem_read && !mem_raw) begin
              mem_status <= {channel_uncorrectable[mem_channel], channel_corrected[mem_channel]};
              mem_state <= M_CHECK;
            end else begin
              mem_state <= M_IDLE;
            end
          end
        end
        default: begin
          mem_state <= M_IDLE;
        end
      endcase
    end
  end

  // The check bits of an ECC read are recomputed from the corrected data one cycle after it lands,
  // except on an uncorrectable word, which is returned raw.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_data <= '0;
    end else if ((mem_state == M_WAIT) && mem_done[mem_channel] && mem_read) begin
      mem_data <= channel_word[mem_channel];
    end else if ((mem_state == M_CHECK) && !mem_status[1]) begin
      mem_data[127:120] <= encoded;
    end else if (write_access) begin
      case (bridge_addr)
        REG_MEM_DATA0: mem_data[31:0] <= bridge_wdata;
        REG_MEM_DATA1: mem_data[63:32] <= bridge_wdata;
        REG_MEM_DATA2: mem_data[95:64] <= bridge_wdata;
        REG_MEM_DATA3: mem_data[127:96] <= bridge_wdata;
        default: begin
        end
      endcase
    end
  end

  // interrupts
  always_comb begin
    irq_set = '0;
    irq_set[IRQ_MISMATCH] = mismatch;
    irq_set[IRQ_SET_LOST] = |set_lost;
    irq_set[IRQ_PAIR_ALARM] = |pair_alarm;
    irq_set[IRQ_ECC_UNCORR] = |ecc_uncorrectable;
    irq_set[IRQ_CUT] = cut;
    irq_set[IRQ_DRAIN_DONE] = drain_left;
    irq_set[IRQ_BIST_DONE] = bist_finished;
    irq_set[IRQ_LOAD_WAIT] = load_wait;
    irq_set[IRQ_DEMOTED] = demoted;
    irq_set[IRQ_BROKEN] = flow_broken || (cut && (cut_broken != 9'd0));
    irq_next = irq_status;
    if (write_access && (bridge_addr == REG_IRQ_STATUS)) begin
      irq_next = irq_next & ~bridge_wdata[NUM_IRQ-1:0];
    end
    irq_next = irq_next | irq_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= irq_next;
      irq_level <= |(irq_next & irq_enable);
    end
  end

  // Saturating counters. Increments are registered first, and a counter keeps its carry out as a
  // sticky bit that reads as all ones, so no 32-bit select follows the adder.
  always_comb begin
    increment[0] = {2'd0, truncate_dropped} + {9'd0, discard_drop} + (cut ? {1'd0, cut_dropped} : 10'd0);
    increment[1] = {9'd0, flow_broken} + (cut ? {1'd0, cut_broken} : 10'd0);
    increment[2] = cut ? {1'd0, cut_suspect} : 10'd0;
    increment[3] = 10'd0;
    increment[4] = 10'd0;
    for (int c = 0; c < 4; c++) begin
      increment[3] = increment[3] + {9'd0, ecc_corrected[c]};
      increment[4] = increment[4] + {9'd0, ecc_uncorrectable[c]};
    end
  end

  assign counters_clear = write_access && (bridge_addr == REG_CMD) && bridge_wdata[8];

  // A clear keeps the events of its own cycle, which arrive one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counters_clear) begin
      counter <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        if (!counter[k][32]) begin
          counter[k] <= counter[k] + {23'd0, increment_q[k]};
        end
      end
    end
  end

  always_comb begin
    dropped = counter[0][32] ? 32'hFFFF_FFFF : counter[0][31:0];
    broken = counter[1][32] ? 32'hFFFF_FFFF : counter[1][31:0];
    suspect = counter[2][32] ? 32'hFFFF_FFFF : counter[2][31:0];
    ecc_corr_count = counter[3][32] ? 32'hFFFF_FFFF : counter[3][31:0];
    ecc_uncorr_count = counter[4][32] ? 32'hFFFF_FFFF : counter[4][31:0];
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (bridge_addr)
      REG_CTRL: read_value = {29'd0, ctrl_rewrite, ctrl_scrub, ctrl_run};
      REG_THRESHOLD: read_value = {28'd0, threshold};
      REG_STATUS: read_value = {19'd0, discarding, bist_refused, active_ctx, load_busy, bist_busy,
                                active_dirty, mem_valid, stopped, seq_state};
      REG_IRQ_STATUS: read_value = {22'd0, irq_status};
      REG_IRQ_ENABLE: read_value = {22'd0, irq_enable};
      REG_DROPPED: read_value = dropped;
      REG_BROKEN: read_value = broken;
      REG_SUSPECT: read_value = suspect;
      REG_ECC_CORR: read_value = ecc_corr_count;
      REG_ECC_UNCORR: read_value = ecc_uncorr_count;
      REG_HEALTH0: read_value = health[31:0];
      REG_HEALTH1: read_value = {16'd0, health[47:32]};
      REG_PAIR_ALARM: read_value = {8'd0, pair_alarm};
      REG_UNCHECKED: read_value = {16'd0, set_lost, unchecked};
`ifdef WIGHT_CTX_W64
      REG_BIST_STATUS: read_value = {16'd0, bist_half_fail, bist_fail, 3'd0, bist_done};
`else
      REG_BIST_STATUS: read_value = {24'd0, bist_fail, 3'd0, bist_done};
`endif
      REG_STRIKES0: read_value = strikes[31:0];
      REG_STRIKES1: read_value = {16'd0, strikes[47:32]};
      REG_MEM_ADDR: read_value = {22'd0, mem_addr_reg};
      REG_MEM_STATUS: read_value = {30'd0, mem_status};
      REG_MEM_DATA0: read_value = mem_data[31:0];
      REG_MEM_DATA1: read_value = mem_data[63:32];
      REG_MEM_DATA2: read_value = mem_data[95:64];
      REG_MEM_DATA3: read_value = mem_data[127:96];
      default: read_value = 32'd0;
    endcase
  end

  // The bridge's address, write flag and write data must hold while the core can take the
  // request: from the slave's request on, through the synchronizer, until the acknowledge.
  // At most one hclk edge falls between two clk_core edges, so the request seen at the last
  // edge covers an hclk edge that has just dropped it.
`ifndef SYNTHESIS
  bit          reset_seen = 1'b0;
  logic        request_q = 1'b0;
  logic [48:0] bridge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(core_ready && (request_q || request_sync) && !bridge_ack)
              || ({bridge_addr, bridge_write, bridge_wdata} === bridge_q));
    end
    request_q <= bridge_req;
    bridge_q <= {bridge_addr, bridge_write, bridge_wdata};
  end
`endif

endmodule
