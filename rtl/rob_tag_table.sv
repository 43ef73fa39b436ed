// Tag table: tenant, length, first slice and slot indices of each granted tag.
// Tag bit 7 picks one of two 128-entry register files.
module rob_tag_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [7:0]  write_tag,
  input  logic [39:0] write_entry,

  input  logic        read_valid,
  input  logic [7:0]  read_tag,
  output logic [39:0] read_entry
);

  logic [1:0][63:0] read_data;
  logic             read_upper;

  for (genvar half = 0; half < 2; half++) begin : g_half
    rob_regfile_128x64 u_table (
      .clk           (clk),
      .write         (write_valid && write_tag[7] == 1'(half)),
      .write_address (write_tag[6:0]),
      .write_data    ({24'd0, write_entry}),
      .read          (read_valid && read_tag[7] == 1'(half)),
      .read_address  (read_tag[6:0]),
      .read_data     (read_data[half])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_upper <= 1'b0;
    else if (read_valid)
      read_upper <= read_tag[7];
  end

  assign read_entry = read_data[read_upper][39:0];

endmodule
