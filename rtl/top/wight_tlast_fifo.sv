// In-order tlast flags of the committed beats, with a count of the set ones
module wight_tlast_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic       push_last,
  input  logic       pop,
  input  logic       empty_all,
  input  logic       truncate,
  input  logic [7:0] drop_count,
  input  logic       truncate_drops_last,
  output logic       head_last,
  output logic [7:0] count,
  output logic [7:0] last_count
);

  logic [6:0]   write_ptr;
  logic [6:0]   read_ptr;
  logic [127:0] flag_q;

  always_ff @(posedge clk) begin
    if (push) begin
      flag_q[write_ptr] <= push_last;
    end
  end

  assign head_last = flag_q[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n || empty_all) begin
      write_ptr <= 7'd0;
      read_ptr <= 7'd0;
      count <= 8'd0;
      last_count <= 8'd0;
    end else if (truncate) begin
      write_ptr <= write_ptr - drop_count[6:0];
      count <= count - drop_count;
      last_count <= last_count - {7'd0, truncate_drops_last};
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 7'd1;
      end
      count <= count + {7'd0, push} - {7'd0, pop};
      last_count <= last_count + {7'd0, push && push_last} - {7'd0, pop && head_last};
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
      assert (!(push && !pop && count == 8'd128));
      assert (!(pop && count == 8'd0));
      assert (!(truncate && (push || pop || drop_count > count)));
    end
  end
`endif

endmodule
