// Context memory channel of one column: owns its SRAM and the cfg ports of the column's two tiles.
// It reads context words for loads and background rewrites, corrects them and sends each to its tile
// in four beats, scrubs one word every 64 idle cycles, and serves the AHB memory commands and the
// BIST. The SRAM goes to the BIST first, then AHB, loads and scrubbing, and a scrub keeps the SRAM
// from its read to its write-back so that no newer word is overwritten by the stale copy. An
// uncorrectable word ends a load here, or is skipped in a strike reload and a background rewrite.
module wight_ctx_channel (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             live,
  input  logic             run,
  input  logic [2:0]       active_ctx,
  input  logic             rewrite_enable,
  input  logic             scrub_enable,

  input  logic             job_start,
  input  logic [2:0]       job_ctx_first,
  input  logic [2:0]       job_ctx_last,
  input  logic [1:0]       job_rows,
  input  logic             job_words,
  input  logic             job_stop,
  input  logic             job_cancel,
  input  logic             job_command,
  input  logic [1:0]       job_command_beat,
  input  logic [8:0]       job_command_data,
  output logic             job_busy,
  output logic             job_error,

  input  logic             mem_start,
  input  logic             mem_write,
  input  logic             mem_raw,
  input  logic [7:0]       mem_address,
  input  logic [127:0]     mem_write_data,
  output logic             mem_done,
  output logic [127:0]     word,
  output logic             word_corrected,
  output logic             word_uncorrectable,

  input  logic             bist_hold,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_address,
  input  logic             bist_pattern,
  output logic             bist_ready,

  output logic             sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_address,
  output logic [127:0]     sram_write_data,
  input  logic [127:0]     sram_read_data,

  output logic [1:0]       cfg_valid,
  output logic [6:0]       cfg_addr,
  output logic [31:0]      cfg_data,

  output logic             ecc_corrected,
  output logic             ecc_uncorrectable
);

  import wight_pkg::*;

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_READ = 3'd1;
  localparam logic [2:0] S_CAPTURE = 3'd2;
  localparam logic [2:0] S_SEND = 3'd3;
  localparam logic [2:0] S_WRITE_BACK = 3'd4;
  localparam logic [2:0] S_MEM_WRITE = 3'd5;
  localparam logic [2:0] S_CORRECT = 3'd6;
  localparam logic [2:0] S_CHECK = 3'd7;

  localparam logic [1:0] K_LOAD = 2'd0;
  localparam logic [1:0] K_REWRITE = 2'd1;
  localparam logic [1:0] K_SCRUB = 2'd2;
  localparam logic [1:0] K_MEM = 2'd3;

  localparam logic [1:0] W_ZERO = 2'd0;
  localparam logic [1:0] W_ONES = 2'd1;
  localparam logic [1:0] W_MEM = 2'd2;
  localparam logic [1:0] W_WORD = 2'd3;

  logic [2:0]   state;
  logic [1:0]   kind;
  logic [1:0]   beat;
  logic [1:0]   write_select;
  logic         word_clk;
  logic [127:0] corrected;
  logic         single_error;
  logic         double_error;

  logic         current_row;
  logic [2:0]   current_ctx;
  logic [1:0]   current_part;

  logic         job_active;
  logic         job_in_words;
  logic         job_stop_q;
  logic [2:0]   job_ctx;
  logic [2:0]   job_last;
  logic [1:0]   job_rows_q;
  logic         job_row;
  logic [1:0]   job_part;
  logic         job_command_q;
  logic [1:0]   job_beat_q;
  logic [8:0]   job_data_q;
  logic         job_advance;
  logic         job_skip;
  logic         command_slot;

  logic         mem_pending;
  logic         mem_write_q;
  logic         mem_raw_q;
  logic [7:0]   mem_address_q;

  logic         quiet;
  logic [5:0]   rewrite_timer;
  logic         rewrite_due;
  logic         rewrite_row;
  logic [1:0]   rewrite_part;
  logic [5:0]   scrub_timer;
  logic         scrub_due;
  logic [7:0]   scrub_address;

  logic [31:0]  beat_data;
  logic         hold_q;

  // SRAM write data
  always_comb begin
    case (write_select)
      W_ZERO: sram_write_data = '0;
      W_ONES: sram_write_data = '1;
      W_MEM: sram_write_data = mem_write_data;
      default: sram_write_data = word;
    endcase
  end

  // The SRAM's clock-to-output leaves no time to correct on the way in, so a read word is
  // captured raw and corrected in place one cycle later. The error flags act a cycle after that.
  wight_secded_dec u_dec (
    .codeword(word),
    .corrected(corrected),
    .single_error(single_error),
    .double_error(double_error)
  );

  wight_icg u_word_gate (
    .clk(clk),
    .enable((state == S_CAPTURE) || ((state == S_CORRECT) && !((kind == K_MEM) && mem_raw_q))),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (state == S_CAPTURE) begin
      word <= sram_read_data;
    end else begin
      word <= corrected;
      word_corrected <= single_error;
      word_uncorrectable <= double_error;
    end
  end

  // The BIST starts once every channel has registered its hold while idle, and from then on a
  // channel only passes the BIST's accesses to its SRAM.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= bist_hold;
    end
  end

  assign bist_ready = hold_q && (state == S_IDLE);
  assign job_busy = job_active || ((kind == K_LOAD) && (state != S_IDLE));
  assign quiet = (state == S_IDLE) && !mem_pending && !job_active && !hold_q;
  assign job_skip = (state == S_CHECK) && (kind == K_LOAD) && word_uncorrectable && !job_stop_q;
  assign job_advance = ((state == S_SEND) && (beat == 2'd3) && (kind == K_LOAD)) || job_skip;
  assign command_slot = (state == S_IDLE) && job_active && !job_in_words && !mem_pending && !hold_q;

  // job iterator: contexts, then rows, then the three parts of a context
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      job_active <= 1'b0;
      job_in_words <= 1'b0;
      job_stop_q <= 1'b0;
      job_ctx <= 3'd0;
      job_last <= 3'd0;
      job_rows_q <= 2'd0;
      job_row <= 1'b0;
      job_part <= 2'd0;
      job_command_q <= 1'b0;
      job_beat_q <= 2'd0;
      job_data_q <= 9'd0;
      job_error <= 1'b0;
    end else if (job_start) begin
      job_error <= 1'b0;
      if (job_rows != 2'd0) begin
        job_active <= 1'b1;
        job_in_words <= job_words;
        job_stop_q <= job_stop;
        job_ctx <= job_ctx_first;
        job_last <= job_ctx_last;
        job_rows_q <= job_rows;
        job_row <= !job_rows[0];
        job_part <= 2'd0;
        job_command_q <= job_command;
        job_beat_q <= job_command_beat;
        job_data_q <= job_command_data;
      end
    end else if ((state == S_CHECK) && (kind == K_LOAD) && word_uncorrectable && job_stop_q) begin
      job_active <= 1'b0;
      job_error <= 1'b1;
    end else if (job_cancel) begin
      job_active <= 1'b0;
    end else if (job_advance) begin
      if (job_part != 2'd2) begin
        job_part <= job_part + 2'd1;
      end else begin
        job_part <= 2'd0;
        if (!job_row && job_rows_q[1]) begin
          job_row <= 1'b1;
        end else begin
          job_row <= !job_rows_q[0];
          if (job_ctx == job_last) begin
            job_in_words <= 1'b0;
            job_active <= job_command_q;
          end else begin
            job_ctx <= job_ctx + 3'd1;
          end
        end
      end
    end else if (command_slot) begin
      job_active <= 1'b0;
    end
  end

  // AHB memory command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_pending <= 1'b0;
      mem_write_q <= 1'b0;
      mem_raw_q <= 1'b0;
      mem_address_q <= 8'd0;
    end else if (mem_start) begin
      mem_pending <= 1'b1;
      mem_write_q <= mem_write;
      mem_raw_q <= mem_raw;
      mem_address_q <= mem_address;
    end else if ((state == S_IDLE) && !hold_q) begin
      mem_pending <= 1'b0;
    end
  end

  // background rewrite and scrub timers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_timer <= 6'd0;
      rewrite_due <= 1'b0;
      rewrite_row <= 1'b0;
      rewrite_part <= 2'd0;
      scrub_timer <= 6'd0;
      scrub_due <= 1'b0;
      scrub_address <= 8'd0;
    end else begin
      if (!rewrite_enable || !run || !live) begin
        rewrite_timer <= 6'd0;
        rewrite_due <= 1'b0;
      end else if (quiet && rewrite_due) begin
        rewrite_due <= 1'b0;
        if (rewrite_part != 2'd2) begin
          rewrite_part <= rewrite_part + 2'd1;
        end else begin
          rewrite_part <= 2'd0;
          rewrite_row <= !rewrite_row;
        end
      end else if (quiet) begin
        rewrite_timer <= rewrite_timer + 6'd1;
        if (rewrite_timer == 6'd63) begin
          rewrite_due <= 1'b1;
        end
      end

      if (!scrub_enable) begin
        scrub_timer <= 6'd0;
        scrub_due <= 1'b0;
      end else if (quiet && scrub_due && !rewrite_due) begin
        scrub_due <= 1'b0;
        scrub_address <= scrub_address + 8'd1;
      end else if (quiet) begin
        scrub_timer <= scrub_timer + 6'd1;
        if (scrub_timer == 6'd63) begin
          scrub_due <= 1'b1;
        end
      end
    end
  end

  // SRAM sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      kind <= K_LOAD;
      beat <= 2'd0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_address <= 8'd0;
      write_select <= W_ZERO;
      current_row <= 1'b0;
      current_ctx <= 3'd0;
      current_part <= 2'd0;
      mem_done <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      mem_done <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;

      case (state)
        S_IDLE: begin
          beat <= 2'd0;
          if (hold_q) begin
            sram_ce <= bist_ce;
            sram_we <= bist_we;
            sram_address <= bist_address;
            write_select <= bist_pattern ? W_ONES : W_ZERO;
          end else if (mem_pending) begin
            kind <= K_MEM;
            sram_ce <= 1'b1;
            sram_we <= mem_write_q;
            sram_address <= mem_address_q;
            write_select <= W_MEM;
            state <= mem_write_q ? S_MEM_WRITE : S_READ;
          end else if (job_active && job_in_words) begin
            kind <= K_LOAD;
            sram_ce <= 1'b1;
            sram_address <= {2'd0, job_row, job_ctx, job_part};
            current_row <= job_row;
            current_ctx <= job_ctx;
            current_part <= job_part;
            state <= S_READ;
          end else if (!job_active && rewrite_due) begin
            kind <= K_REWRITE;
            sram_ce <= 1'b1;
            sram_address <= {2'd0, rewrite_row, active_ctx, rewrite_part};
            current_row <= rewrite_row;
            current_ctx <= active_ctx;
            current_part <= rewrite_part;
            state <= S_READ;
          end else if (!job_active && scrub_due) begin
            kind <= K_SCRUB;
            sram_ce <= 1'b1;
            sram_address <= scrub_address;
            state <= S_READ;
          end
        end

        S_READ: begin
          state <= S_CAPTURE;
        end

        S_CAPTURE: begin
          state <= S_CORRECT;
        end

        S_CORRECT: begin
          if (kind == K_MEM) begin
            mem_done <= 1'b1;
            state <= S_IDLE;
          end else begin
            state <= S_CHECK;
          end
        end

        S_CHECK: begin
          if (word_uncorrectable) begin
            ecc_uncorrectable <= 1'b1;
            state <= S_IDLE;
          end else begin
            ecc_corrected <= word_corrected;
            if (kind == K_SCRUB) begin
              if (word_corrected) begin
                sram_ce <= 1'b1;
                sram_we <= 1'b1;
                write_select <= W_WORD;
                state <= S_WRITE_BACK;
              end else begin
                state <= S_IDLE;
              end
            end else begin
              state <= S_SEND;
            end
          end
        end

        S_SEND: begin
          beat <= beat + 2'd1;
          if (beat == 2'd3) begin
            state <= S_IDLE;
          end
        end

        S_MEM_WRITE: begin
          mem_done <= 1'b1;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // cfg ports, parked while the array is off
  always_comb begin
    case (beat)
      2'd0: beat_data = word[31:0];
      2'd1: beat_data = word[63:32];
      2'd2: beat_data = word[95:64];
      default: beat_data = {8'd0, word[119:96]};
    endcase
  end

  always_ff @(posedge clk) begin
    cfg_valid <= 2'b00;
    cfg_addr <= '0;
    cfg_data <= '0;
    if (live && (state == S_SEND)) begin
      cfg_valid[current_row] <= 1'b1;
      cfg_addr <= {current_ctx, current_part, beat};
      cfg_data <= beat_data;
    end else if (live && command_slot && job_command_q) begin
      cfg_valid <= job_rows_q;
      cfg_addr <= {3'd0, PART_COMMAND, job_beat_q};
      cfg_data <= {23'd0, job_data_q};
    end
  end

  // checks from the first reset on, as in wight_stream_out
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(job_start && job_active));
      assert (!(mem_start && mem_pending));
      assert (!(hold_q && !bist_hold && (state != S_IDLE)));
    end
  end
`endif

endmodule
