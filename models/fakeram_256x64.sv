// Simulation model of the 256x64 SRAM macro: one-cycle read, writes replace the word
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [256];

  // Read faults
  // With +fakeram_read_faults a read returns the word with a fixed set of bits inverted, chosen by
  // the address. In the data slice this macro holds the check bytes (word w at [8w +: 8]), and the
  // 256x128 model has the data-bit part of the map.
  bit read_faults = 1'b0;

  initial read_faults = $test$plusargs("fakeram_read_faults");

  function automatic logic [63:0] fault_mask(logic [7:0] address);
    int step = int'(address[5:0]);
    int word;
    int first;
    logic [63:0] mask = '0;

    case (address[7:6])
      // The same check bit of every word for steps 0 to 7, then two check bits of one word, seven pairs a word
      2'd1: begin
        if (step < 8) begin
          for (int w = 0; w < 8; w++)
            mask[8 * w + step] = 1'b1;
        end else begin
          word = (step - 8) / 7;
          first = (step - 8) % 7;
          mask[8 * word + first] = 1'b1;
          mask[8 * word + (first + 1 + word % 7) % 8] = 1'b1;
        end
      end

      // One check bit of one word, which the data half turns into a double error
      2'd2:
        mask[8 * (step % 8) + (step / 8 + step) % 8] = 1'b1;

      default: ;
    endcase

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
