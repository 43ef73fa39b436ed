// Allocator: admission, tag choice, and the reserve, cap and usage counts. A request taken
// at the port is decided in the next cycle from per-tenant headroom registers, so a decision
// is a mux and a compare with the request length. The free tag is chosen a cycle ahead and
// owns slot index tag in every slice, so its beats need no slot choice of their own.
module rob_alloc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             quiet,

  input  logic             alloc_valid,
  input  logic [3:0]       alloc_tenant,
  input  logic [1:0]       alloc_len,
  output logic             alloc_ready,
  output logic             alloc_rsp_valid,
  output logic             alloc_rsp_ok,
  output logic [7:0]       alloc_rsp_tag,
  output logic [15:0]      alloc_room,

  output logic [255:0]     tag_live,
  output logic             grant_valid,
  output logic [7:0]       grant_tag,
  output logic             alloc_refused,

  output logic             append_valid,
  output logic [3:0]       append_tenant,
  output logic [15:0]      append_select,
  output logic [1:0]       append_len,
  output logic [1:0]       append_first_slice,
  output logic [3:0][7:0]  append_index,
  output logic [7:0]       append_tag,

  output logic             table_write,
  output logic [7:0]       table_write_tag,
  output logic [39:0]      table_write_entry,

  input  logic             release_valid,
  input  logic [3:0]       release_tenant,
  input  logic [1:0]       release_slice,
  input  logic [7:0]       release_index,
  input  logic             release_last,
  input  logic [7:0]       release_tag,

  input  logic             reg_write,
  input  logic             reg_read,
  input  logic [11:0]      reg_address,
  input  logic [31:0]      reg_write_data,
  output logic [31:0]      reg_read_data,
  output logic             reg_error
);

  localparam logic [9:0] TAGS_WORD = 10'h005;
  localparam logic [5:0] RESERVE_BLOCK = 6'h04;
  localparam logic [5:0] CAP_BLOCK = 6'h05;
  localparam logic [5:0] USAGE_BLOCK = 6'h06;

  // Port and request
  logic [1:0]         gap;
  logic [1:0]         gap_next;
  logic               taken;
  logic               request_valid;
  logic [3:0]         request_tenant;
  logic [15:0]        request_select;
  logic [1:0]         request_len;
  logic [2:0]         beats;

  // Reserve R and cap C, headroom R - S and C - S, and R - G, which is the unused reserve
  // when positive (S, G, R and C as in the interface specification). The free tag count F is
  // kept with its slack F - U over the sum of unused reserves.
  logic [15:0][8:0]   reserve;
  logic [15:0][10:0]  cap;
  logic [15:0][11:0]  reserve_room;
  logic [15:0][11:0]  cap_room;
  logic [15:0][9:0]   tag_room;
  logic [15:0][1:0]   next_slice;
  logic [8:0]         free_tags;
  logic [8:0]         slack;
  logic [8:0]         reserve_sum;

  // Free bitmaps and prepared choices
  logic [255:0]       tag_free;
  logic [7:0]         tag_choice;
  logic               tag_choice_valid;
  logic [7:0]         tag_first;
  logic               tag_found;
  logic [255:0]       tag_choice_one_hot;
  logic [255:0]       tag_taken_one_hot;
  logic [255:0]       tag_freed_one_hot;
  logic [255:0]       live_one_hot;

  // Releases as seen by the counts
  logic               counted_valid;
  logic [15:0]        counted_select;
  logic               counted_last;
  logic               counted_tag;

  logic               live_valid;
  logic [7:0]         live_tag;

  // Decision
  logic [11:0]        request_reserve_room;
  logic [11:0]        request_cap_room;
  logic [9:0]         request_tag_room;
  logic [1:0]         first_slice;
  logic [15:0]        tenant_fits;
  logic               grant;

  // Count updates, worked out before the grant is known
  logic [11:0]        counted_reserve_room;
  logic [11:0]        counted_cap_room;
  logic [9:0]         counted_tag_room;
  logic               counted_request;
  logic [11:0]        reserve_room_counted;
  logic [11:0]        cap_room_counted;
  logic [9:0]         tag_room_counted;
  logic [11:0]        reserve_room_granted;
  logic [11:0]        cap_room_granted;
  logic [9:0]         tag_room_granted;
  logic               grant_uses_slack;
  logic [1:0][9:0]    slack_unwritten;

  // Register port
  logic [3:0]         reg_tenant;
  logic [15:0]        reg_select;
  logic [8:0]         addressed_reserve;
  logic [10:0]        addressed_cap;
  logic [11:0]        addressed_reserve_room;
  logic [9:0]         addressed_tag_room;
  logic               is_tags;
  logic               is_reserve;
  logic               is_cap;
  logic               is_usage;
  logic               reserve_accept;
  logic               cap_accept;
  logic [1:0]         tag_ok;
  logic               access_reserve_write;
  logic               access_cap_write;
  logic [11:0]        access_room_written;
  logic [11:0]        access_cap_room_written;
  logic [9:0]         access_tag_room_written;
  logic [9:0]         access_tag_room;
  logic [4:0]         access_raise_above;
  logic [8:0]         access_tags_above;
  logic [3:0]         access_room_step;
  logic [1:0]         access_tag_step;
  logic [1:0]         access_slack_step;
  logic               check_write;
  logic               check_read;
  logic               check_reserve_write;
  logic               check_cap_write;
  logic [11:0]        check_room_written;
  logic [11:0]        check_cap_room_written;
  logic [9:0]         check_tag_room_written;
  logic [9:0]         check_tag_room;
  logic [4:0]         check_raise_above;
  logic [8:0]         check_tags_above;
  logic [3:0]         check_room_step;
  logic [1:0]         check_tag_step;
  logic [1:0]         check_slack_step;
  logic [8:0]         reserve_sum_written;
  logic [1:0][11:0]   reserve_room_written;
  logic [1:0][9:0]    tag_room_written;
  logic [1:0][11:0]   cap_room_written;
  logic [1:0][11:0]   slack_written;
  logic [15:0]        alloc_room_next;

  function automatic logic at_least(input logic [11:0] value, input int limit);
    return !value[11] && value >= 12'(limit);
  endfunction

  // Port handshake and request register
  assign taken = alloc_valid && alloc_ready;
  assign gap_next = taken ? alloc_len : (gap != 2'd0 ? gap - 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
      alloc_ready <= 1'b0;
      request_valid <= 1'b0;
      request_tenant <= '0;
      request_select <= '0;
      request_len <= '0;
    end else begin
      gap <= gap_next;
      alloc_ready <= !quiet && gap_next == 2'd0;
      request_valid <= taken;
      request_select <= taken ? 16'd1 << alloc_tenant : 16'd0;
      if (taken) begin
        request_tenant <= alloc_tenant;
        request_len <= alloc_len;
      end
    end
  end

  // Admission
  assign beats = 3'(request_len) + 3'd1;

  always_comb begin
    request_reserve_room = '0;
    request_cap_room = '0;
    request_tag_room = '0;
    first_slice = '0;
    for (int t = 0; t < 16; t++) begin
      if (request_select[t]) begin
        request_reserve_room = request_reserve_room | reserve_room[t];
        request_cap_room = request_cap_room | cap_room[t];
        request_tag_room = request_tag_room | tag_room[t];
        first_slice = first_slice | next_slice[t];
      end
    end
  end

  // Every tenant's fit for the request length comes from its own registers, so the grant is
  // one AND-OR over the request select rather than a compare behind the count mux
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic has_unused;

      has_unused = !tag_room[t][9] && tag_room[t] != 10'd0;
      tenant_fits[t] = at_least(reserve_room[t], int'(beats))
                       || (at_least(cap_room[t], int'(beats)) && (has_unused || slack != 9'd0));
    end
  end

  assign grant = request_valid && |(request_select & tenant_fits);

  // Answer, append and table write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_rsp_valid <= 1'b0;
      alloc_rsp_ok <= 1'b0;
      alloc_rsp_tag <= '0;
      alloc_refused <= 1'b0;
      append_valid <= 1'b0;
      append_tenant <= '0;
      append_select <= '0;
      append_len <= '0;
      append_first_slice <= '0;
      append_index <= '0;
      append_tag <= '0;
      live_valid <= 1'b0;
      live_tag <= '0;
    end else begin
      alloc_rsp_valid <= request_valid;
      alloc_rsp_ok <= grant;
      alloc_rsp_tag <= grant ? tag_choice : 8'd0;
      alloc_refused <= request_valid && !grant;

      append_valid <= grant;
      append_tenant <= request_tenant;
      append_select <= grant ? request_select : 16'd0;
      append_len <= request_len;
      append_first_slice <= first_slice;
      append_tag <= tag_choice;
      for (int b = 0; b < 4; b++)
        append_index[b] <= 2'(b) <= request_len ? tag_choice : 8'd0;

      live_valid <= append_valid;
      live_tag <= append_tag;
    end
  end

  assign grant_valid = append_valid;
  assign grant_tag = append_tag;
  assign table_write = append_valid;
  assign table_write_tag = append_tag;
  assign table_write_entry = {append_index[3], append_index[2], append_index[1], append_index[0],
                              append_first_slice, append_len, append_tenant};

  // Tag bitmaps
  rob_decoder #(.INDEX_BITS(8)) u_tag_choice_decoder (
    .enable  (tag_choice_valid),
    .index   (tag_choice),
    .one_hot (tag_choice_one_hot)
  );

  rob_decoder #(.INDEX_BITS(8)) u_tag_taken_decoder (
    .enable  (append_valid),
    .index   (append_tag),
    .one_hot (tag_taken_one_hot)
  );

  rob_decoder #(.INDEX_BITS(8)) u_tag_freed_decoder (
    .enable  (release_valid && release_last),
    .index   (release_tag),
    .one_hot (tag_freed_one_hot)
  );

  rob_decoder #(.INDEX_BITS(8)) u_live_decoder (
    .enable  (live_valid),
    .index   (live_tag),
    .one_hot (live_one_hot)
  );

  // A tag counts as live for completions from the cycle after its answer, so a beat that
  // arrives together with the answer still finds it free. The free bit drops one cycle
  // before that, and the tag is still masked in that cycle.
  assign tag_live = ~tag_free & ~live_one_hot;

  // The tag granted last cycle is still marked free until this edge, so it is masked too
  rob_find_first #(
    .WIDTH      (256),
    .INDEX_BITS (8)
  ) u_tag_first (
    .bits  (tag_free & ~tag_choice_one_hot & ~tag_taken_one_hot),
    .found (tag_found),
    .index (tag_first)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free <= '1;
      tag_choice <= '0;
      tag_choice_valid <= 1'b0;
    end else begin
      tag_free <= (tag_free | tag_freed_one_hot) & ~tag_taken_one_hot;
      if (grant || !tag_choice_valid) begin
        tag_choice <= tag_first;
        tag_choice_valid <= tag_found;
      end
    end
  end

  // Releases reach the counts one cycle after the bitmap, so that every tag the counts call
  // free already has a prepared choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_valid <= 1'b0;
      counted_select <= '0;
      counted_last <= 1'b0;
    end else begin
      counted_valid <= release_valid;
      counted_select <= release_valid ? 16'd1 << release_tenant : 16'd0;
      counted_last <= release_last;
    end
  end

  assign counted_tag = counted_valid && counted_last;

  // Counts of the released tenant and of the tenant at the register address, by one-hot selects
  always_comb begin
    counted_reserve_room = '0;
    counted_cap_room = '0;
    counted_tag_room = '0;
    addressed_reserve = '0;
    addressed_cap = '0;
    addressed_reserve_room = '0;
    addressed_tag_room = '0;
    for (int t = 0; t < 16; t++) begin
      if (counted_select[t]) begin
        counted_reserve_room = counted_reserve_room | reserve_room[t];
        counted_cap_room = counted_cap_room | cap_room[t];
        counted_tag_room = counted_tag_room | tag_room[t];
      end
      if (reg_select[t]) begin
        addressed_reserve = addressed_reserve | reserve[t];
        addressed_cap = addressed_cap | cap[t];
        addressed_reserve_room = addressed_reserve_room | reserve_room[t];
        addressed_tag_room = addressed_tag_room | tag_room[t];
      end
    end
  end

  // Count updates. Within one cycle the counts take the release first, then the grant, then
  // a register write, and each candidate below is ready before the grant selects it.
  always_comb begin
    logic [9:0] request_tag_room_counted;

    counted_request = |(counted_select & request_select);

    reserve_room_counted = counted_reserve_room + 12'd1;
    cap_room_counted = counted_cap_room + 12'd1;
    tag_room_counted = counted_tag_room + 10'(counted_last);

    reserve_room_granted = request_reserve_room + 12'(counted_request) - 12'(beats);
    cap_room_granted = request_cap_room + 12'(counted_request) - 12'(beats);
    tag_room_granted = request_tag_room + 10'(counted_request && counted_last) - 10'd1;

    // A grant uses slack when its tenant has no unused reserve after this cycle's release
    request_tag_room_counted = request_tag_room + 10'(counted_request && counted_last);
    grant_uses_slack = request_tag_room_counted[9] || request_tag_room_counted == 10'd0;

    slack_unwritten[0] = 10'(slack) + 10'(counted_tag && counted_tag_room[9]);
    slack_unwritten[1] = slack_unwritten[0] - 10'(grant_uses_slack);
  end

  // Register decode
  assign reg_tenant = reg_address[5:2];
  assign reg_select = 16'd1 << reg_tenant;
  assign is_tags = reg_address[11:2] == TAGS_WORD;
  assign is_reserve = reg_address[11:6] == RESERVE_BLOCK;
  assign is_cap = reg_address[11:6] == CAP_BLOCK;
  assign is_usage = reg_address[11:6] == USAGE_BLOCK;

  // Register port. An access is worked out over two cycles. In its first cycle we take
  // everything that depends on the addressed tenant's counts as they stand, and we note how
  // this cycle's release and grant move them. In the second cycle only this cycle's release
  // and grant remain, and each of them moves a count by a small step, so the write check is
  // a pick among precomputed comparisons and the new counts are one short addition.
  //
  // A raise of R to R' is taken when the slack after the release and the grant covers
  // max(R', G) - max(R, G), which holds exactly when R' - R or R' - G is at most that slack.
  always_comb begin
    logic [8:0]  new_reserve;
    logic [11:0] slots_held;
    logic [11:0] tags_held;
    logic [11:0] raise;
    logic [11:0] above_tags;
    logic        sum_ok;
    logic        addressed_counted;
    logic        addressed_requested;

    new_reserve = reg_write_data[8:0];
    slots_held = 12'(addressed_reserve) - addressed_reserve_room;
    tags_held = 12'(addressed_reserve) - 12'(signed'(addressed_tag_room));
    sum_ok = 10'(reserve_sum) - 10'(addressed_reserve) + 10'(new_reserve) <= 10'd256;

    access_reserve_write = reg_write && is_reserve && reg_write_data <= 32'd256 && sum_ok;
    access_cap_write = reg_write && is_cap && reg_write_data <= 32'd1024;

    // Written counts against the counts as they stand, R' - S, C' - S, R' - G and R - G
    access_room_written = 12'(new_reserve) - slots_held;
    access_cap_room_written = 12'(reg_write_data[10:0]) - slots_held;
    access_tag_room_written = 10'(12'(new_reserve) - tags_held);
    access_tag_room = addressed_tag_room;

    // R' - R - slack and R' - G - slack, compared with every step that the two cycles'
    // releases and grants can add to the slack and to G
    raise = 12'(new_reserve) - 12'(addressed_reserve) - 12'(slack);
    above_tags = 12'(new_reserve) - 12'(slack) - tags_held;
    for (int k = 0; k < 5; k++)
      access_raise_above[k] = signed'(raise) > signed'(12'(k - 2));
    for (int k = 0; k < 9; k++)
      access_tags_above[k] = signed'(above_tags) > signed'(12'(k - 4));

    // Steps of this cycle's release and grant on the addressed tenant and on the slack
    addressed_counted = |(counted_select & reg_select);
    addressed_requested = grant && |(request_select & reg_select);
    access_room_step = 4'(addressed_counted) - (addressed_requested ? 4'(beats) : 4'd0);
    access_tag_step = 2'(addressed_counted && counted_last) - 2'(addressed_requested);
    access_slack_step = 2'(counted_tag && counted_tag_room[9]) - 2'(grant && grant_uses_slack);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_write <= 1'b0;
      check_read <= 1'b0;
      check_reserve_write <= 1'b0;
      check_cap_write <= 1'b0;
    end else begin
      check_write <= reg_write;
      check_read <= reg_read;
      check_reserve_write <= access_reserve_write;
      check_cap_write <= access_cap_write;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_write) begin
      check_room_written <= access_room_written;
      check_cap_room_written <= access_cap_room_written;
      check_tag_room_written <= access_tag_room_written;
      check_tag_room <= access_tag_room;
      check_raise_above <= access_raise_above;
      check_tags_above <= access_tags_above;
      check_room_step <= access_room_step;
      check_tag_step <= access_tag_step;
      check_slack_step <= access_slack_step;
    end
  end

  // Second cycle: the write takes effect, checked against the counts after this cycle's
  // release and grant, for either outcome of the grant
  always_comb begin
    logic counted_here;
    logic counted_tag_here;
    logic request_here;

    counted_here = |(counted_select & reg_select);
    counted_tag_here = counted_tag && counted_here;
    request_here = |(request_select & reg_select);
    reserve_sum_written = reserve_sum - addressed_reserve + reg_write_data[8:0];

    for (int g = 0; g < 2; g++) begin
      logic        granted_here;
      logic [1:0]  slack_change;
      logic [1:0]  tags_change;
      logic [4:0]  room_change;
      logic [2:0]  tag_change;
      logic [2:0]  raise_limit;
      logic [3:0]  tags_limit;
      logic [9:0]  unused_before;
      logic [11:0] rise;

      granted_here = g == 1 && request_here;
      slack_change = 2'(counted_tag && counted_tag_room[9]) - 2'(g == 1 && grant_uses_slack);
      tags_change = 2'(granted_here) - 2'(counted_tag_here);
      room_change = 5'(signed'(check_room_step)) + 5'(counted_here)
                    - (granted_here ? 5'(beats) : 5'd0);
      tag_change = 3'(signed'(check_tag_step)) + 3'(counted_tag_here) - 3'(granted_here);

      // Limits run from -2 to 2 and from -4 to 4, offset to index the comparisons
      raise_limit = 3'(signed'(slack_change)) + 3'(signed'(check_slack_step)) + 3'd2;
      tags_limit = 4'(signed'(slack_change)) + 4'(signed'(tags_change)) + 4'(signed'(check_slack_step))
                   - 4'(signed'(check_tag_step)) + 4'd4;
      tag_ok[g] = !check_raise_above[raise_limit] || !check_tags_above[tags_limit];

      reserve_room_written[g] = check_room_written + 12'(signed'(room_change));
      cap_room_written[g] = check_cap_room_written + 12'(signed'(room_change));
      unused_before = check_tag_room + 10'(signed'(tag_change));
      tag_room_written[g] = check_tag_room_written + 10'(signed'(tag_change));

      // The sum of unused reserves rises by max(0, R' - G) - max(0, R - G)
      rise = (tag_room_written[g][9] ? 12'd0 : 12'(tag_room_written[g]))
             - (unused_before[9] ? 12'd0 : 12'(unused_before));
      slack_written[g] = 12'(slack_unwritten[g]) - rise;
    end

    reserve_accept = check_reserve_write && tag_ok[grant];
    cap_accept = check_cap_write;
  end

  // Counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve <= '0;
      cap <= {16{11'd1024}};
      reserve_room <= '0;
      cap_room <= {16{12'd1024}};
      tag_room <= '0;
      next_slice <= '0;
      free_tags <= 9'd256;
      slack <= 9'd256;
      reserve_sum <= '0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        logic won;
        logic counted_here;
        logic written;

        won = grant && request_select[t];
        counted_here = counted_select[t];
        written = reserve_accept && reg_select[t];

        if (won)
          next_slice[t] <= first_slice + 2'(beats);

        if (written) begin
          reserve[t] <= reg_write_data[8:0];
          reserve_room[t] <= reserve_room_written[grant];
          tag_room[t] <= tag_room_written[grant];
        end else if (won) begin
          reserve_room[t] <= reserve_room_granted;
          tag_room[t] <= tag_room_granted;
        end else if (counted_here) begin
          reserve_room[t] <= reserve_room_counted;
          tag_room[t] <= tag_room_counted;
        end

        if (cap_accept && reg_select[t]) begin
          cap[t] <= reg_write_data[10:0];
          cap_room[t] <= cap_room_written[grant];
        end else if (won) begin
          cap_room[t] <= cap_room_granted;
        end else if (counted_here) begin
          cap_room[t] <= cap_room_counted;
        end
      end

      free_tags <= free_tags + 9'(counted_tag) - 9'(grant);
      slack <= reserve_accept ? slack_written[grant][8:0] : slack_unwritten[grant][8:0];
      if (reserve_accept)
        reserve_sum <= reserve_sum_written;
    end
  end

  // Register reads
  always_comb begin
    logic [8:0]  unused_sum;
    logic [10:0] slots;
    logic [8:0]  tags;

    unused_sum = free_tags - slack;
    slots = 11'(addressed_reserve) - addressed_reserve_room[10:0];
    tags = addressed_reserve - addressed_tag_room[8:0];
    reg_read_data = '0;
    if (is_tags)
      reg_read_data = {7'd0, unused_sum, 7'd0, free_tags};
    else if (is_reserve)
      reg_read_data = {23'd0, addressed_reserve};
    else if (is_cap)
      reg_read_data = {21'd0, addressed_cap};
    else if (is_usage)
      reg_read_data = {7'd0, tags, 5'd0, slots};
  end

  // The error is registered, so the port answers two cycles after the access. The read data
  // comes from the registers then, since the address is still held.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_error <= 1'b0;
    else if (check_write)
      reg_error <= !reserve_accept && !cap_accept;
    else
      reg_error <= check_read && !(is_tags || is_reserve || is_cap || is_usage);
  end

  // Room for a four-beat request, on the counts after this cycle's release and grant, so the
  // bit seen in a cycle counts every request taken up to two cycles before. A request taken
  // in the last cycle is not counted yet. Each tenant's flags are worked out for its count
  // candidates ahead of the grant.
  always_comb begin
    logic       granted_fits;
    logic       counted_fits;
    logic       spare_kept;
    logic       spare_used;

    granted_fits = at_least(reserve_room_granted, 4)
                   || (at_least(cap_room_granted, 4) && !tag_room_granted[9] && tag_room_granted != 10'd0);
    counted_fits = at_least(reserve_room_counted, 4)
                   || (at_least(cap_room_counted, 4) && !tag_room_counted[9] && tag_room_counted != 10'd0);
    spare_kept = slack_unwritten[0] != 10'd0;
    spare_used = slack_unwritten[1] != 10'd0;

    for (int t = 0; t < 16; t++) begin
      logic       fits;
      logic       cap_fits;
      logic       granted_cap_fits;
      logic       counted_cap_fits;

      fits = at_least(reserve_room[t], 4)
             || (at_least(cap_room[t], 4) && !tag_room[t][9] && tag_room[t] != 10'd0);
      cap_fits = at_least(cap_room[t], 4);
      granted_cap_fits = at_least(cap_room_granted, 4);
      counted_cap_fits = at_least(cap_room_counted, 4);

      if (grant && request_select[t])
        alloc_room_next[t] = granted_fits || (granted_cap_fits && spare_used);
      else if (counted_select[t])
        alloc_room_next[t] = counted_fits || (counted_cap_fits && (grant ? spare_used : spare_kept));
      else
        alloc_room_next[t] = fits || (cap_fits && (grant ? spare_used : spare_kept));
    end

    if (quiet)
      alloc_room_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc_room <= '0;
    else
      alloc_room <= alloc_room_next;
  end

  // Invariants
  slack_within_free_tags: assert property (@(posedge clk) disable iff (!rst_n) slack <= free_tags);
  free_tags_in_range: assert property (@(posedge clk) disable iff (!rst_n) free_tags <= 9'd256);
  reserve_sum_in_range: assert property (@(posedge clk) disable iff (!rst_n) reserve_sum <= 9'd256);
  slack_never_negative: assert property (@(posedge clk) disable iff (!rst_n)
    reserve_accept ? slack_written[grant] <= 12'd256 : slack_unwritten[grant] <= 10'd256);
  granted_tag_was_free: assert property (@(posedge clk) disable iff (!rst_n)
    !grant || (tag_choice_valid && tag_free[tag_choice] && !tag_taken_one_hot[tag_choice]));
  released_tag_was_live: assert property (@(posedge clk) disable iff (!rst_n)
    !(release_valid && release_last) || !tag_free[release_tag]);

  released_slot_is_tag: assert property (@(posedge clk) disable iff (!rst_n)
    !release_valid || release_index == release_tag);

  // The register port takes one access at a time, and holds its address and data for the
  // second cycle of the access
  register_access_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !((reg_write || reg_read) && ($past(reg_write || reg_read) || $past(reg_write || reg_read, 2))));
  register_access_held: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(reg_write || reg_read) || (reg_address == $past(reg_address)
                                      && reg_write_data == $past(reg_write_data)));
  register_address_held_for_answer: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(reg_read, 2) || reg_address == $past(reg_address, 2));
  grant_matches_counts: assert property (@(posedge clk) disable iff (!rst_n)
    grant == (request_valid && (at_least(request_reserve_room, int'(beats))
                                || (at_least(request_cap_room, int'(beats))
                                    && ((!request_tag_room[9] && request_tag_room != 10'd0)
                                        || slack != 9'd0)))));

`ifndef SYNTHESIS
  // Reference for the two-cycle write: the one-cycle check and counts on the live registers
  logic [1:0]         direct_tag_ok;
  logic [1:0][11:0]   direct_room_written;
  logic [1:0][11:0]   direct_cap_room_written;
  logic [1:0][9:0]    direct_tag_room_written;
  logic [1:0][11:0]   direct_slack_written;

  always_comb begin
    logic        counted_here;
    logic        request_here;
    logic [11:0] addressed_cap_room;
    logic [11:0] raise;
    logic [11:0] above_tags;
    logic [11:0] reserve_delta;
    logic [11:0] cap_delta;

    addressed_cap_room = '0;
    for (int t = 0; t < 16; t++)
      if (reg_select[t])
        addressed_cap_room = addressed_cap_room | cap_room[t];
    counted_here = |(counted_select & reg_select);
    request_here = |(request_select & reg_select);
    raise = 12'(reg_write_data[8:0]) - 12'(addressed_reserve) - 12'(slack);
    above_tags = raise + 12'(signed'(addressed_tag_room));
    reserve_delta = 12'(reg_write_data[8:0]) - 12'(addressed_reserve);
    cap_delta = 12'(reg_write_data[10:0]) - 12'(addressed_cap);

    for (int g = 0; g < 2; g++) begin
      logic [11:0] slack_change;
      logic [11:0] tags_change;
      logic        granted_here;
      logic [9:0]  unused_before;

      granted_here = g == 1 && request_here;
      slack_change = 12'(counted_tag && counted_tag_room[9]) - 12'(g == 1 && grant_uses_slack);
      tags_change = 12'(granted_here) - 12'(counted_tag && counted_here);
      direct_tag_ok[g] = !(signed'(raise) > signed'(slack_change))
                         || !(signed'(above_tags) > signed'(slack_change + tags_change));
      direct_room_written[g] = (granted_here ? reserve_room_granted
                                : counted_here ? reserve_room_counted : addressed_reserve_room)
                               + reserve_delta;
      direct_cap_room_written[g] = (granted_here ? cap_room_granted
                                    : counted_here ? cap_room_counted : addressed_cap_room)
                                   + cap_delta;
      unused_before = granted_here ? tag_room_granted
                      : counted_tag && counted_here ? tag_room_counted : addressed_tag_room;
      direct_tag_room_written[g] = unused_before + 10'(reserve_delta);
      direct_slack_written[g] = 12'(slack) + slack_change
                                - ((direct_tag_room_written[g][9] ? 12'd0 : 12'(direct_tag_room_written[g]))
                                   - (unused_before[9] ? 12'd0 : 12'(unused_before)));
    end
  end

  write_check_matches: assert property (@(posedge clk) disable iff (!rst_n)
    !check_reserve_write || (tag_ok[grant] == direct_tag_ok[grant]
                             && reserve_room_written[grant] == direct_room_written[grant]
                             && tag_room_written[grant] == direct_tag_room_written[grant]
                             && slack_written[grant] == direct_slack_written[grant]));
  cap_write_matches: assert property (@(posedge clk) disable iff (!rst_n)
    !check_cap_write || cap_room_written[grant] == direct_cap_room_written[grant]);
`endif

  // Every tag held covers at least one slot held, so G <= S, and S <= 1024, and both
  // headrooms count the same slots
  for (genvar t = 0; t < 16; t++) begin : g_tenant_check
    tags_within_slots: assert property (@(posedge clk) disable iff (!rst_n)
      signed'(reserve_room[t]) <= signed'(12'(signed'(tag_room[t]))));
    slots_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      signed'(reserve_room[t]) >= signed'(12'(reserve[t]) - 12'd1024));
    headrooms_agree: assert property (@(posedge clk) disable iff (!rst_n)
      reserve_room[t] - 12'(reserve[t]) == cap_room[t] - 12'(cap[t]));
  end

endmodule
