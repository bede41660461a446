// CRC-24 step over 64 bits

module tdec_front_crc (
  input  logic [23:0] crc_in,
  input  logic [63:0] data,
  input  logic        type_b,
  output logic [23:0] crc_out
);

  localparam logic [23:0] POLY_A = 24'h864CFB;
  localparam logic [23:0] POLY_B = 24'h800063;

  // Work out which of {data, crc_in} feed each output bit, shifting in data bit 0
  // first because it is the earliest decision of the word
  function automatic logic [24*88-1:0] crc_matrix(input logic [23:0] poly);
    logic [24*88-1:0] state;
    logic [87:0]       feedback;
    for (int index = 0; index < 24; index++) begin
      state[88*index+:88] = 88'd1 << index;
    end
    for (int index = 0; index < 64; index++) begin
      feedback = state[88*23+:88] ^ (88'd1 << (24 + index));
      for (int position = 23; position > 0; position--) begin
        state[88*position+:88] = state[88*(position-1)+:88] ^ (poly[position] ? feedback : 88'd0);
      end
      state[0+:88] = poly[0] ? feedback : 88'd0;
    end
    return state;
  endfunction

  localparam logic [24*88-1:0] MATRIX_A = crc_matrix(POLY_A);
  localparam logic [24*88-1:0] MATRIX_B = crc_matrix(POLY_B);

  // Each output bit is a balanced XOR of its inputs
  always_comb begin
    for (int index = 0; index < 24; index++) begin
      crc_out[index] = ^({data, crc_in} & (type_b ? MATRIX_B[88*index+:88] : MATRIX_A[88*index+:88]));
    end
  end

endmodule
