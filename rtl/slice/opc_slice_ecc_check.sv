// SECDED check of one stored tag entry.
module opc_slice_ecc_check (
  input  logic [49:0] word,          // {check[6:0], presence, state, tag}
  output logic        single_error,
  output logic        double_error,
  output logic [5:0]  syndrome
);

  // Data bit i sits at the i-th position of an extended Hamming code that is not a power of two.
  function automatic logic [42:0] position_mask(input logic [2:0] bit_index);
    logic [42:0] mask;
    int count;
    mask = '0;
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0 && count < 43) begin
        mask[count] = ((position >> bit_index) & 1) != 0;
        count++;
      end
    end
    return mask;
  endfunction

  logic [42:0] data;
  logic [5:0]  check;
  logic        parity;
  logic        overall;

  assign data   = word[42:0];
  assign check  = word[48:43];
  assign parity = word[49];

  for (genvar j = 0; j < 6; j++) begin : g_syndrome
    localparam logic [42:0] MASK = position_mask(3'(j));
    assign syndrome[j] = check[j] ^ (^(data & MASK));
  end

  assign overall      = ^{parity, check, data};
  assign single_error = overall;
  assign double_error = !overall && (syndrome != 6'd0);

endmodule
