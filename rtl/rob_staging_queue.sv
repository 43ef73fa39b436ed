// Staging queue of the slice: encoded beats that lost the SRAM port to a read.
// It is a FIFO of DEPTH entries with one-hot write and read pointers and a valid bit
// per entry. Each entry has its own clock gate that opens only on a push into it,
// and the head is picked by an AND-OR on the read pointer.
module rob_staging_queue #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 584
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][WIDTH-1:0] selected;

  // Pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      valid <= '0;
    end else begin
      if (push)
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      if (pop)
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      valid <= (valid & ~(pop ? read_pointer : '0)) | (push ? write_pointer : '0);
    end
  end

  assign not_empty = |valid;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] data;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign selected[i] = data & {WIDTH{read_pointer[i]}};
  end

  // Head select
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++)
      head_data = head_data | selected[i];
  end

  // The top keeps a shadow of this queue and holds back reads so that it never overflows
  always @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(push && !pop && &valid));
      no_underflow: assert (!(pop && !not_empty));
    end
  end

endmodule
