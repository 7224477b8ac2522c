// Stream output: lane FIFOs, tlast FIFO, output assembler with a skid register, closing beats and the
// suspect window. A returned word enters its lane FIFO on an advance step, and a beat leaves once
// every lane holds a word, with the tlast flag of the oldest committed beat. The pop decision uses only
// registered state, so m_axis_tready reaches just the output register's clock gate. A cut empties
// everything behind the presented beat and queues one closing beat for every packet it broke.
module wight_stream_out (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            adv,
  input  logic [3:0][16:0] return_word,

  input  logic            tlast_push,
  input  logic            tlast_value,

  input  logic            hold_output,
  input  logic            truncate,
  input  logic            truncate_drops_last,
  input  logic            closing_request,
  input  logic            cut,
  input  logic            packet_unclosed,

  output logic [63:0]     m_axis_tdata,
  output logic            m_axis_tvalid,
  output logic            m_axis_tlast,
  input  logic            m_axis_tready,

  output logic [3:0]      lane_push,
  output logic [3:0][4:0] lane_count,
  output logic [7:0]      tlast_count,
  output logic            closing_pending,
  output logic [7:0]      truncate_dropped,
  output logic [8:0]      cut_dropped,
  output logic [8:0]      cut_broken,
  output logic [8:0]      cut_suspect
);

  localparam int WINDOW = wight_pkg::HOLD_OFF_CYCLES;
  localparam logic [31:0] WINDOW_WORD = WINDOW;
  localparam logic [8:0] WINDOW_FULL = WINDOW_WORD[8:0];

  logic [3:0][15:0] lane_head;
  logic [3:0]       lane_ready;
  logic [4:0]       shortest;
  logic [4:0]       shortest_q;
  logic [3:0][4:0]  lane_excess;
  logic [7:0]       tlast_excess;
  logic             head_last;
  logic [7:0]       last_count;
  logic             pop;
  logic             closing_push;
  logic [8:0]       closing_count;
  logic             fifo_push_last;
  logic             fifo_push;

  logic [63:0]      skid_data;
  logic             skid_last;
  logic             skid_valid;
  logic             transfer;
  logic             transfer_q;
  logic             tlast_push_q;
  logic             tlast_value_q;
  logic             out_clk;
  logic             skid_clk;

  logic             window_clk;
  logic [WINDOW-1:0] window_q;
  logic [8:0]       window_count;
  logic [8:0]       shift_count;
  logic             window_shift;
  logic             window_leaving;

  // Words beyond the shortest lane, which a truncation drops, and the committed beats beyond it, which
  // are the dropped ones. The output holds still from the cycle before, so the registered shortest
  // count is still right when the truncation comes.
  always_comb begin
    shortest = lane_count[0];
    for (int c = 1; c < 4; c++) begin
      if (lane_count[c] < shortest) begin
        shortest = lane_count[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    shortest_q <= shortest;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lane_excess[c] = lane_count[c] - shortest_q;
    end
    tlast_excess = (tlast_count > {3'd0, shortest_q}) ? (tlast_count - {3'd0, shortest_q}) : 8'd0;
  end

  assign truncate_dropped = truncate ? tlast_excess : 8'd0;

  // lane FIFOs
  for (genvar c = 0; c < 4; c++) begin : g_lane
    assign lane_push[c] = adv && return_word[c][wight_pkg::VALID_BIT] && !cut;
    assign lane_ready[c] = (lane_count[c] != 5'd0);

    wight_lane_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(lane_push[c] || closing_push),
      .push_data(return_word[c][15:0] & {16{!closing_push}}),
      .pop(pop),
      .empty_all(cut),
      .truncate(truncate),
      .drop_count(lane_excess[c]),
      .head(lane_head[c]),
      .count(lane_count[c])
    );
  end

  // tlast FIFO. A commit's flag is written one cycle late, so the commit decision does not fan out to
  // the whole FIFO, and the flow controller leaves room for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlast_push_q <= 1'b0;
      tlast_value_q <= 1'b0;
    end else begin
      tlast_push_q <= tlast_push;
      tlast_value_q <= tlast_value;
    end
  end

  assign fifo_push = tlast_push_q || closing_push;
  assign fifo_push_last = tlast_value_q || closing_push;

  wight_tlast_fifo u_tlast_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(fifo_push),
    .push_last(fifo_push_last),
    .pop(pop),
    .empty_all(cut),
    .truncate(truncate),
    .drop_count(tlast_excess),
    .truncate_drops_last(truncate_drops_last),
    .head_last(head_last),
    .count(tlast_count),
    .last_count(last_count)
  );

  // closing beats
  assign closing_pending = (closing_count != 9'd0);
  assign closing_push = closing_pending && !cut && !hold_output && (tlast_count != 8'd128)
                        && (lane_count[0] != 5'd16) && (lane_count[1] != 5'd16)
                        && (lane_count[2] != 5'd16) && (lane_count[3] != 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing_count <= 9'd0;
    end else if (cut) begin
      closing_count <= closing_count + cut_broken + {8'd0, closing_request};
    end else begin
      closing_count <= closing_count + {8'd0, closing_request} - {8'd0, closing_push};
    end
  end

  // cut accounting, including a flag still on its way into the FIFO
  assign cut_broken = {1'b0, last_count} + {8'd0, skid_valid && skid_last} + {8'd0, packet_unclosed}
                      + {8'd0, tlast_push_q && tlast_value_q};
  assign cut_dropped = {1'b0, tlast_count} + {8'd0, skid_valid} + {8'd0, tlast_push_q};
  assign cut_suspect = window_count + {8'd0, transfer_q} + {8'd0, m_axis_tvalid};

  // output assembler
  assign pop = (&lane_ready) && (tlast_count != 8'd0) && !skid_valid && !cut && !hold_output;
  assign transfer = m_axis_tvalid && m_axis_tready;

  // The port ready reaches only the output register's clock gate and two control flip-flops,
  // because its input delay leaves too little of the cycle for a wide enable. The skid register
  // takes every popped beat and keeps it only when the output register is held.
  wight_icg u_out_gate (
    .clk(clk),
    .enable(!m_axis_tvalid || m_axis_tready),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      m_axis_tdata <= skid_data;
    end else begin
      m_axis_tdata <= lane_head;
    end
  end

  // tlast is a control output, so it is known from reset on; the data needs no reset.
  // The head flag is taken only with a popped beat. An idle output register is clocked every
  // cycle, and the head of an empty tlast FIFO is a slot that may never have been written.
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (skid_valid) begin
      m_axis_tlast <= skid_last;
    end else begin
      m_axis_tlast <= head_last && pop;
    end
  end

  wight_icg u_skid_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= lane_head;
    skid_last <= head_last;
  end

  // A cut drops the skid beat, so only the beat already presented completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!m_axis_tvalid || m_axis_tready) begin
        m_axis_tvalid <= (skid_valid && !cut) || pop;
      end
      if (cut || !m_axis_tvalid || m_axis_tready) begin
        skid_valid <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Transfers of the last HOLD_OFF cycles, counted as suspect when a cut is seen. The port ready is
  // registered first, because its input delay leaves no time for the counters. The window has no
  // reset, so a bit only counts on leaving once WINDOW known bits have been shifted in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
    end else begin
      transfer_q <= transfer;
    end
  end

  assign window_shift = transfer_q || (window_count != 9'd0);
  assign window_leaving = window_q[WINDOW-1] && (shift_count == WINDOW_FULL);

  wight_icg u_window_gate (
    .clk(clk),
    .enable(window_shift),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_q <= {window_q[WINDOW-2:0], transfer_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= 9'd0;
      shift_count <= 9'd0;
    end else if (window_shift) begin
      window_count <= window_count + {8'd0, transfer_q} - {8'd0, window_leaving};
      if (shift_count != WINDOW_FULL) begin
        shift_count <= shift_count + 9'd1;
      end
    end
  end

  // The checks wait for a first reset. In a run from random register values the synchronized
  // reset can still be high on the first edge, because a reset input held low from time 0 gives
  // the synchronizer no falling edge.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!((tlast_push || tlast_push_q) && closing_pending));
      assert (!((|lane_push) && closing_pending));
      assert (!(m_axis_tvalid && !m_axis_tready && skid_valid && pop));
      assert (!(truncate && !hold_output));
    end
  end
`endif

endmodule
