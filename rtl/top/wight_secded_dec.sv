// SEC-DED decoder: corrects one flipped bit anywhere in the 128-bit word, flags two
module wight_secded_dec (
  input  logic [127:0] codeword,
  output logic [127:0] corrected,
  output logic         single_error,
  output logic         double_error
);

  // Data bit j sits at the j-th codeword position, counting from 3, that is not a power of two
  function automatic logic [6:0] data_position(input int data_bit);
    logic [6:0] found;
    int bit_index;
    found = '0;
    bit_index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (bit_index == data_bit) begin
          found = position[6:0];
        end
        bit_index = bit_index + 1;
      end
    end
    data_position = found;
  endfunction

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

  logic [6:0] syndrome;
  logic       parity_error;

  // syndrome and overall parity
  for (genvar i = 0; i < 7; i++) begin : g_syndrome
    localparam logic [119:0] MASK = check_mask(i);
    assign syndrome[i] = codeword[120 + i] ^ (^(codeword[119:0] & MASK));
  end

  assign parity_error = ^codeword;
  assign single_error = parity_error;
  assign double_error = !parity_error && (syndrome != 7'd0);

  // data bits
  for (genvar j = 0; j < 120; j++) begin : g_data
    localparam logic [6:0] POSITION = data_position(j);
    assign corrected[j] = codeword[j] ^ (parity_error && (syndrome == POSITION));
  end

  // check bits and overall parity
  for (genvar i = 0; i < 7; i++) begin : g_check
    localparam logic [6:0] POSITION = 7'd1 << i;
    assign corrected[120 + i] = codeword[120 + i] ^ (parity_error && (syndrome == POSITION));
  end

  assign corrected[127] = codeword[127] ^ (parity_error && (syndrome == 7'd0));

endmodule
