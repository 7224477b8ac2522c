// SEC-DED encoder for 120-bit context words
module wight_secded_enc (
  input  logic [119:0] data,
  output logic [7:0]   check_bits
);

  // Data bit j sits at the j-th codeword position, counting from 3, that is not a power of two
  function automatic logic [119:0] check_mask(input int check);
    logic [119:0] mask;
    int bit_index;
    mask = '0;
    bit_index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[bit_index] = ((position >> check) & 1) == 1;
        bit_index = bit_index + 1;
      end
    end
    check_mask = mask;
  endfunction

  logic [6:0] check;

  for (genvar i = 0; i < 7; i++) begin : g_check
    localparam logic [119:0] MASK = check_mask(i);
    assign check[i] = ^(data & MASK);
  end

  assign check_bits = {^{data, check}, check};

endmodule
