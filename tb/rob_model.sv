// Reference model of Tinsnips-ROB at its ports and registers
package rob_model_pkg;

  localparam int TENANTS = 16;
  localparam int TAGS = 256;
  localparam int SLICES = 4;
  localparam int RESERVE_LIMIT = 256;
  localparam int CAP_LIMIT = 1024;

  // Port timing, in clk cycles
  localparam int HEAD_LATENCY = 13;
  localparam int WRITE_DELAY = HEAD_LATENCY - 7;
  localparam int READY_AFTER_QUIET = 10;
  localparam int QUIET_COUNT_CYCLES = 4;

  // A release reaches the counts at most 3 cycles after it happens, and it happens before the beat appears at
  // drain_valid. We add one cycle for the decision and one more for the registered alloc_room.
  localparam int COUNT_LAG = 4;
  localparam int ROOM_LAG = 5;

  // Other tenants' beats that may leave ahead of a waiting tenant: one per tenant in the rotation, plus what was
  // already granted into the read pipeline and output queue when it became ready.
  localparam int FAIRNESS_BOUND = 40;

  // Drained beats stay in the counts this long, which bounds the APB access that a register check can span
  localparam int KEEP_DRAINED = 256;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_QUIET_LENGTH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h010;
  localparam logic [11:0] ADDR_TAGS = 12'h014;
  localparam logic [11:0] ADDR_COUNTERS = 12'h020;
  localparam logic [11:0] ADDR_RESERVE = 12'h100;
  localparam logic [11:0] ADDR_CAP = 12'h140;
  localparam logic [11:0] ADDR_USAGE = 12'h180;

  localparam logic [31:0] ID_VALUE = 32'h524F_4201;
  localparam int QUIET_LENGTH_MAX = 'hFF_FFFF;

  localparam int COUNTERS = 7;
  localparam int DROP_FREE_TAG = 0;
  localparam int DROP_BEAT_RANGE = 1;
  localparam int DROP_DUPLICATE = 2;
  localparam int DROP_QUIET = 3;
  localparam int ECC_CORRECTED = 4;
  localparam int ECC_UNCORRECTABLE = 5;
  localparam int ALLOC_REFUSED = 6;

  function automatic string counter_name(int index);
    case (index)
      DROP_FREE_TAG: return "DROP_FREE_TAG";
      DROP_BEAT_RANGE: return "DROP_BEAT_RANGE";
      DROP_DUPLICATE: return "DROP_DUPLICATE";
      DROP_QUIET: return "DROP_QUIET";
      ECC_CORRECTED: return "ECC_CORRECTED";
      ECC_UNCORRECTABLE: return "ECC_UNCORRECTABLE";
      default: return "ALLOC_REFUSED";
    endcase
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return ADDR_COUNTERS + 12'(4 * index);
  endfunction

  function automatic logic [11:0] reserve_address(int tenant);
    return ADDR_RESERVE + 12'(4 * tenant);
  endfunction

  function automatic logic [11:0] cap_address(int tenant);
    return ADDR_CAP + 12'(4 * tenant);
  endfunction

  function automatic logic [11:0] usage_address(int tenant);
    return ADDR_USAGE + 12'(4 * tenant);
  endfunction

  function automatic int max0(int value);
    return value > 0 ? value : 0;
  endfunction

  typedef enum int {
    COMP_ACCEPT,
    COMP_UNCOUNTED,
    COMP_QUIET,
    COMP_FREE_TAG,
    COMP_BEAT_RANGE,
    COMP_DUPLICATE,
    COMP_EITHER
  } comp_result_e;

  typedef enum int {
    CORE_RESET,
    CORE_QUIET,
    CORE_ENDING,
    CORE_RUN
  } core_state_e;

  // xorshift generator, so that +seed alone decides the stimulus
  class rob_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      void'(next());
    endfunction

    function automatic longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function automatic int range(int low, int high);
      longint unsigned span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function automatic bit percent(int chance);
      return range(0, 99) < chance;
    endfunction

    function automatic logic [511:0] wide();
      logic [511:0] value;
      for (int word = 0; word < 8; word++)
        value[word * 64 +: 64] = next();
      return value;
    endfunction
  endclass

  typedef class rob_request;

  class rob_beat;
    rob_request request;
    int tenant = 0;
    int tag = 0;
    int index = 0;
    bit last = 0;
    int slice = 0;
    logic [511:0] data;
    logic [511:0] stored;
    int flip = 0;
    int accept_cycle = -1;
    int appear_cycle = -1;
    int drain_cycle = -1;

    // host scheduling
    int send_after = 0;
    int due = 0;
  endclass

  class rob_request;
    int tenant = 0;
    int tag = 0;
    int len = 0;
    int take_cycle = 0;
    int grant_cycle = 0;
    rob_beat beats[4];
    bit received[4];
  endclass

  typedef struct {
    int cycle;
    int tenant;
    int len;
  } take_t;

  typedef struct {
    int cycle;
    logic [15:0] room;
  } room_sample_t;

  class rob_model;
    int cycle = 0;
    int errors = 0;
    int printed = 0;
    string phase = "power-up";

    // configuration as the core holds it
    int reserve[TENANTS];
    int cap[TENANTS];

    // one register write whose effect may or may not be seen by a decision
    int alt_tenant = -1;
    int alt_reserve = 0;
    int alt_cap = 0;
    int alt_until = 0;

    // tags, order lists and requests awaiting an answer
    rob_request owner[TAGS];
    rob_beat pending[TENANTS][$];
    rob_beat live[TENANTS][$];

    // Slice of each tenant's next slot, by the rule in *Tinsnips-ROB plan*, "Slots, tags and order". The ports do
    // not show slices, so this only sets up the directed cases.
    int slot_phase[TENANTS];
    take_t takes[$];
    room_sample_t rooms[$];

    // counters, as a range where the specification leaves the count open
    int count_min[COUNTERS];
    int count_max[COUNTERS];
    int drops_min = 0;
    int drops_max = 0;
    bit drops_known = 1;

    // core state
    core_state_e core = CORE_RESET;
    int reset_cycle = 0;
    int release_cycle = 0;
    int ending_from = -1;
    int ending_until = 0;
    int run_cycle = 0;
    int inject = 0;
    int ready_low_until = 0;
    int reset_grace = 4;

    // Outcome of a beat stored at each slot index under the SRAM models' read faults: 0 clean, 1 corrected,
    // 2 poisoned. The slot index of a beat is its tag in every slice.
    int read_fault[TAGS] = '{default: 0};

    // drain port state
    rob_beat shown;
    int shown_tenant = 0;
    logic [511:0] shown_data;
    bit shown_last = 0;
    bit shown_poison = 0;
    int wait_count[TENANTS];
    int last_appear[TENANTS];
    bit check_room = 1;

    // statistics
    int takes_total = 0;
    int grants = 0;
    int refusals = 0;
    int accepted = 0;
    int drained = 0;
    int drops_seen = 0;
    bit tag_used[TAGS];
    int tags_used = 0;
    int slow_tenant = -1;
    int slow_at_cap_refusals = 0;
    int grants_while_capped = 0;
    int reserve_grants_while_capped = 0;
    int max_wait = 0;

    // scratch counts
    int slots_lo[TENANTS];
    int tags_lo[TENANTS];
    int slots_hi[TENANTS];
    int tags_hi[TENANTS];

    function new();
      for (int tag = 0; tag < TAGS; tag++)
        tag_used[tag] = 0;
      core_reset(0, 16);
    endfunction

    function automatic void error(string check, string message);
      errors++;
      if (printed < 60)
        $display("%0t ERROR %s (%s, cycle %0d): %s", $time, check, phase, cycle, message);
      else if (printed == 60)
        $display("%0t ERROR further messages suppressed", $time);
      printed++;
    endfunction

    // Counts and the admission rule

    function automatic int reserve_of(int tenant, bit alternative);
      if (alternative && tenant == alt_tenant)
        return alt_reserve;
      return reserve[tenant];
    endfunction

    function automatic int cap_of(int tenant, bit alternative);
      if (alternative && tenant == alt_tenant)
        return alt_cap;
      return cap[tenant];
    endfunction

    // Optimistic counts take a beat as released once it and every earlier beat of its tenant could have been
    // written by seen_cycle (a beat is written 6 cycles after its completion at the earliest). Pessimistic counts
    // take it as released only once it appeared at drain_valid by seen_cycle. Requests taken after take_limit are
    // left out.
    function automatic void count_held(bit optimistic, int take_limit, int seen_cycle,
                                       output int slots[TENANTS], output int tags[TENANTS]);
      if (cycle - seen_cycle >= KEEP_DRAINED)
        error("counts", "a check reaches further back than the drained beats kept");
      for (int t = 0; t < TENANTS; t++) begin
        bit prefix = 1;
        slots[t] = 0;
        tags[t] = 0;
        foreach (live[t][i]) begin
          rob_beat b = live[t][i];
          bit released;
          if (optimistic) begin
            if (b.accept_cycle < 0 || b.accept_cycle + WRITE_DELAY > seen_cycle)
              prefix = 0;
            released = prefix;
          end
          else
            released = b.appear_cycle >= 0 && b.appear_cycle <= seen_cycle;
          if (!released && b.request.take_cycle <= take_limit) begin
            slots[t]++;
            if (b.last)
              tags[t]++;
          end
        end
      end

      // A request still awaiting its answer may have been granted
      if (!optimistic)
        foreach (takes[i])
          if (takes[i].cycle <= take_limit) begin
            slots[takes[i].tenant] += takes[i].len;
            tags[takes[i].tenant]++;
          end
    endfunction

    function automatic bit admit(int tenant, int beats, bit pessimistic, bit alternative);
      int free_tags = TAGS;
      int unused = 0;
      int r;
      int c;
      int s;
      int g;
      for (int t = 0; t < TENANTS; t++) begin
        int held = pessimistic ? tags_hi[t] : tags_lo[t];
        free_tags -= held;
        unused += max0(reserve_of(t, alternative) - held);
      end
      r = reserve_of(tenant, alternative);
      c = cap_of(tenant, alternative);
      s = pessimistic ? slots_hi[tenant] : slots_lo[tenant];
      g = pessimistic ? tags_hi[tenant] : tags_lo[tenant];
      if (s + beats <= r)
        return 1;
      if (s + beats > c)
        return 0;
      return free_tags - 1 >= unused - max0(r - g) + max0(r - g - 1);
    endfunction

    function automatic bit window_open(int at_cycle);
      return alt_tenant >= 0 && at_cycle <= alt_until;
    endfunction

    // The rule is monotone in every count, so the fewest holdings bound what may be granted and the most
    // holdings what must be granted.
    function automatic void bounds(int tenant, int beats, int at_cycle, output bit may, output bit must);
      may = admit(tenant, beats, 0, 0);
      must = admit(tenant, beats, 1, 0);
      if (window_open(at_cycle)) begin
        may |= admit(tenant, beats, 0, 1);
        must &= admit(tenant, beats, 1, 1);
      end
    endfunction

    // The answer is registered one cycle after the take, so a release up to then may count
    function automatic void counts_for_decision(int take_cycle);
      count_held(1, take_cycle - 1, take_cycle + 1, slots_lo, tags_lo);
      count_held(0, take_cycle - 1, take_cycle - COUNT_LAG, slots_hi, tags_hi);
    endfunction

    // Tags

    function automatic bit possibly_free(rob_request request, int by_cycle);
      int t = request.tenant;
      rob_beat last_beat = request.beats[request.len - 1];
      foreach (live[t][i]) begin
        rob_beat b = live[t][i];
        if (b.accept_cycle < 0 || b.accept_cycle + WRITE_DELAY > by_cycle)
          return 0;
        if (b == last_beat)
          return 1;
      end
      return 1;
    endfunction

    function automatic int tags_held_total(bit pessimistic);
      int total = 0;
      for (int t = 0; t < TENANTS; t++)
        total += pessimistic ? tags_hi[t] : tags_lo[t];
      return total;
    endfunction

    // Allocation port

    function automatic void alloc_sample(int e, bit ready, bit valid, int tenant, int len_code);
      if (core == CORE_RESET) begin
        if (e > reset_cycle + reset_grace && ready)
          error("reset", "alloc_ready high while rst_n is low");
        return;
      end
      if (core == CORE_QUIET && ready)
        error("quiet period", "alloc_ready high during the quiet period");
      if (core == CORE_ENDING || core == CORE_RUN) begin
        if (e <= ready_low_until && ready)
          error("alloc pacing", "alloc_ready high within n-1 cycles after an n-beat request");
        if (core == CORE_RUN && e > ready_low_until && !ready)
          error("alloc availability", "alloc_ready low outside reset, the quiet period and request pacing");
      end
      if (valid && ready) begin
        take_t item;
        item.cycle = e;
        item.tenant = tenant;
        item.len = len_code + 1;
        takes.push_back(item);
        ready_low_until = e + len_code;
        takes_total++;
      end
    endfunction

    function automatic rob_request response(int r, bit ok, int tag);
      take_t item;
      bit may;
      bit must;
      rob_request request;
      if (core == CORE_RESET) begin
        if (r > reset_cycle + reset_grace)
          error("reset", "alloc_rsp_valid while rst_n is low");
        return null;
      end
      if (takes.size() == 0 || takes[0].cycle != r - 2) begin
        error("alloc response", "alloc_rsp_valid without a request taken two cycles before");
        return null;
      end
      item = takes.pop_front();
      counts_for_decision(item.cycle);
      bounds(item.tenant, item.len, item.cycle, may, must);
      if (ok && !may)
        error("admission", $sformatf("tenant %0d, %0d beats granted against the rule (slots %0d-%0d, tags %0d-%0d)",
                                     item.tenant, item.len, slots_lo[item.tenant], slots_hi[item.tenant],
                                     tags_lo[item.tenant], tags_hi[item.tenant]));
      if (!ok && must)
        error("admission", $sformatf("tenant %0d, %0d beats refused though the rule grants it (slots %0d-%0d, tags %0d-%0d, free %0d-%0d)",
                                     item.tenant, item.len, slots_lo[item.tenant], slots_hi[item.tenant],
                                     tags_lo[item.tenant], tags_hi[item.tenant],
                                     TAGS - tags_held_total(1), TAGS - tags_held_total(0)));
      if (slow_tenant >= 0 && item.tenant != slow_tenant && ok && slots_lo[slow_tenant] + 1 > cap[slow_tenant]) begin
        grants_while_capped++;
        if (slots_hi[item.tenant] + item.len <= reserve[item.tenant])
          reserve_grants_while_capped++;
      end
      if (!ok) begin
        if (tag != 0)
          error("alloc response", "refused request with a nonzero alloc_rsp_tag");
        refusals++;
        count_min[ALLOC_REFUSED]++;
        count_max[ALLOC_REFUSED]++;
        if (item.tenant == slow_tenant && slots_lo[slow_tenant] + item.len > cap[slow_tenant])
          slow_at_cap_refusals++;
        return null;
      end

      if (owner[tag] != null)
        if (!possibly_free(owner[tag], item.cycle + 1))
          error("tag reuse", $sformatf("tag %0d granted while its request for tenant %0d is still live",
                                       tag, owner[tag].tenant));
      request = new;
      request.tenant = item.tenant;
      request.tag = tag;
      request.len = item.len;
      request.take_cycle = item.cycle;
      request.grant_cycle = r;
      for (int b = 0; b < item.len; b++) begin
        rob_beat beat = new;
        beat.request = request;
        beat.tenant = item.tenant;
        beat.tag = tag;
        beat.index = b;
        beat.last = b == item.len - 1;
        beat.slice = (slot_phase[item.tenant] + b) % SLICES;
        request.beats[b] = beat;
        pending[item.tenant].push_back(beat);
        live[item.tenant].push_back(beat);
      end
      slot_phase[item.tenant] = (slot_phase[item.tenant] + item.len) % SLICES;
      owner[tag] = request;
      grants++;
      if (!tag_used[tag]) begin
        tag_used[tag] = 1;
        tags_used++;
      end
      return request;
    endfunction

    // Completion port

    function automatic void count_definite(int index);
      count_min[index]++;
      count_max[index]++;
      drops_min++;
      drops_max++;
      drops_seen++;
    endfunction

    function automatic void count_either(int first, int second);
      count_max[first]++;
      count_max[second]++;
      drops_min++;
      drops_max++;
      drops_seen++;
    endfunction

    function automatic comp_result_e completion(int k, int tag, int index, logic [511:0] data);
      rob_request request = owner[tag];
      rob_beat beat;
      case (core)
        CORE_RESET:
          return COMP_UNCOUNTED;
        CORE_QUIET: begin
          if (k <= release_cycle + QUIET_COUNT_CYCLES) begin
            count_max[DROP_QUIET]++;
            drops_max++;
            return COMP_UNCOUNTED;
          end
          count_definite(DROP_QUIET);
          return COMP_QUIET;
        end
        CORE_ENDING:
          if (request == null) begin
            count_either(DROP_QUIET, DROP_FREE_TAG);
            return COMP_EITHER;
          end
        default: ;
      endcase
      if (request == null) begin
        count_definite(DROP_FREE_TAG);
        return COMP_FREE_TAG;
      end
      if (request.grant_cycle >= k) begin
        count_definite(DROP_FREE_TAG);
        return COMP_FREE_TAG;
      end
      if (possibly_free(request, k + 1)) begin
        count_either(DROP_FREE_TAG, index >= request.len ? DROP_BEAT_RANGE : DROP_DUPLICATE);
        return COMP_EITHER;
      end
      if (index >= request.len) begin
        count_definite(DROP_BEAT_RANGE);
        return COMP_BEAT_RANGE;
      end
      if (request.received[index]) begin
        count_definite(DROP_DUPLICATE);
        return COMP_DUPLICATE;
      end
      request.received[index] = 1;
      beat = request.beats[index];
      beat.stored = data;
      beat.accept_cycle = k;
      beat.flip = inject != 0 ? inject : read_fault[tag];
      inject = 0;
      accepted++;
      return COMP_ACCEPT;
    endfunction

    // Drain port

    function automatic void drain_sample(int e, bit valid, bit ready, int tenant, logic [511:0] data, bit last,
                                         bit poison);
      if (core == CORE_RESET) begin
        if (e > reset_cycle + reset_grace && valid)
          error("reset", "drain_valid high while rst_n is low");
        return;
      end
      if (!valid) begin
        if (shown != null)
          error("drain hold", "drain_valid fell before the beat was taken");
        shown = null;
        return;
      end

      if (shown == null) begin
        rob_beat beat;
        if (pending[tenant].size() == 0) begin
          error("drain order", $sformatf("beat for tenant %0d, which has none outstanding", tenant));
          return;
        end
        beat = pending[tenant][0];
        if (beat.accept_cycle < 0)
          error("drain order", $sformatf("tenant %0d tag %0d beat %0d leaves before its completion arrived",
                                         tenant, beat.tag, beat.index));
        else if (e - beat.accept_cycle < HEAD_LATENCY)
          error("head latency", $sformatf("tenant %0d beat left %0d cycles after its completion",
                                          tenant, e - beat.accept_cycle));
        if (last != beat.last)
          error("drain last", $sformatf("tenant %0d tag %0d beat %0d: drain_last %0d", tenant, beat.tag,
                                        beat.index, last));
        if (poison != (beat.flip == 2))
          error("drain poison", $sformatf("tenant %0d tag %0d beat %0d: drain_poison %0d, expected %0d", tenant,
                                          beat.tag, beat.index, poison, beat.flip == 2));
        if (!poison && beat.accept_cycle >= 0 && data !== beat.stored)
          error("drain data", $sformatf("tenant %0d tag %0d beat %0d: data %h..., expected %h...", tenant,
                                        beat.tag, beat.index, data[63:0], beat.stored[63:0]));
        beat.appear_cycle = e;
        if (beat.last && owner[beat.tag] == beat.request)
          owner[beat.tag] = null;
        shown = beat;
        shown_tenant = tenant;
        shown_data = data;
        shown_last = last;
        shown_poison = poison;

        // Fairness
        for (int t = 0; t < TENANTS; t++) begin
          if (t == tenant || pending[t].size() == 0)
            continue;
          if (pending[t][0].accept_cycle < 0 || pending[t][0].accept_cycle + HEAD_LATENCY > e)
            continue;
          wait_count[t]++;
          if (wait_count[t] > max_wait)
            max_wait = wait_count[t];
          if (wait_count[t] == FAIRNESS_BOUND + 1)
            error("drain fairness", $sformatf("tenant %0d passed over by %0d beats of other tenants",
                                              t, wait_count[t]));
        end
        wait_count[tenant] = 0;
        last_appear[tenant] = e;
      end
      else if (tenant != shown_tenant || data !== shown_data || last != shown_last || poison != shown_poison)
        error("drain hold", "drain outputs changed while drain_ready was low");

      if (ready) begin
        rob_beat beat = shown;
        void'(pending[beat.tenant].pop_front());
        beat.drain_cycle = e;
        drained++;
        if (beat.flip == 1) begin
          count_min[ECC_CORRECTED]++;
          count_max[ECC_CORRECTED]++;
        end
        if (beat.flip == 2) begin
          count_min[ECC_UNCORRECTABLE]++;
          count_max[ECC_UNCORRECTABLE]++;
        end
        shown = null;
      end
    endfunction

    // alloc_room is registered, counts a taken request one or two cycles later and a release a few cycles later
    function automatic void room_sample(int e, logic [15:0] room);
      room_sample_t item;
      if (core != CORE_RUN || !check_room || e < run_cycle + 2)
        return;
      item.cycle = e;
      item.room = room;
      rooms.push_back(item);
    endfunction

    function automatic void room_check(room_sample_t item);
      count_held(1, item.cycle - 2, item.cycle - 1, slots_lo, tags_lo);
      count_held(0, item.cycle - 1, item.cycle - ROOM_LAG, slots_hi, tags_hi);
      for (int t = 0; t < TENANTS; t++) begin
        bit may;
        bit must;
        bounds(t, 4, item.cycle, may, must);
        if (item.room[t] && !may)
          error("alloc_room", $sformatf("bit %0d high though a 4-beat request would be refused", t));
        if (!item.room[t] && must)
          error("alloc_room", $sformatf("bit %0d low though a 4-beat request would be granted", t));
      end
    endfunction

    // Per-cycle housekeeping, after every port of the cycle was sampled
    function automatic void tick(int e);
      if (core == CORE_QUIET && ending_from >= 0 && e >= ending_from)
        core = CORE_ENDING;
      if (core == CORE_ENDING && e > ending_until + READY_AFTER_QUIET) begin
        core = CORE_RUN;
        run_cycle = e;
        ending_from = -1;
      end
      while (takes.size() > 0 && takes[0].cycle + 2 < e) begin
        error("alloc response", $sformatf("no answer two cycles after the request taken at cycle %0d",
                                          takes[0].cycle));
        void'(takes.pop_front());
      end
      while (rooms.size() > 0 && rooms[0].cycle + 2 <= e)
        room_check(rooms.pop_front());
      for (int t = 0; t < TENANTS; t++)
        while (live[t].size() > 0) begin
          if (live[t][0].drain_cycle < 0 || live[t][0].appear_cycle + KEEP_DRAINED >= e)
            break;
          void'(live[t].pop_front());
        end
      if (alt_tenant >= 0 && e > alt_until + 4)
        alt_tenant = -1;
    endfunction

    // Resets and the quiet period

    function automatic void core_reset(int e, int grace);
      core = CORE_RESET;
      reset_cycle = e;
      reset_grace = grace;
      for (int t = 0; t < TENANTS; t++) begin
        pending[t].delete();
        live[t].delete();
        slot_phase[t] = 0;
        reserve[t] = 0;
        cap[t] = CAP_LIMIT;
        wait_count[t] = 0;
        last_appear[t] = 0;
      end
      for (int tag = 0; tag < TAGS; tag++)
        owner[tag] = null;
      for (int i = 0; i < COUNTERS; i++) begin
        count_min[i] = 0;
        count_max[i] = 0;
      end
      drops_min = 0;
      drops_max = 0;
      drops_known = 1;
      takes.delete();
      rooms.delete();
      inject = 0;
      shown = null;
      alt_tenant = -1;
      ready_low_until = 0;
      ending_from = -1;
    endfunction

    function automatic void core_release(int e);
      core = CORE_QUIET;
      release_cycle = e;
    endfunction

    // The quiet period ends somewhere between the two cycles, and alloc_ready follows within 10 cycles
    function automatic void quiet_ends(int first, int last);
      ending_from = first;
      ending_until = last;
      if (core == CORE_QUIET && cycle >= first)
        core = CORE_ENDING;
    endfunction

    // The quiet period starts again with no known end
    function automatic void quiet_restarts();
      if (core == CORE_QUIET || core == CORE_ENDING) begin
        core = CORE_QUIET;
        ending_from = -1;
      end
    endfunction

    // Register writes that take effect somewhere inside the APB access

    function automatic void write_begins(int tenant, bit is_reserve, int value);
      alt_tenant = tenant;
      alt_reserve = is_reserve ? value : reserve[tenant];
      alt_cap = is_reserve ? cap[tenant] : value;
      alt_until = 1 << 30;
    endfunction

    function automatic void write_ends(int e, bit taken);
      if (alt_tenant < 0)
        return;
      if (taken) begin
        int old_reserve = reserve[alt_tenant];
        int old_cap = cap[alt_tenant];
        reserve[alt_tenant] = alt_reserve;
        cap[alt_tenant] = alt_cap;
        alt_reserve = old_reserve;
        alt_cap = old_cap;
        alt_until = e + 3;
      end
      else
        alt_tenant = -1;
    endfunction

    // Outcome bounds of a reserve write made between the two cycles
    function automatic void reserve_write_bounds(int tenant, int value, int first, int last,
                                                 output bit may, output bit must);
      int sum = 0;
      bit fits;
      for (int t = 0; t < TENANTS; t++)
        sum += t == tenant ? value : reserve[t];
      fits = value <= RESERVE_LIMIT && sum <= RESERVE_LIMIT;
      count_held(1, first - 1, last, slots_lo, tags_lo);
      count_held(0, last, first - COUNT_LAG, slots_hi, tags_hi);
      may = fits && reserve_rise_covered(tenant, value, 0);
      must = fits && reserve_rise_covered(tenant, value, 1);
    endfunction

    function automatic bit reserve_rise_covered(int tenant, int value, bit pessimistic);
      int free_tags = TAGS;
      int unused = 0;
      int g = pessimistic ? tags_hi[tenant] : tags_lo[tenant];
      for (int t = 0; t < TENANTS; t++) begin
        int held = pessimistic ? tags_hi[t] : tags_lo[t];
        free_tags -= held;
        unused += max0(reserve[t] - held);
      end
      if (value <= reserve[tenant])
        return 1;
      return free_tags >= unused - max0(reserve[tenant] - g) + max0(value - g);
    endfunction

    // Register read bounds over an access between the two cycles
    function automatic void usage_bounds(int tenant, int first, int last, output int slots_min,
                                         output int slots_max, output int tags_min, output int tags_max);
      count_held(1, first - 1, last, slots_lo, tags_lo);
      count_held(0, last, first - COUNT_LAG, slots_hi, tags_hi);
      slots_min = slots_lo[tenant];
      slots_max = slots_hi[tenant];
      tags_min = tags_lo[tenant];
      tags_max = tags_hi[tenant];
    endfunction

    function automatic void tags_bounds(int first, int last, output int free_min, output int free_max,
                                        output int unused_min, output int unused_max);
      count_held(1, first - 1, last, slots_lo, tags_lo);
      count_held(0, last, first - COUNT_LAG, slots_hi, tags_hi);
      free_min = TAGS - tags_held_total(1);
      free_max = TAGS - tags_held_total(0);
      unused_min = 0;
      unused_max = 0;
      for (int t = 0; t < TENANTS; t++) begin
        unused_min += max0(reserve[t] - tags_hi[t]);
        unused_max += max0(reserve[t] - tags_lo[t]);
      end
    endfunction

    // Counters

    function automatic bit counter_matches(int index, int value);
      return value >= count_min[index] && value <= count_max[index];
    endfunction

    function automatic void counter_cleared(int index);
      count_min[index] = 0;
      count_max[index] = 0;
      if (index <= DROP_QUIET)
        drops_known = 0;
    endfunction

    function automatic void all_drop_counters_cleared();
      drops_min = 0;
      drops_max = 0;
      drops_known = 1;
    endfunction

    // Queries for the bench

    function automatic int pending_total();
      int total = 0;
      for (int t = 0; t < TENANTS; t++)
        total += pending[t].size();
      return total;
    endfunction

    function automatic int ready_backlog();
      int total = 0;
      for (int t = 0; t < TENANTS; t++)
        foreach (pending[t][i]) begin
          if (pending[t][i].accept_cycle < 0)
            break;
          total++;
        end
      return total;
    endfunction

    function automatic int held_slots(int tenant);
      return pending[tenant].size();
    endfunction
  endclass

endpackage
