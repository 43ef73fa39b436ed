// Order lists of the sixteen tenants. Each list keeps its first three slots in registers
// (head, next1, next2) and its last two in tail and tail_prev, and the link entry of a slot
// names the slot two places later, so a release reads the entry of next1 and the answer has a
// full release to travel before it can reach the head. Slots appended into the first three
// places are loaded straight into the registers; the others go through a write queue.
module rob_link #(
  parameter int LINK_QUEUE_DEPTH = 16,
  parameter int LINK_QUEUE_POINTER_BITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             append_valid,
  input  logic [3:0]       append_tenant,
  input  logic [15:0]      append_select,
  input  logic [1:0]       append_len,
  input  logic [1:0]       append_first_slice,
  input  logic [3:0][7:0]  append_index,
  input  logic [7:0]       append_tag,

  input  logic [15:0]      grant_select,
  input  logic [3:0]       write_event,
  input  logic [3:0][7:0]  write_event_index,
  output logic             lookup_valid,
  output logic [9:0]       lookup_slot,
  input  logic             lookup_ready,

  output logic [15:0]      head_ready,
  output logic [15:0][1:0] head_slice,
  output logic [15:0][7:0] head_index,
  output logic [15:0][7:0] head_tag,
  output logic [15:0]      head_last,
  output logic [15:0]      fetch_blocked
);

  // A slot's index in its slice is the tag of its request
  typedef struct packed {
    logic       valid;
    logic       ready;
    logic       last;
    logic [1:0] slice;
    logic [7:0] index;
  } pointer_t;

  // Position 0 is the head. A place waiting for a fetch holds a valid placeholder.
  typedef pointer_t [2:0] window_t;

  window_t  [15:0]       window;
  window_t  [15:0]       window_next;
  window_t  [15:0]       current;
  logic     [15:0][9:0]  tail;
  logic     [15:0][9:0]  tail_prev;
  logic     [15:0][10:0] length;
  logic     [15:0][10:0] length_next;
  logic     [15:0][3:0]  length_is;
  logic     [15:0][3:0]  length_is_next;
  logic     [15:0]       long_list;
  logic     [15:0]       long_list_next;

  pointer_t [3:0]        appended;
  logic     [1:0][2:0]   load;
  window_t  [1:0]        load_slot;
  logic     [10:0]       appended_length;
  logic     [10:0]       append_length;
  logic     [3:0]        append_length_is;
  logic                  append_long;
  logic     [9:0]        append_tail;
  logic     [9:0]        append_tail_prev;

  logic                  return_valid;
  logic     [15:0]       return_select;
  logic     [1:0]        return_memory;
  logic     [3:0][7:0]   return_address;
  logic     [8:0]        fetched_entry;
  pointer_t              fetched;

  logic     [15:0]       landed_at_next1;
  logic     [15:0]       landed_at_next2;
  pointer_t              landed;
  pointer_t              landed_now;

  logic     [3:0]        fetch_here;
  logic     [3:0][7:0]   memory_fetch_address;
  logic     [15:0][3:0]  fetch_target;
  logic     [1:0]        fetch_memory;

  logic     [3:0]        queue_push;
  logic     [3:0][7:0]   queue_push_address;
  logic     [3:0][1:0]   queue_push_slice;
  logic     [3:0][8:0]   queue_push_data;
  logic     [3:0]        queue_pop;
  logic     [3:0]        queue_not_empty;
  logic     [3:0]        queue_full;
  logic     [3:0]        queue_full_next;
  logic     [3:0]        queue_head_valid;
  logic     [3:0][7:0]   queue_head_address;
  logic     [3:0][8:0]   queue_head_data;
  logic     [3:0]        queue_hit;
  logic     [3:0][8:0]   queue_hit_data;
  logic     [3:0][31:0]  memory_read_data;

  function automatic logic event_hits(input pointer_t slot, input logic [3:0] events,
                                      input logic [3:0][7:0] event_index);
    return slot.valid && events[slot.slice] && event_index[slot.slice] == slot.index;
  endfunction

  function automatic logic [4:0] length_class(input logic [10:0] value);
    logic [4:0] result;

    for (int j = 0; j < 4; j++)
      result[j] = value == 11'(j);
    result[4] = value >= 11'd4;
    return result;
  endfunction

  // Appended slots
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      appended[k].valid = 1'b1;
      appended[k].ready = 1'b0;
      appended[k].last = append_len == 2'(k);
      appended[k].slice = append_first_slice + 2'(k);
      appended[k].index = append_index[k];
    end
  end

  // The appending tenant's registers are picked by the one-hot select, which keeps the
  // select fan-out off the binary tenant lines
  always_comb begin
    append_length = '0;
    append_length_is = '0;
    append_long = 1'b0;
    append_tail = '0;
    append_tail_prev = '0;
    for (int t = 0; t < 16; t++) begin
      if (append_select[t]) begin
        append_length = append_length | length[t];
        append_length_is = append_length_is | length_is[t];
        append_long = append_long | long_list[t];
        append_tail = append_tail | tail[t];
        append_tail_prev = append_tail_prev | tail_prev[t];
      end
    end
  end

  // Direct loads of the appending tenant, for a cycle without (0) and with (1) its release.
  // Slot k of the append goes to place base + k, where base is the list length after the release.
  always_comb begin
    logic [3:0] class_now;

    class_now = append_length_is;
    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < 3; j++) begin
        load[r][j] = 1'b0;
        load_slot[r][j] = appended[0];
        for (int base = 0; base <= j; base++) begin
          if (class_now[base + r] && 2'(j - base) <= append_len) begin
            load[r][j] = append_valid;
            load_slot[r][j] = appended[j - base];
          end
        end
      end
    end

    appended_length = append_length + 11'(append_len) + 11'd1;
  end

  // A fetched entry spends one cycle in the landing register, standing in for its place
  // (next1 or next2), while the arbiter finishes its flag lookup. It is ready if the lookup
  // says so or its beat is written now, since the lookup covers every write up to the last cycle.
  always_comb begin
    landed_now = landed;
    landed_now.ready = lookup_ready || event_hits(landed, write_event, write_event_index);
  end

  // Window update
  always_comb begin
    logic [4:0] class_appended;
    logic [4:0] class_appended_released;

    class_appended = length_class(appended_length);
    class_appended_released = length_class(appended_length - 11'd1);

    for (int t = 0; t < 16; t++) begin
      logic     appending;
      window_t  stay;
      window_t  advance;
      logic     [4:0] class_released;

      appending = append_select[t];

      current[t] = window[t];
      for (int j = 0; j < 3; j++)
        current[t][j].ready = window[t][j].ready || event_hits(window[t][j], write_event, write_event_index);
      if (landed_at_next1[t])
        current[t][1] = landed_now;
      if (landed_at_next2[t])
        current[t][2] = landed_now;

      // A release moves every slot up one place; next2 then waits for the fetch
      stay = current[t];
      advance[0] = current[t][1];
      advance[1] = current[t][2];
      advance[2] = '0;
      advance[2].valid = long_list[t];

      if (appending) begin
        for (int j = 0; j < 3; j++) begin
          if (load[0][j])
            stay[j] = load_slot[0][j];
          if (load[1][j])
            advance[j] = load_slot[1][j];
        end
      end
      window_next[t] = grant_select[t] ? advance : stay;

      // Length and its class, each candidate ready before the grant picks one
      class_released = {length[t] >= 11'd5, length[t] == 11'd4, length_is[t][3:1]};
      if (appending) begin
        length_next[t] = grant_select[t] ? appended_length - 11'd1 : appended_length;
        {long_list_next[t], length_is_next[t]} = grant_select[t] ? class_appended_released : class_appended;
      end else begin
        length_next[t] = grant_select[t] ? length[t] - 11'd1 : length[t];
        {long_list_next[t], length_is_next[t]} = grant_select[t] ? class_released : {long_list[t], length_is[t]};
      end
    end
  end

  // Tenant registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
      tail <= '0;
      tail_prev <= '0;
      length <= '0;
      length_is <= {16{4'b0001}};
      long_list <= '0;
    end else begin
      window <= window_next;
      length <= length_next;
      length_is <= length_is_next;
      long_list <= long_list_next;
      for (int t = 0; t < 16; t++) begin
        if (append_select[t]) begin
          tail[t] <= {appended[append_len].index, appended[append_len].slice};
          if (append_len != 2'd0)
            tail_prev[t] <= {appended[append_len - 2'd1].index, appended[append_len - 2'd1].slice};
          else
            tail_prev[t] <= tail[t];
        end
      end
    end
  end

  // Link writes of an append. The entry naming slot k of the append sits at the slot two
  // places earlier, which is in memory first_slice + k - 2. We write it whenever that slot
  // exists before this cycle's release; the write is then unused only when the same cycle's
  // release makes its owner the head.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] k;
      logic [9:0] target;
      logic       deep;

      k = 2'(m) - append_first_slice + 2'd2;
      deep = append_long || append_length_is[3]
             || (append_length_is[2] && k >= 2'd1)
             || (append_length_is[1] && k >= 2'd2)
             || (append_length_is[0] && k == 2'd3);

      case (k)
        2'd0:    target = append_tail_prev;
        2'd1:    target = append_tail;
        2'd2:    target = {appended[0].index, appended[0].slice};
        default: target = {appended[1].index, appended[1].slice};
      endcase

      queue_push[m] = append_valid && k <= append_len && deep;
      queue_push_address[m] = target[9:2];
      queue_push_slice[m] = target[1:0];
      queue_push_data[m] = {appended[k].index, appended[k].last};
    end
  end

  // Fetch of the granted tenant's next1 entry. Next1 sits in the slice after the head, and
  // its index comes from the landing register when it landed there last cycle. Each memory
  // gets its own address from the grant, so the grant passes one AND-OR before the pins.
  // The same address is registered per memory for the write-queue search in the return
  // cycle, which keeps each search bus local to its queue.
  always_comb begin
    for (int t = 0; t < 16; t++)
      for (int m = 0; m < 4; m++)
        fetch_target[t][m] = long_list[t] && window[t][0].slice + 2'd1 == 2'(m);
  end

  always_comb begin
    logic [3:0][7:0]  memory_listed_address;
    logic [3:0]       memory_landed;

    fetch_here = '0;
    memory_listed_address = '0;
    memory_landed = '0;
    fetch_memory = '0;
    for (int t = 0; t < 16; t++) begin
      if (grant_select[t])
        fetch_memory = fetch_memory | (window[t][0].slice + 2'd1);
      for (int m = 0; m < 4; m++) begin
        if (grant_select[t] && fetch_target[t][m]) begin
          fetch_here[m] = 1'b1;
          memory_listed_address[m] = memory_listed_address[m] | window[t][1].index;
          memory_landed[m] = memory_landed[m] | landed_at_next1[t];
        end
      end
    end

    for (int m = 0; m < 4; m++)
      memory_fetch_address[m] = memory_landed[m] ? landed.index : memory_listed_address[m];
  end

  // Fetch return, forwarded from the write queue when the entry is still queued
  assign fetched_entry = queue_hit[return_memory] ? queue_hit_data[return_memory]
                                                   : memory_read_data[return_memory][8:0];

  always_comb begin
    fetched = '0;
    fetched.valid = 1'b1;
    fetched.index = fetched_entry[8:1];
    fetched.last = fetched_entry[0];
    fetched.slice = return_memory + 2'd2;
  end

  // The arbiter starts the ready lookup as the entry returns, and answers in the landing cycle
  assign lookup_valid = return_valid;
  assign lookup_slot = {fetched.index, fetched.slice};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_select <= '0;
      return_memory <= '0;
      return_address <= '0;
      landed_at_next1 <= '0;
      landed_at_next2 <= '0;
      landed <= '0;
    end else begin
      return_valid <= |fetch_here;
      return_select <= grant_select & long_list;
      return_memory <= fetch_memory;
      return_address <= memory_fetch_address;

      // The entry lands in next1 when its tenant is released again in the return cycle
      landed_at_next1 <= return_select & grant_select;
      landed_at_next2 <= return_select & ~grant_select;
      if (return_valid)
        landed <= fetched;
    end
  end

  // Link memories and their write queues. A fetch takes the port, and the arbiter holds back
  // any fetch into a memory whose queue is full, so a full queue always writes.
  for (genvar m = 0; m < 4; m++) begin : g_memory
    logic write_turn;

    assign write_turn = queue_not_empty[m] && !fetch_here[m];
    assign queue_pop[m] = write_turn;

    rob_link_queue #(
      .DEPTH        (LINK_QUEUE_DEPTH),
      .POINTER_BITS (LINK_QUEUE_POINTER_BITS),
      .DATA_BITS    (9)
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .push           (queue_push[m]),
      .push_address   (queue_push_address[m]),
      .push_data      (queue_push_data[m]),
      .pop            (queue_pop[m]),
      .not_empty      (queue_not_empty[m]),
      .full           (queue_full[m]),
      .full_next      (queue_full_next[m]),
      .head_valid     (queue_head_valid[m]),
      .head_address   (queue_head_address[m]),
      .head_data      (queue_head_data[m]),
      .search_address (return_address[m]),
      .search_hit     (queue_hit[m]),
      .search_data    (queue_hit_data[m])
    );

    rob_sram7_256x32 u_memory (
      .clk        (clk),
      .enable     (fetch_here[m] || (write_turn && queue_head_valid[m])),
      .write      (write_turn),
      .address    (memory_fetch_address[m] | (fetch_here[m] ? 8'd0 : queue_head_address[m])),
      .write_data ({23'd0, queue_head_data[m]}),
      .read_data  (memory_read_data[m])
    );
  end

  // Heads for the arbiter. A landed entry is never the head.
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      head_ready[t] = window[t][0].valid && window[t][0].ready;
      head_slice[t] = window[t][0].slice;
      head_index[t] = window[t][0].index;
      head_tag[t] = window[t][0].index;
      head_last[t] = window[t][0].last;
    end
  end

  // Fetch masks, registered from the next window and queue state so that the grant starts
  // from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_blocked <= '0;
    end else begin
      for (int t = 0; t < 16; t++)
        fetch_blocked[t] <= long_list_next[t] && queue_full_next[window_next[t][0].slice + 2'd1];
    end
  end

  // Invariants
  for (genvar t = 0; t < 16; t++) begin : g_check
    grant_needs_ready_head: assert property (@(posedge clk) disable iff (!rst_n)
      !grant_select[t] || (window[t][0].valid && window[t][0].ready));
    window_matches_length: assert property (@(posedge clk) disable iff (!rst_n)
      window[t][0].valid == (length[t] >= 11'd1) && window[t][1].valid == (length[t] >= 11'd2)
      && window[t][2].valid == (length[t] >= 11'd3));
    class_matches_length: assert property (@(posedge clk) disable iff (!rst_n)
      {long_list[t], length_is[t]} == length_class(length[t]));
    length_in_range: assert property (@(posedge clk) disable iff (!rst_n) length[t] <= 11'd1024);
    fetch_lands_in_long_list: assert property (@(posedge clk) disable iff (!rst_n)
      !return_select[t] || length[t] >= 11'd3);
    landing_in_list: assert property (@(posedge clk) disable iff (!rst_n)
      (!landed_at_next1[t] || length[t] >= 11'd2) && (!landed_at_next2[t] || length[t] >= 11'd3));
    fetch_blocked_matches_queue: assert property (@(posedge clk) disable iff (!rst_n)
      fetch_blocked[t] == (long_list[t] && queue_full[window[t][0].slice + 2'd1]));
    slices_follow_head: assert property (@(posedge clk) disable iff (!rst_n)
      !window[t][1].valid || current[t][1].slice == window[t][0].slice + 2'd1);
  end

  for (genvar m = 0; m < 4; m++) begin : g_memory_check
    fetch_only_when_queue_open: assert property (@(posedge clk) disable iff (!rst_n)
      !fetch_here[m] || !queue_full[m]);
    link_write_in_own_memory: assert property (@(posedge clk) disable iff (!rst_n)
      !queue_push[m] || queue_push_slice[m] == 2'(m));
    link_write_misses_fetch: assert property (@(posedge clk) disable iff (!rst_n)
      !(queue_push[m] && fetch_here[m]) || queue_push_address[m] != memory_fetch_address[m]);
  end

  append_select_matches: assert property (@(posedge clk) disable iff (!rst_n)
    append_select == (append_valid ? 16'd1 << append_tenant : 16'd0));

  for (genvar b = 0; b < 4; b++) begin : g_append_check
    slot_is_tag: assert property (@(posedge clk) disable iff (!rst_n)
      !(append_valid && 2'(b) <= append_len) || append_index[b] == append_tag);
  end

  single_fetch: assert property (@(posedge clk) disable iff (!rst_n) (fetch_here & (fetch_here - 1'b1)) == '0);
  single_grant: assert property (@(posedge clk) disable iff (!rst_n) (grant_select & (grant_select - 1'b1)) == '0);

endmodule
