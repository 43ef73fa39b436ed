// SEC-DED check and correction of one 72-bit word.
// The syndrome is the recomputed check bits XOR the stored ones. A syndrome equal to
// a data column flips that data bit, one with a single bit set marks a check-bit error
// that leaves the data alone, and any other nonzero syndrome is uncorrectable.
module rob_secded_decode
  import rob_secded_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0]  corrected_data,
  output logic                  single_error,
  output logic                  uncorrectable
);

  logic [CHECK_BITS-1:0] recomputed;
  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  data_error;
  logic                  check_error;

  rob_secded_encode u_encode (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++)
      data_error[i] = syndrome == COLUMNS[8*i +: 8];
  end

  assign check_error = syndrome != '0 && (syndrome & (syndrome - 1'b1)) == '0;

  assign corrected_data = data ^ data_error;
  assign single_error = |data_error || check_error;
  assign uncorrectable = syndrome != '0 && !single_error;

endmodule
