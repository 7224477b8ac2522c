// One scan chain in shift: a random pattern goes in, and must come out whole, delayed by the chain
`timescale 1ns/1ps
module scan_chain_check #(
  parameter int CHAIN = 0
) (
  input  logic clk,
  input  logic done,
  input  logic scan_out,
  output logic scan_in
);

  logic sent[$];
  logic seen[$];

  initial begin
    scan_in = 1'b0;
  end

  // The sample taken at a falling edge shows what the rising edge before it shifted out.
  always @(negedge clk) begin
    seen.push_back(scan_out);
    scan_in = 1'($urandom);
    sent.push_back(scan_in);
  end

  // A chain of n flip-flops gives back at sample j what went in at sample j - n, inverted
  // when the chain inverts an odd number of times (ASAP7's scan flip-flops have QN alone).
  // The shortest delay that fits every known sample after it is the chain's length.
  function automatic void report();
    int     window;
    int     length;
    bit     inverted;
    bit     fits;
    int     last;
    if (!$value$plusargs("window=%d", window)) begin
      window = 64;
    end
    last = seen.size() - window;
    for (int delay = 1; delay <= last; delay++) begin
      if ($isunknown(seen[delay]) || $isunknown(sent[0])) begin
        continue;
      end
      inverted = seen[delay] ^ sent[0];
      fits = 1'b1;
      for (int j = delay; j < seen.size(); j++) begin
        if ($isunknown(seen[j]) || seen[j] !== (sent[j - delay] ^ inverted)) begin
          fits = 1'b0;
          break;
        end
      end
      if (fits) begin
        length = delay;
        break;
      end
    end
    if (length > 0) begin
      $display("SCAN chain %0d length %0d inverted %0d ok 1", CHAIN, length, inverted);
    end else begin
      $display("SCAN chain %0d length 0 inverted 0 ok 0 (no delay up to %0d fits its %0d samples)",
        CHAIN, last, seen.size());
    end
  endfunction

  always @(posedge done) begin
    report();
  end

endmodule
