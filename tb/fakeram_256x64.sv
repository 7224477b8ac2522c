// Behavioural model of the 256x64 context SRAM half: registered read, old data on a write
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  // Stuck-at cell, for the BIST runs. +stuck_sram names a part of the instance path (such
  // as u_ctx_mem_2.u_half_hi), and +stuck_address, +stuck_bit and +stuck_value place the
  // cell in that half. The bit counts from 0 within the half. Without +stuck_sram the
  // model has no fault.
  logic       stuck = 1'b0;
  logic [7:0] stuck_address = 8'd0;
  logic [5:0] stuck_bit = 6'd0;
  logic       stuck_value = 1'b0;

  initial begin
    string name;
    string path;
    int address;
    int bit_index;
    int value;

    path = $sformatf("%m");
    if ($value$plusargs("stuck_sram=%s", name) && (name.len() > 0)) begin
      for (int position = 0; position + name.len() <= path.len(); position++) begin
        if (path.substr(position, position + name.len() - 1) == name) begin
          stuck = 1'b1;
        end
      end
    end

    if (stuck) begin
      if (!$value$plusargs("stuck_address=%d", address) || !$value$plusargs("stuck_bit=%d", bit_index)
          || !$value$plusargs("stuck_value=%d", value)) begin
        $fatal(1, "%m: +stuck_sram needs +stuck_address, +stuck_bit and +stuck_value");
      end
      if ((address < 0) || (address > 255) || (bit_index < 0) || (bit_index > 63) || (value < 0) || (value > 1)) begin
        $fatal(1, "%m: stuck cell word %0d bit %0d value %0d is outside the array", address, bit_index, value);
      end
      stuck_address = address[7:0];
      stuck_bit = bit_index[5:0];
      stuck_value = value[0];
      $display("STUCK %m word %0d bit %0d at %0d", address, bit_index, value);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (stuck && (addr_in == stuck_address)) begin
        rd_out[stuck_bit] <= stuck_value;
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
