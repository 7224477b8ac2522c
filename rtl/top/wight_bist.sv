// March C- BIST of the four context SRAMs at once, on raw 128-bit words.
// It first holds the channels until each has stopped, then walks the six march elements
// (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) over all 256 words. A read
// returns three cycles after issue, through the channel's SRAM input register and the SRAM.
// With WIGHT_CTX_W64 each SRAM is two 64-bit halves, which are compared and flagged on their own.
module wight_bist (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start,
  input  logic [3:0]      channel_ready,
  input  logic [3:0][127:0] read_data,

  output logic            hold,
  output logic            sram_ce,
  output logic            sram_we,
  output logic [7:0]      sram_address,
  output logic            pattern,

  output logic            busy,
  output logic            done,
  output logic            finished,
`ifdef WIGHT_CTX_W64
  output logic [7:0]      half_fail,
`endif
  output logic [3:0]      fail
);

  localparam logic [1:0] S_IDLE = 2'd0;
  localparam logic [1:0] S_HOLD = 2'd1;
  localparam logic [1:0] S_MARCH = 2'd2;
  localparam logic [1:0] S_TAIL = 2'd3;

  logic [1:0] state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic [1:0] tail_count;
  logic       element_reads;
  logic       element_writes;
  logic       read_value;
  logic       write_value;
  logic       element_down;
  logic       issue_read;
  logic       last_op;
  logic       last_address;
  logic [2:0] compare_valid;
  logic [2:0] compare_value;

  // march elements
  always_comb begin
    element_reads = (element != 3'd0);
    element_writes = (element != 3'd5);
    read_value = (element == 3'd2) || (element == 3'd4);
    write_value = (element == 3'd1) || (element == 3'd3);
    element_down = (element == 3'd3) || (element == 3'd4);
  end

  assign issue_read = element_reads && !second_op;
  assign last_op = !element_writes || second_op || !element_reads;
  assign last_address = element_down ? (address == 8'd0) : (address == 8'd255);

  assign busy = (state != S_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      tail_count <= 2'd0;
      hold <= 1'b0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_address <= 8'd0;
      pattern <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            done <= 1'b0;
            hold <= 1'b1;
            state <= S_HOLD;
          end
        end

        S_HOLD: begin
          element <= 3'd0;
          address <= 8'd0;
          second_op <= 1'b0;
          if (channel_ready == 4'hF) begin
            state <= S_MARCH;
          end
        end

        S_MARCH: begin
          sram_ce <= 1'b1;
          sram_we <= !issue_read;
          sram_address <= address;
          pattern <= write_value;
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= element_down ? (address - 8'd1) : (address + 8'd1);
            end else if (element == 3'd5) begin
              tail_count <= 2'd0;
              state <= S_TAIL;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
            end
          end
        end

        default: begin
          tail_count <= tail_count + 2'd1;
          if (tail_count == 2'd3) begin
            hold <= 1'b0;
            done <= 1'b1;
            finished <= 1'b1;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

`ifdef WIGHT_CTX_W64
  // read compare per half, three cycles behind the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 3'b000;
      compare_value <= 3'b000;
      half_fail <= 8'd0;
    end else begin
      compare_valid <= {compare_valid[1:0], (state == S_MARCH) && issue_read};
      compare_value <= {compare_value[1:0], read_value};
      if ((state == S_IDLE) && start) begin
        half_fail <= 8'd0;
      end else if (compare_valid[2]) begin
        for (int c = 0; c < 4; c++) begin
          for (int k = 0; k < 2; k++) begin
            if (compare_value[2] ? !(&read_data[c][64*k +: 64]) : (|read_data[c][64*k +: 64])) begin
              half_fail[2*c + k] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // a memory fails when either half does
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fail[c] = half_fail[2*c] || half_fail[2*c + 1];
    end
  end
`else
  // read compare, three cycles behind the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 3'b000;
      compare_value <= 3'b000;
      fail <= 4'd0;
    end else begin
      compare_valid <= {compare_valid[1:0], (state == S_MARCH) && issue_read};
      compare_value <= {compare_value[1:0], read_value};
      if ((state == S_IDLE) && start) begin
        fail <= 4'd0;
      end else if (compare_valid[2]) begin
        for (int c = 0; c < 4; c++) begin
          if (compare_value[2] ? !(&read_data[c]) : (|read_data[c])) begin
            fail[c] <= 1'b1;
          end
        end
      end
    end
  end
`endif

  // checks from the first reset on, as in wight_stream_out
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(start && busy));
    end
  end
`endif

endmodule
