// AHB-Lite slave response rules
module wight_ahb_checker (
  input logic        hclk,
  input logic        enable,
  input logic        hresetn,
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp
);

  int violations = 0;

  function automatic void report(string rule);
    violations++;
    $display("ERROR [ahb] %s at %t", rule, $time);
  endfunction

  // outputs held in reset
  assert property (@(posedge hclk) (enable && !hresetn && $past(!hresetn)) |-> (hreadyout && !hresp))
  else report("HREADYOUT low or HRESP ERROR during reset");

  // two-cycle error response
  assert property (@(posedge hclk) disable iff (!hresetn || !enable)
    (hresp && !hreadyout) |=> (hresp && hreadyout))
  else report("error response not completed in its second cycle");

  assert property (@(posedge hclk) disable iff (!hresetn || !enable)
    (hresp && hreadyout) |-> $past(hresp && !hreadyout))
  else report("error response without its first cycle");

  // idle or unselected slots get a zero-wait OKAY
  assert property (@(posedge hclk) disable iff (!hresetn || !enable)
    (hready && (!hsel || htrans == 2'b00)) |=> (hreadyout && !hresp))
  else report("IDLE transfer not answered with a zero-wait OKAY");

endmodule
