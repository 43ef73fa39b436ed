// One-hot decoder built from two predecoded halves of the index
module rob_decoder #(
  parameter int INDEX_BITS = 8
) (
  input  logic                         enable,
  input  logic [INDEX_BITS-1:0]        index,
  output logic [(1 << INDEX_BITS)-1:0] one_hot
);

  localparam int LOW_BITS = INDEX_BITS / 2;
  localparam int HIGH_BITS = INDEX_BITS - LOW_BITS;

  logic [(1 << LOW_BITS)-1:0]  low;
  logic [(1 << HIGH_BITS)-1:0] high;

  always_comb begin
    for (int i = 0; i < (1 << LOW_BITS); i++)
      low[i] = index[LOW_BITS-1:0] == LOW_BITS'(i);
    for (int i = 0; i < (1 << HIGH_BITS); i++)
      high[i] = enable && index[INDEX_BITS-1:LOW_BITS] == HIGH_BITS'(i);
    for (int i = 0; i < (1 << INDEX_BITS); i++)
      one_hot[i] = high[i >> LOW_BITS] && low[i % (1 << LOW_BITS)];
  end

endmodule
