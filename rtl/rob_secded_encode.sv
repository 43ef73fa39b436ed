// Check bits of one 64-bit word
module rob_secded_encode
  import rob_secded_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  always_comb begin
    for (int r = 0; r < CHECK_BITS; r++)
      check[r] = ^(data & ROWS[DATA_BITS*r +: DATA_BITS]);
  end

endmodule
