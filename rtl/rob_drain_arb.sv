// Drain arbiter: picks one ready tenant head per cycle in round-robin order and registers
// it as the read command for the data slices. We keep a copy of each slice's input
// registers and staging queue, built from the same completion and read commands that the
// slice receives, so we know in which cycle every beat is written. That sets the slot-ready
// flags, and tells us when a read would overflow a staging queue two cycles later.
module rob_drain_arb #(
  parameter int STAGING_DEPTH = 3,
  parameter int OUTPUT_QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [15:0]      head_ready,
  input  logic [15:0][1:0] head_slice,
  input  logic [15:0][7:0] head_index,
  input  logic [15:0][7:0] head_tag,
  input  logic [15:0]      head_last,
  input  logic [15:0]      fetch_blocked,
  output logic [15:0]      grant_select,

  input  logic [3:0]       resolved_arrival,
  input  logic             carry_valid,
  input  logic [1:0]       carry_slice,
  input  logic [7:0]       carry_index,

  output logic [3:0]       write_event,
  output logic [3:0][7:0]  write_event_index,
  input  logic             lookup_valid,
  input  logic [9:0]       lookup_slot,
  output logic             lookup_ready,

  input  logic             credit_return,

  output logic [3:0]       slice_rd_valid,
  output logic [7:0]       slice_rd_index,
  output logic             grant_valid,
  output logic [3:0]       grant_tenant,
  output logic [1:0]       grant_slice,
  output logic             grant_last,
  output logic [7:0]       grant_tag
);

  // Counts fit two bits for STAGING_DEPTH up to 3 and four bits for up to 15 credits
  typedef logic [1:0] staged_t;
  typedef logic [3:0] credit_t;

  logic [3:0]                          read_mirror;
  logic                                write_mirror_valid;
  logic [1:0]                          write_mirror_slice;
  logic [7:0]                          write_mirror_index;
  staged_t [3:0]                       staged_count;
  logic [3:0][STAGING_DEPTH-1:0][7:0]  staged_index;
  staged_t [3:0]                       ahead_count;
  staged_t [3:0]                       ahead_next;
  logic [3:0]                          full_ahead;
  logic [3:0]                          full_ahead_next;
  logic [3:0]                          hold;

  logic [1023:0]                       slot_ready;
  logic [15:0]                         lookup_group;
  logic [3:0]                          lookup_low;
  logic                                lookup_written;
  logic [3:0][255:0]                   set_decode;
  logic [1023:0]                       clear_decode;

  credit_t                             credit_count;
  credit_t                             credit_kept;
  credit_t                             credit_used;
  logic                                credit_nonzero;
  logic                                credit_available;
  logic [15:0]                         eligible;
  logic [15:0]                         priority_mask;
  logic [15:0]                         masked;
  logic [31:0]                         first;
  logic [3:0]                          read_slice;

  function automatic staged_t occupancy_after(input staged_t count, input logic read,
                                              input logic write);
    logic busy;

    busy = count != '0;
    return count + staged_t'(write && (read || busy)) - staged_t'(!read && busy);
  endfunction

  // One-hot lowest set bit, with a log-depth prefix OR
  function automatic logic [31:0] lowest_one(input logic [31:0] bits);
    logic [31:0] below;

    below = {bits[30:0], 1'b0};
    for (int span = 1; span < 32; span = span * 2)
      below = below | (below << span);
    return bits & ~below;
  endfunction

  // Slice writes in this cycle, from the copy of each slice's port schedule
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic arriving;
      logic busy;

      arriving = write_mirror_valid && write_mirror_slice == 2'(s);
      busy = staged_count[s] != '0;
      write_event[s] = !read_mirror[s] && (busy || arriving);
      write_event_index[s] = busy ? staged_index[s][0] : write_mirror_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mirror <= '0;
      write_mirror_valid <= 1'b0;
      write_mirror_slice <= '0;
      write_mirror_index <= '0;
      staged_count <= '0;
      staged_index <= '0;
    end else begin
      read_mirror <= slice_rd_valid;
      write_mirror_valid <= carry_valid;
      write_mirror_slice <= carry_slice;
      write_mirror_index <= carry_index;

      for (int s = 0; s < 4; s++) begin
        logic    arriving;
        logic    busy;
        logic    pop;
        logic    push;
        staged_t remaining;

        arriving = write_mirror_valid && write_mirror_slice == 2'(s);
        busy = staged_count[s] != '0;
        pop = !read_mirror[s] && busy;
        push = arriving && (read_mirror[s] || busy);
        remaining = staged_count[s] - staged_t'(pop);

        if (pop) begin
          for (int e = 0; e < STAGING_DEPTH - 1; e++)
            staged_index[s][e] <= staged_index[s][e + 1];
        end
        if (push)
          staged_index[s][remaining] <= write_mirror_index;
        staged_count[s] <= remaining + staged_t'(push);
      end
    end
  end

  // Staging occupancy ahead of the slices. ahead_count is the occupancy that the slice
  // will have at the start of the next cycle. full_ahead says whether it is full at the
  // start of the cycle in which a read granted now reaches the SRAM, taking this
  // cycle's grant into account, so the hold test itself needs only registers.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic arriving_next;
      logic full_if_read;
      logic full_if_idle;

      ahead_next[s] = occupancy_after(ahead_count[s], slice_rd_valid[s],
                                      carry_valid && carry_slice == 2'(s));
      arriving_next = resolved_arrival[s];
      full_if_read = occupancy_after(ahead_next[s], 1'b1, arriving_next) == staged_t'(STAGING_DEPTH);
      full_if_idle = occupancy_after(ahead_next[s], 1'b0, arriving_next) == staged_t'(STAGING_DEPTH);
      full_ahead_next[s] = read_slice[s] ? full_if_read : full_if_idle;

      hold[s] = full_ahead[s] && resolved_arrival[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_count <= '0;
      full_ahead <= '0;
    end else begin
      ahead_count <= ahead_next;
      full_ahead <= full_ahead_next;
    end
  end

  // Slot-ready flags, set when the slice writes the beat and cleared when the slot is released
  for (genvar s = 0; s < 4; s++) begin : g_set
    rob_decoder #(.INDEX_BITS(8)) u_set_decoder (
      .enable  (write_event[s]),
      .index   (write_event_index[s]),
      .one_hot (set_decode[s])
    );
  end

  rob_decoder #(.INDEX_BITS(10)) u_clear_decoder (
    .enable  (grant_valid),
    .index   ({slice_rd_index, grant_slice}),
    .one_hot (clear_decode)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else begin
      for (int i = 0; i < 1024; i++)
        slot_ready[i] <= (slot_ready[i] || set_decode[i % 4][i / 4]) && !clear_decode[i];
    end
  end

  // Ready lookup of a fetched slot, in two steps. In the cycle the entry returns, we keep the
  // sixteen flags that share its slice and high index bits. In the next cycle, while the entry
  // waits in the landing register, its low index bits pick one of them. A write in the return
  // cycle reaches the flags only at the end of that cycle, so it is caught by a compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_group <= '0;
      lookup_low <= '0;
      lookup_written <= 1'b0;
    end else if (lookup_valid) begin
      for (int j = 0; j < 16; j++)
        lookup_group[j] <= slot_ready[{lookup_slot[9:6], 4'(j), lookup_slot[1:0]}];
      lookup_low <= lookup_slot[5:2];
      lookup_written <= write_event[lookup_slot[1:0]]
                        && write_event_index[lookup_slot[1:0]] == lookup_slot[9:2];
    end
  end

  assign lookup_ready = lookup_group[lookup_low] || lookup_written;

  // Round-robin grant. A credit can be used in the cycle it returns: a grant reaches the
  // port eight cycles later, so this keeps eight credits enough for one beat per cycle.
  // The credit test is the same for every tenant, so it gates the pick instead of entering
  // it, which gives the returned credit from the far corner the whole search to arrive.
  assign credit_available = credit_nonzero || credit_return;

  always_comb begin
    for (int t = 0; t < 16; t++)
      eligible[t] = head_ready[t] && !fetch_blocked[t] && !hold[head_slice[t]];
    // The tenants above the last grant sit below the others in one 32-bit search, so the
    // round robin is a single prefix OR with no select after it
    masked = eligible & priority_mask;
    first = lowest_one({eligible, masked});
    grant_select = credit_available ? first[15:0] | first[31:16] : 16'd0;
  end

  always_comb begin
    read_slice = '0;
    for (int t = 0; t < 16; t++)
      if (grant_select[t])
        read_slice[head_slice[t]] = 1'b1;
  end

  // Both credit counts are ready before the grant picks one
  always_comb begin
    credit_kept = credit_count + credit_t'(credit_return);
    credit_used = credit_kept - credit_t'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      credit_count <= credit_t'(OUTPUT_QUEUE_DEPTH);
      credit_nonzero <= 1'b1;
    end else begin
      if (|grant_select) begin
        logic [15:0] above;

        above = {grant_select[14:0], 1'b0};
        for (int span = 1; span < 16; span = span * 2)
          above = above | (above << span);
        priority_mask <= above;
      end
      credit_count <= |grant_select ? credit_used : credit_kept;
      credit_nonzero <= |grant_select ? credit_used != '0 : credit_kept != '0;
    end
  end

  // Grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rd_valid <= '0;
      slice_rd_index <= '0;
      grant_valid <= 1'b0;
      grant_tenant <= '0;
      grant_slice <= '0;
      grant_last <= 1'b0;
      grant_tag <= '0;
    end else begin
      logic [3:0] tenant;
      logic [1:0] slice;
      logic [7:0] index;
      logic [7:0] tag;
      logic       last;

      tenant = '0;
      slice = '0;
      index = '0;
      tag = '0;
      last = 1'b0;
      for (int t = 0; t < 16; t++) begin
        if (grant_select[t]) begin
          tenant = tenant | 4'(t);
          slice = slice | head_slice[t];
          index = index | head_index[t];
          tag = tag | head_tag[t];
          last = last | head_last[t];
        end
      end

      slice_rd_valid <= read_slice;
      slice_rd_index <= index;
      grant_valid <= |grant_select;
      grant_tenant <= tenant;
      grant_slice <= slice;
      grant_last <= last;
      grant_tag <= tag;
    end
  end

  // Invariants
  for (genvar s = 0; s < 4; s++) begin : g_check
    staging_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
      staged_count[s] <= staged_t'(STAGING_DEPTH));
    staging_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
      !(read_mirror[s] && write_mirror_valid && write_mirror_slice == 2'(s)
        && staged_count[s] == staged_t'(STAGING_DEPTH)));
    ahead_matches_mirror: assert property (@(posedge clk) disable iff (!rst_n)
      ahead_count[s] == occupancy_after(staged_count[s], read_mirror[s],
                                        write_mirror_valid && write_mirror_slice == 2'(s)));
  end

  single_grant: assert property (@(posedge clk) disable iff (!rst_n) (grant_select & (grant_select - 1'b1)) == '0);
  grant_is_round_robin: assert property (@(posedge clk) disable iff (!rst_n)
    grant_select == (!credit_available ? 16'd0
                     : |masked ? 16'(lowest_one({16'd0, masked})) : 16'(lowest_one({16'd0, eligible}))));
  grant_is_eligible: assert property (@(posedge clk) disable iff (!rst_n) (grant_select & ~eligible) == '0);
  credits_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    credit_count <= credit_t'(OUTPUT_QUEUE_DEPTH) && credit_nonzero == (credit_count != '0));
  lookup_matches_flags: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(lookup_valid) || lookup_ready == slot_ready[$past(lookup_slot)]);
  released_slot_was_ready: assert property (@(posedge clk) disable iff (!rst_n)
    !grant_valid || slot_ready[{slice_rd_index, grant_slice}]);

endmodule
