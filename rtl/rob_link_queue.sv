// Write queue of one link memory, with a search port that forwards queued entries to fetches.
// A push invalidates any older entry for the same address, so a search finds at most one
// entry and an invalidated entry is popped without a write.
module rob_link_queue #(
  parameter int DEPTH = 16,
  parameter int POINTER_BITS = 4,
  parameter int DATA_BITS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [7:0]           push_address,
  input  logic [DATA_BITS-1:0] push_data,

  input  logic                 pop,
  output logic                 not_empty,
  output logic                 full,
  output logic                 full_next,
  output logic                 head_valid,
  output logic [7:0]           head_address,
  output logic [DATA_BITS-1:0] head_data,

  input  logic [7:0]           search_address,
  output logic                 search_hit,
  output logic [DATA_BITS-1:0] search_data
);

  logic [POINTER_BITS-1:0]         write_pointer;
  logic [POINTER_BITS-1:0]         read_pointer;
  logic [POINTER_BITS:0]           count;
  logic [POINTER_BITS:0]           count_next;
  logic [DEPTH-1:0]                valid;
  logic [DEPTH-1:0]                superseded;
  logic [DEPTH-1:0]                address_match;
  logic [DEPTH-1:0][7:0]           entry_address;
  logic [DEPTH-1:0][DATA_BITS-1:0] entry_data;

  assign not_empty = count != 0;

  // Pointers and count. Full is registered, and its next value is given out as well, so that
  // the fetch masks of the next cycle can be registered too.
  assign count_next = count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
  assign full_next = full ? push == pop : count == (POINTER_BITS + 1)'(DEPTH - 1) && push && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      full <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count_next;
      full <= full_next;
    end
  end

  // Valid bits
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      superseded[i] = push && valid[i] && entry_address[i] == push_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_pointer == POINTER_BITS'(i))
          valid[i] <= 1'b1;
        else if (superseded[i] || (pop && read_pointer == POINTER_BITS'(i)))
          valid[i] <= 1'b0;
      end
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [7:0]           stored_address;
    logic [DATA_BITS-1:0] stored_data;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_address <= push_address;
      stored_data <= push_data;
    end

    assign entry_address[i] = stored_address;
    assign entry_data[i] = stored_data;
  end

  // Head
  assign head_valid = valid[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_data = entry_data[read_pointer];

  // Search
  always_comb begin
    search_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      address_match[i] = valid[i] && entry_address[i] == search_address;
      search_data = search_data | (entry_data[i] & {DATA_BITS{address_match[i]}});
    end
  end

  assign search_hit = |address_match;

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && full));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && !not_empty));
  full_matches_count: assert property (@(posedge clk) disable iff (!rst_n)
    full == (count == (POINTER_BITS + 1)'(DEPTH)));
  count_in_range: assert property (@(posedge clk) disable iff (!rst_n) count <= (POINTER_BITS + 1)'(DEPTH));
  single_match: assert property (@(posedge clk) disable iff (!rst_n) (address_match & (address_match - 1'b1)) == '0);

endmodule
