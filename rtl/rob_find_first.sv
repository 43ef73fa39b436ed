// Index of the lowest set bit, by a balanced tree of pairs
module rob_find_first #(
  parameter int WIDTH = 256,
  parameter int INDEX_BITS = 8
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // Level k has WIDTH >> k nodes. A node takes its left child when that child has a bit set.
  for (genvar level = 0; level <= INDEX_BITS; level++) begin : g_level
    logic [(WIDTH >> level)-1:0]                 node_found;
    logic [(WIDTH >> level)-1:0][INDEX_BITS-1:0] node_index;

    if (level == 0) begin : g_leaf
      assign node_found = bits;
      assign node_index = '0;
    end else begin : g_pair
      for (genvar i = 0; i < (WIDTH >> level); i++) begin : g_node
        logic left;

        assign left = g_level[level - 1].node_found[2 * i];
        assign node_found[i] = left | g_level[level - 1].node_found[2 * i + 1];
        assign node_index[i] = left ? g_level[level - 1].node_index[2 * i]
                                    : g_level[level - 1].node_index[2 * i + 1] | INDEX_BITS'(1 << (level - 1));
      end
    end
  end

  assign found = g_level[INDEX_BITS].node_found[0];
  assign index = g_level[INDEX_BITS].node_index[0];

endmodule
