// Output FIFO of one lane, sixteen words, entries written through their own clock gates
module wight_lane_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [15:0] push_data,
  input  logic        pop,
  input  logic        empty_all,
  input  logic        truncate,
  input  logic [4:0]  drop_count,
  output logic [15:0] head,
  output logic [4:0]  count
);

  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [15:0][15:0] entries;

  // storage
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [15:0] entry_q;

    wight_icg u_entry_gate (
      .clk(clk),
      .enable(push && (write_ptr == i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entries[i] = entry_q;
  end

  assign head = entries[read_ptr];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n || empty_all) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 5'd0;
    end else if (truncate) begin
      write_ptr <= write_ptr - drop_count[3:0];
      count <= count - drop_count;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, pop};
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
      assert (!(push && !pop && count == 5'd16));
      assert (!(pop && count == 5'd0));
      assert (!(truncate && (push || pop || drop_count > count)));
    end
  end
`endif

endmodule
