// Stream timing figures of the flow controller, bound into it for measurement runs
module wight_flow_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       seq_run,
  input logic       commit,
  input logic       head_last,
  input logic       returned,
  input logic       cmd_abort,
  input logic       switch_apply,
  input logic [3:0] mode
);

  localparam logic [3:0] M_NORMAL = 4'd0;

  longint cycle = 0;
  longint tlast_cycle = -1;
  longint flush_end_cycle = -1;
  longint abort_cycle = -1;
  bit     switched = 1'b0;
  bit     flushing = 1'b0;
  logic [3:0] mode_q = M_NORMAL;

  // A switch's gap runs from the tlast commit before it to the next commit, and its part
  // after the flush from the cycle in which every committed beat had returned. An abort
  // runs from the command to the end of its wait.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    mode_q <= mode;
    if (!rst_n) begin
      tlast_cycle <= -1;
      abort_cycle <= -1;
      switched <= 1'b0;
      flushing <= 1'b0;
    end else begin
      if (flushing && returned) begin
        flushing <= 1'b0;
        flush_end_cycle <= cycle;
      end

      if (seq_run && switch_apply && (tlast_cycle >= 0)) begin
        switched <= 1'b1;
      end

      if (commit && (tlast_cycle >= 0) && !flushing) begin
        if (switched) begin
          $display("FIGURE switch_gap_cycles %0d after_flush_cycles %0d", cycle - tlast_cycle,
                   cycle - flush_end_cycle);
        end
        tlast_cycle <= -1;
        switched <= 1'b0;
      end

      if (commit && head_last) begin
        tlast_cycle <= cycle;
        flushing <= 1'b1;
        switched <= 1'b0;
      end

      if (cmd_abort && seq_run && (abort_cycle < 0)) begin
        abort_cycle <= cycle;
      end
      if ((abort_cycle >= 0) && (mode == M_NORMAL) && (mode_q != M_NORMAL)) begin
        $display("FIGURE abort_cycles %0d", cycle - abort_cycle);
        abort_cycle <= -1;
      end
    end
  end

endmodule

bind wight_flow_ctrl wight_flow_probe u_flow_probe (
  .clk(clk),
  .rst_n(rst_n),
  .seq_run(seq_run),
  .commit(commit),
  .head_last(head_last),
  .returned(returned),
  .cmd_abort(cmd_abort),
  .switch_apply(switch_apply),
  .mode(mode)
);
