// AXI4-Stream rules on a stream master, with a reset that may drop tvalid
module wight_axis_checker #(
  parameter string NAME = "stream",
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             enable,
  input logic             rst_n,
  input logic             tvalid,
  input logic             tready,
  input logic [WIDTH-1:0] tdata,
  input logic             tlast
);

  int violations = 0;

  function automatic void report(string rule);
    violations++;
    $display("ERROR [%s] %s at %t", NAME, rule, $time);
  endfunction

  // tvalid held until the transfer
  assert property (@(posedge clk) disable iff (!rst_n || !enable)
    (tvalid && !tready) |=> tvalid)
  else report("tvalid fell without a transfer");

  // payload stable while waiting
  assert property (@(posedge clk) disable iff (!rst_n || !enable)
    (tvalid && !tready) |=> ($stable(tdata) && $stable(tlast)))
  else report("tdata or tlast changed while waiting for tready");

  // nothing offered from the second edge of a reset on
  assert property (@(posedge clk) (enable && !rst_n && $past(!rst_n)) |-> !tvalid)
  else report("tvalid high during reset");

endmodule
