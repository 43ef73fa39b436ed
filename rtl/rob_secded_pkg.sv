// Hsiao (72,64) SEC-DED code of the data slice
package rob_secded_pkg;

  // We use a Hsiao code rather than extended Hamming. Every column has odd weight,
  // so a single error leaves an odd syndrome and a double error an even one, with no
  // overall parity bit. Data bits 0 to 55 take the 56 codes of weight 3 in ascending
  // order and bits 56 to 63 the eight rotations of 8'b0001_1111, which puts 26 data
  // bits on every check bit. Check bit r has the column 1 << r.

  localparam int DATA_BITS = 64;
  localparam int CHECK_BITS = 8;
  localparam int WORD_BITS = DATA_BITS + CHECK_BITS;

  function automatic logic [7:0] data_column(int position);
    logic [7:0] code;
    int found;
    int ones;

    data_column = '0;
    found = 0;

    if (position >= 56) begin
      code = 8'b0001_1111;
      for (int step = 56; step < position; step++)
        code = {code[6:0], code[7]};
      data_column = code;
    end else begin
      for (int value = 0; value < 256; value++) begin
        code = value[7:0];
        ones = 0;
        for (int b = 0; b < 8; b++)
          ones += int'(code[b]);
        if (ones == 3) begin
          if (found == position)
            data_column = code;
          found++;
        end
      end
    end
  endfunction

  // Column codes, data bit i at [8*i +: 8]
  function automatic logic [8*DATA_BITS-1:0] column_table();
    for (int i = 0; i < DATA_BITS; i++)
      column_table[8*i +: 8] = data_column(i);
  endfunction

  // Data bits of check bit r, as a mask at [64*r +: 64]
  function automatic logic [CHECK_BITS*DATA_BITS-1:0] row_table();
    logic [7:0] column;

    for (int i = 0; i < DATA_BITS; i++) begin
      column = data_column(i);
      for (int r = 0; r < CHECK_BITS; r++)
        row_table[DATA_BITS*r + i] = column[r];
    end
  endfunction

  localparam logic [8*DATA_BITS-1:0] COLUMNS = column_table();
  localparam logic [CHECK_BITS*DATA_BITS-1:0] ROWS = row_table();

endpackage
