// Stream input: port capture, four-beat input buffer, discarding of broken packets, commit data pipe.
// A beat is captured straight from the port, waits in the buffer until the flow controller commits it,
// and then rides a free-running pipe that keeps it in step with the advance pipeline. While a broken
// packet is discarded, the buffer drains one beat per cycle up to and including its tlast beat, and
// outside RUN the port takes the rest of that packet but nothing after its tlast.
module wight_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        accept_enable,
  input  logic        commit,
  input  logic        discard_start,

  output logic        head_valid,
  output logic        head_last,
  output logic        discarding,
  output logic        discard_drop,
  output logic [64:0] commit_word
);

  logic        ready_q;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic        capture_last;

  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop;
  logic        discard_pop;
  logic        discard_next;
  logic [3:0]  held;
  logic        last_held;
  logic        seeking_last;
  logic [3:0][64:0] entries;
  logic [63:0] head_data;

  logic [3:0][64:0] pipe_q;

  // The port ready falls with a reset synchronizer's output, which asserts asynchronously. The ready
  // register itself only rises after the core reset has ended.
  assign s_axis_tready = ready_q && port_rst_n;

  // port capture
  always_ff @(posedge clk) begin
    capture_data <= s_axis_tdata;
    capture_last <= s_axis_tlast;
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= s_axis_tvalid && ready_q;
    end
  end

  // buffer entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_q;

    wight_icg u_entry_gate (
      .clk(clk),
      .enable(capture_valid && (write_ptr == i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {capture_last, capture_data};
    end

    assign entries[i] = entry_q;
  end

  assign head_valid = (count != 3'd0);
  assign head_data = entries[read_ptr][63:0];
  assign head_last = entries[read_ptr][64];

  // discarding
  assign discard_pop = discarding && head_valid;
  assign pop = commit || discard_pop;
  assign discard_drop = discard_pop;
  assign discard_next = (discarding || discard_start) && !(discard_pop && head_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else begin
      discarding <= discard_next;
    end
  end

  // The broken packet's beats are the oldest in the buffer, so its tlast is the first one held. The
  // held entries come from the pointers alone, which keeps the commit decision off this path.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      held[i] = ({1'b0, 2'(i) - read_ptr} < count) && entries[i][64];
    end
  end

  assign last_held = (held != 4'd0) || (capture_valid && capture_last);
  assign seeking_last = (discarding || discard_start) && !last_held;

  // pointers
  assign count_next = count + {2'd0, capture_valid} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (capture_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count_next;
    end
  end

  // Ready assumes a beat arrives in every cycle it is offered and none leaves, so the buffer never
  // overflows while its only input is a register, and the commit decision stays off this path.
  // Outside RUN a discard raises ready only every second cycle. The port's tlast is kept off the
  // ready register's input for timing, so ready stays low in the cycle after a beat until that beat
  // is seen not to be the broken packet's tlast.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (accept_enable || (seeking_last && !ready_q))
                 && ({1'b0, count} + {3'd0, capture_valid} + {3'd0, ready_q} <= 4'd3);
    end
  end

  // Commit data pipe. The data of a flush step is zeroed one stage in, behind the registered valid.
  always_ff @(posedge clk) begin
    pipe_q[0] <= {commit, head_data};
    pipe_q[1] <= {pipe_q[0][64], pipe_q[0][63:0] & {64{pipe_q[0][64]}}};
    pipe_q[2] <= pipe_q[1];
    pipe_q[3] <= pipe_q[2];
  end

  assign commit_word = pipe_q[3];

  // checks from the first reset on, as in wight_stream_out
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(capture_valid && !pop && count == 3'd4));
      assert (!(commit && (!head_valid || discarding)));
    end
  end
`endif

endmodule
