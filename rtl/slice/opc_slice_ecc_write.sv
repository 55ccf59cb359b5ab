// Corrects one data bit by its syndrome and encodes the SECDED check bits.
module opc_slice_ecc_write (
  input  logic [42:0] data,
  input  logic [5:0]  syndrome,      // 0 for a plain write
  output logic [49:0] word
);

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

  function automatic logic [5:0] position_of(input int data_index);
    int count;
    logic [5:0] found;
    count = 0;
    found = '0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == data_index) begin
          found = 6'(position);
        end
        count++;
      end
    end
    return found;
  endfunction

  logic [42:0] corrected;
  logic [5:0]  check;
  logic        parity;

  // CORRECTION
  for (genvar i = 0; i < 43; i++) begin : g_fix
    localparam logic [5:0] POSITION = position_of(i);
    assign corrected[i] = data[i] ^ (syndrome == POSITION);
  end

  // ENCODING
  for (genvar j = 0; j < 6; j++) begin : g_check
    localparam logic [42:0] MASK = position_mask(3'(j));
    assign check[j] = ^(corrected & MASK);
  end

  assign parity = ^{check, corrected};
  assign word   = {parity, check, corrected};

endmodule
