// Simulation model of the 256x128 SRAM macro: one-cycle read, writes replace the word
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Read faults
  // With +fakeram_read_faults a read returns the word with a fixed set of bits inverted, chosen by
  // the address. The slice testbench uses this to reach SEC-DED syndromes that ECC_INJECT cannot
  // make. Every instance inverts the same bits, and the 256x64 model has the check-bit part.
  bit read_faults = 1'b0;

  initial read_faults = $test$plusargs("fakeram_read_faults");

  function automatic logic [127:0] fault_mask(logic [7:0] address);
    int bit_index = int'(address[5:0]);
    logic [127:0] mask = '0;

    // One data bit in both halves: a single error in every word, alone or beside a check-bit error
    if (address[7:6] != 2'd1) begin
      mask[bit_index] = 1'b1;
      mask[64 + bit_index] = 1'b1;
    end

    // A second data bit in one half: a double error in the words of that half
    if (address[7:6] == 2'd3)
      mask[64 * (bit_index % 2) + (3 * bit_index + 1) % 64] = 1'b1;

    return mask;
  endfunction

  // A write cycle also returns the old word, as the kit model does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= read_faults ? memory[addr_in] ^ fault_mask(addr_in) : memory[addr_in];
    end
  end

endmodule
