`timescale 1ns/1ps

// Self-checking top-level testbench of Tinsnips-ROB
module tinsnips_rob_tb;
  import rob_model_pkg::*;

  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_HOLD = 60.0;
  localparam int WATCHDOG_CYCLES = 120000;

  // Ports
  // Both resets start high and fall at time 0 in power_up. The reset
  // synchronizers clear on that edge, which a reset held low from the start
  // never gives them.
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;

  logic alloc_valid = 1'b0;
  logic [3:0] alloc_tenant = '0;
  logic [1:0] alloc_len = '0;
  logic alloc_ready;
  logic alloc_rsp_valid;
  logic alloc_rsp_ok;
  logic [7:0] alloc_rsp_tag;
  logic [15:0] alloc_room;

  logic comp_valid = 1'b0;
  logic [7:0] comp_tag = '0;
  logic [1:0] comp_beat = '0;
  logic [511:0] comp_data = '0;

  logic drain_valid;
  logic drain_ready = 1'b0;
  logic [511:0] drain_data;
  logic [3:0] drain_tenant;
  logic drain_last;
  logic drain_poison;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  tinsnips_rob dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .alloc_valid(alloc_valid),
    .alloc_tenant(alloc_tenant),
    .alloc_len(alloc_len),
    .alloc_ready(alloc_ready),
    .alloc_rsp_valid(alloc_rsp_valid),
    .alloc_rsp_ok(alloc_rsp_ok),
    .alloc_rsp_tag(alloc_rsp_tag),
    .alloc_room(alloc_room),
    .comp_valid(comp_valid),
    .comp_tag(comp_tag),
    .comp_beat(comp_beat),
    .comp_data(comp_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_tenant(drain_tenant),
    .drain_last(drain_last),
    .drain_poison(drain_poison),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real clk_period = 1.111;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // Bench state
  rob_model model = new;
  rob_random rng;
  int cycle = 0;
  int check_failures = 0;
  int section_errors = 0;
  int serial = 0;
  int seed = 1;

  function automatic int cycles_of(real ns);
    return int'($ceil(ns / clk_period));
  endfunction

  // Allocation driver (DMA engine)
  localparam int DMA_OFF = 0;
  localparam int DMA_SCRIPT = 1;
  localparam int DMA_RANDOM = 2;

  typedef struct {
    int tenant;
    int len;
    int at_cycle;
  } request_t;

  int dma_mode = DMA_OFF;
  request_t alloc_script[$];
  int tenant_weight[TENANTS] = '{default: 0};
  int length_weight[4] = '{1, 1, 1, 1};
  int request_percent = 100;
  int room_percent = 0;
  bit alloc_taken = 0;
  rob_request answered[$];
  int responses = 0;
  int takes_back_to_back = 0;
  int last_take_cycle = -100;
  int last_take_len = 0;

  function automatic int pick_weighted_tenant();
    int total = 0;
    int draw;
    foreach (tenant_weight[t])
      total += tenant_weight[t];
    if (total == 0)
      return -1;
    draw = rng.range(0, total - 1);
    foreach (tenant_weight[t]) begin
      if (draw < tenant_weight[t])
        return t;
      draw -= tenant_weight[t];
    end
    return -1;
  endfunction

  function automatic int pick_length();
    int total = length_weight[0] + length_weight[1] + length_weight[2] + length_weight[3];
    int draw = rng.range(0, total - 1);
    for (int n = 0; n < 4; n++) begin
      if (draw < length_weight[n])
        return n + 1;
      draw -= length_weight[n];
    end
    return 1;
  endfunction

  function automatic void drive_alloc();
    case (dma_mode)
      DMA_SCRIPT: begin
        if (alloc_script.size() > 0 && alloc_script[0].at_cycle <= cycle + 1) begin
          alloc_valid = 1'b1;
          alloc_tenant = 4'(alloc_script[0].tenant);
          alloc_len = 2'(alloc_script[0].len - 1);
        end
        else
          alloc_valid = 1'b0;
      end
      DMA_RANDOM: begin
        if (alloc_taken || !alloc_valid) begin
          int tenant = pick_weighted_tenant();
          alloc_taken = 1'b0;
          alloc_valid = 1'b0;
          if (tenant >= 0 && rng.percent(request_percent) &&
              !(alloc_room[tenant] == 1'b0 && rng.percent(room_percent))) begin
            alloc_valid = 1'b1;
            alloc_tenant = 4'(tenant);
            alloc_len = 2'(pick_length() - 1);
          end
        end
      end
      default:
        alloc_valid = 1'b0;
    endcase
  endfunction

  // Completion driver (host memory)
  typedef struct {
    int tag;
    int index;
    logic [511:0] data;
    int at_cycle;
  } raw_comp_t;

  raw_comp_t comp_script[$];
  rob_beat comp_pool[$];
  rob_beat held[$];
  rob_beat stale[$];
  bit comp_auto = 1'b1;
  bit stale_send = 0;
  bit echo_grants = 0;
  int host_min[TENANTS] = '{default: 0};
  int host_spread[TENANTS] = '{default: 0};
  int host_floor = -1;
  bit host_hold[TENANTS] = '{default: 0};
  int data_pattern = 0;

  function automatic logic [511:0] new_data(rob_beat beat);
    logic [511:0] value = rng.wide();
    serial++;
    if (data_pattern == 1)
      value = serial[0] ? '1 : '0;
    value[31:0] = serial;
    value[39:32] = 8'(beat.tag);
    value[43:40] = 4'(beat.tenant);
    value[45:44] = 2'(beat.index);
    return value;
  endfunction

  function automatic void pool_insert(rob_beat beat);
    int position = comp_pool.size();
    while (position > 0 && comp_pool[position - 1].due > beat.due)
      position--;
    comp_pool.insert(position, beat);
  endfunction

  function automatic void host_schedule(rob_request request);
    for (int b = 0; b < request.len; b++) begin
      rob_beat beat = request.beats[b];
      int latency = host_min[request.tenant] + rng.range(0, host_spread[request.tenant]);
      beat.data = new_data(beat);
      beat.due = request.grant_cycle + latency;
      beat.send_after = host_floor >= 0 ? request.grant_cycle + host_floor : beat.due;
      if (host_hold[request.tenant])
        held.push_back(beat);
      else
        pool_insert(beat);
    end
  endfunction

  function automatic void put_comp(int tag, int index, logic [511:0] data);
    comp_valid = 1'b1;
    comp_tag = 8'(tag);
    comp_beat = 2'(index);
    comp_data = data;
  endfunction

  function automatic void drive_comp();
    comp_valid = 1'b0;

    // A stray beat for the tag being answered, sampled with alloc_rsp_valid
    if (echo_grants && alloc_rsp_valid && alloc_rsp_ok) begin
      put_comp(alloc_rsp_tag, 0, rng.wide());
      return;
    end

    if (comp_script.size() > 0 && comp_script[0].at_cycle <= cycle + 1) begin
      raw_comp_t item = comp_script.pop_front();
      put_comp(item.tag, item.index, item.data);
      return;
    end
    if (comp_auto)
      foreach (comp_pool[i])
        if (comp_pool[i].send_after <= cycle + 1) begin
          rob_beat beat = comp_pool[i];
          comp_pool.delete(i);
          put_comp(beat.tag, beat.index, beat.data);
          return;
        end
    if (stale_send && stale.size() > 0 && rng.percent(40)) begin
      rob_beat beat = stale.pop_front();
      put_comp(beat.tag, beat.index, ~beat.data);
    end
  endfunction

  // Drain driver (transmit engine)
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_BURST = 2;
  localparam int READY_ALTERNATE = 3;
  localparam int READY_TWO_ONE = 4;
  localparam int READY_RANDOM = 5;

  int ready_mode = READY_LOW;
  int burst_on_max = 40;
  int burst_off_max = 30;
  int burst_left = 0;
  int pattern_step = 0;

  function automatic void drive_drain();
    case (ready_mode)
      READY_HIGH:
        drain_ready = 1'b1;
      READY_BURST: begin
        if (burst_left <= 0) begin
          drain_ready = !drain_ready;
          burst_left = rng.range(1, drain_ready ? burst_on_max : burst_off_max);
        end
        burst_left--;
      end
      READY_ALTERNATE:
        drain_ready = !drain_ready;
      READY_TWO_ONE: begin
        pattern_step = (pattern_step + 1) % 3;
        drain_ready = pattern_step != 0;
      end
      READY_RANDOM:
        drain_ready = rng.percent(50);
      default:
        drain_ready = 1'b0;
    endcase
  endfunction

  always @(negedge clk) begin
    drive_alloc();
    drive_comp();
    drive_drain();
  end

  // Port monitor
  int release_edge = 0;
  bit gap_watch = 0;
  int gaps = 0;
  bit log_drain = 0;
  int drain_log[$];
  bit regranted[TAGS] = '{default: 0};

  function automatic void consume_take();
    if (dma_mode == DMA_SCRIPT && alloc_script.size() > 0)
      void'(alloc_script.pop_front());
    alloc_taken = 1'b1;
  endfunction

  function automatic void on_core_reset();
    foreach (comp_pool[i])
      stale.push_back(comp_pool[i]);
    foreach (held[i])
      stale.push_back(held[i]);
    comp_pool.delete();
    held.delete();
    comp_script.delete();
    alloc_script.delete();
    for (int tag = 0; tag < TAGS; tag++)
      regranted[tag] = 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    if (!rst_n) begin
      if (model.core != CORE_RESET) begin
        // Transfers at the first edge with rst_n low are lost in the reset
        if (alloc_valid && alloc_ready)
          consume_take();
        model.core_reset(cycle, 1);
        on_core_reset();
      end
      else begin
        model.alloc_sample(cycle, alloc_ready, 1'b0, 0, 0);
        if (alloc_rsp_valid)
          void'(model.response(cycle, alloc_rsp_ok, alloc_rsp_tag));
        model.drain_sample(cycle, drain_valid, drain_ready, drain_tenant, drain_data, drain_last, drain_poison);
      end
    end
    else begin
      if (model.core == CORE_RESET) begin
        model.core_release(cycle);
        release_edge = cycle;
      end
      if (alloc_rsp_valid) begin
        rob_request request;
        request = model.response(cycle, alloc_rsp_ok, alloc_rsp_tag);
        responses++;
        answered.push_back(request);
        if (request != null) begin
          regranted[request.tag] = 1'b1;
          host_schedule(request);
          if (echo_grants)
            send_beat(request.beats[0], cycle + 1);
        end
      end
      if (comp_valid)
        void'(model.completion(cycle, comp_tag, comp_beat, comp_data));
      model.alloc_sample(cycle, alloc_ready, alloc_valid, alloc_tenant, alloc_len);
      if (alloc_valid && alloc_ready) begin
        if (alloc_len == 2'd3 && last_take_len == 4 && cycle - last_take_cycle == 4)
          takes_back_to_back++;
        last_take_cycle = cycle;
        last_take_len = alloc_len + 1;
        consume_take();
      end
      if (gap_watch && drain_ready && !drain_valid)
        gaps++;
      if (log_drain && drain_valid && drain_ready)
        drain_log.push_back(drain_tenant);
      model.drain_sample(cycle, drain_valid, drain_ready, drain_tenant, drain_data, drain_last, drain_poison);
      model.room_sample(cycle, alloc_room);
    end
    model.tick(cycle);
    if (cycle == WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // APB reset monitor
  int apb_reset_edges = 0;
  int apb_reset_grace = 6;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_reset_edges >= apb_reset_grace && apb_pready)
        model.error("APB reset", "apb_pready high while presetn is low");
      apb_reset_edges++;
    end
    else begin
      apb_reset_edges = 0;
      apb_reset_grace = 1;
    end
  end

  // Reporting
  function automatic void section(string name);
    model.phase = name;
    section_errors = model.errors;
    $display("%0t section %s", $time, name);
  endfunction

  function automatic bit section_clean();
    return model.errors == section_errors;
  endfunction

  function automatic void report(string name, bit ok, string detail);
    if (detail == "")
      $display("check %s: %s", name, ok ? "pass" : "FAIL");
    else
      $display("check %s: %s (%s)", name, ok ? "pass" : "FAIL", detail);
    if (!ok)
      check_failures++;
  endfunction

  function automatic void expect_true(string name, bit ok, string message);
    if (!ok)
      model.error(name, message);
  endfunction

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(negedge pclk);
  endtask

  function automatic bit traffic_idle();
    return model.pending_total() == 0 && comp_pool.size() == 0 && comp_script.size() == 0 &&
           model.takes.size() == 0 && alloc_script.size() == 0 && held.size() == 0;
  endfunction

  task automatic wait_idle(int limit);
    int start = cycle;
    while (!traffic_idle()) begin
      if (cycle - start > limit) begin
        model.error("drain", $sformatf("%0d beats still outstanding after %0d cycles", model.pending_total(), limit));
        break;
      end
      @(negedge clk);
    end
    wait_cycles(20);
  endtask

  task automatic wait_accepted(rob_beat beats[$], int limit);
    int start = cycle;
    foreach (beats[i])
      while (beats[i].accept_cycle < 0) begin
        if (cycle - start > limit) begin
          model.error("completion", "a beat was not accepted in time");
          return;
        end
        @(negedge clk);
      end
  endtask

  task automatic wait_drained_tenant(int tenant, int limit);
    int start = cycle;
    while (model.pending[tenant].size() > 0) begin
      if (cycle - start > limit) begin
        model.error("drain", $sformatf("tenant %0d still has %0d beats after %0d cycles", tenant,
                                       model.pending[tenant].size(), limit));
        return;
      end
      @(negedge clk);
    end
  endtask

  // Allocation in script mode
  task automatic allocate_many(int tenant, int len, int count, output rob_request requests[$]);
    int target = responses + count;
    int start = cycle;
    answered.delete();
    for (int i = 0; i < count; i++)
      alloc_script.push_back('{tenant, len, 0});
    while (responses < target) begin
      if (cycle - start > 8 * count + 50) begin
        model.error("allocation", "requests were not answered in time");
        alloc_script.delete();
        break;
      end
      @(negedge clk);
    end
    requests = answered;
  endtask

  task automatic allocate(int tenant, int len, output rob_request request);
    rob_request requests[$];
    allocate_many(tenant, len, 1, requests);
    request = requests.size() > 0 ? requests[0] : null;
  endtask

  function automatic int granted_count(rob_request requests[$]);
    int total = 0;
    foreach (requests[i])
      if (requests[i] != null)
        total++;
    return total;
  endfunction

  // Sending held beats
  function automatic void send_beat(rob_beat beat, int at_cycle);
    foreach (held[i])
      if (held[i] == beat) begin
        held.delete(i);
        break;
      end
    comp_script.push_back('{beat.tag, beat.index, beat.data, at_cycle});
  endfunction

  function automatic void send_raw(int tag, int index, logic [511:0] data, int at_cycle);
    comp_script.push_back('{tag, index, data, at_cycle});
  endfunction

  function automatic void take_held(int tenant, output rob_beat beats[$]);
    rob_beat keep[$];
    beats.delete();
    foreach (held[i])
      if (held[i].tenant == tenant)
        beats.push_back(held[i]);
      else
        keep.push_back(held[i]);
    held = keep;
  endfunction

  function automatic void release_held();
    rob_beat beats[$] = held;
    held.delete();
    foreach (beats[i])
      send_beat(beats[i], 0);
  endfunction

  function automatic void shuffle(ref rob_beat beats[$]);
    for (int i = beats.size() - 1; i > 0; i--) begin
      int j = rng.range(0, i);
      rob_beat swap = beats[i];
      beats[i] = beats[j];
      beats[j] = swap;
    end
  endfunction

  // APB master
  int apb_first = 0;
  int apb_last = 0;

  // A chained access starts its setup phase at once, in the cycle after the previous access ended with
  // apb_psel kept high
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted,
                            input bit chained = 1'b0, input bit keep_selected = 1'b0);
    int waits = 0;
    rdata = '0;
    slverr = 1'b0;
    aborted = 1'b0;
    if (!chained)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_first = cycle;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_last = cycle;
        aborted = 1'b1;
        return;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 300) begin
        model.error("APB", $sformatf("no apb_pready within 300 pclk cycles at 0x%03h", address));
        aborted = 1'b1;
        break;
      end
    end
    apb_last = cycle;
    @(negedge pclk);
    apb_psel = keep_selected && !aborted;
    apb_penable = 1'b0;
    if (!aborted && slverr && !write && rdata != 0)
      model.error("APB", $sformatf("read of 0x%03h with apb_pslverr returned 0x%08h", address, rdata));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit slverr);
    bit aborted;
    apb_access(1'b0, address, '0, data, slverr, aborted);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit slverr);
    logic [31:0] unused;
    bit aborted;
    apb_access(1'b1, address, data, unused, slverr, aborted);
  endtask

  task automatic expect_read(string name, logic [11:0] address, logic [31:0] value, bit error_response);
    logic [31:0] data;
    bit slverr;
    apb_read(address, data, slverr);
    if (slverr != error_response)
      model.error(name, $sformatf("read of 0x%03h: apb_pslverr %0d, expected %0d", address, slverr, error_response));
    else if (!slverr && data != value)
      model.error(name, $sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", address, data, value));
  endtask

  task automatic expect_write(string name, logic [11:0] address, logic [31:0] value, bit error_response);
    bit slverr;
    apb_write(address, value, slverr);
    if (slverr != error_response)
      model.error(name, $sformatf("write of 0x%08h to 0x%03h: apb_pslverr %0d, expected %0d", value, address,
                                  slverr, error_response));
  endtask

  // Reserve and cap writes, checked against the rule at the time of the access
  localparam int EXPECT_TAKEN = 0;
  localparam int EXPECT_REFUSED = 1;
  localparam int EXPECT_RULE = 2;

  task automatic write_reserve(int tenant, int value, int expectation, output bit taken);
    bit slverr;
    bit may;
    bit must;
    model.write_begins(tenant, 1'b1, value);
    apb_write(reserve_address(tenant), value, slverr);
    taken = !slverr;
    model.reserve_write_bounds(tenant, value, apb_first, apb_last, may, must);
    model.write_ends(apb_last, taken);
    if (taken && !may)
      model.error("reserve write", $sformatf("RESERVE[%0d] = %0d taken against the rule", tenant, value));
    if (!taken && must)
      model.error("reserve write", $sformatf("RESERVE[%0d] = %0d refused though the rule takes it", tenant, value));
    if (expectation == EXPECT_TAKEN && !taken)
      model.error("reserve write", $sformatf("RESERVE[%0d] = %0d refused", tenant, value));
    if (expectation == EXPECT_REFUSED && taken)
      model.error("reserve write", $sformatf("RESERVE[%0d] = %0d taken, expected a refusal", tenant, value));
  endtask

  task automatic write_cap(int tenant, int value);
    bit slverr;
    model.write_begins(tenant, 1'b0, value);
    apb_write(cap_address(tenant), value, slverr);
    model.write_ends(apb_last, !slverr);
    if (slverr != (value > CAP_LIMIT))
      model.error("cap write", $sformatf("CAP[%0d] = %0d: apb_pslverr %0d", tenant, value, slverr));
  endtask

  task automatic set_reserve(int tenant, int value);
    bit taken;
    write_reserve(tenant, value, EXPECT_TAKEN, taken);
  endtask

  // Lower every reserve first, so that the raises that follow fit the sum
  task automatic configure(int reserves[TENANTS], int caps[TENANTS]);
    for (int t = 0; t < TENANTS; t++)
      if (reserves[t] < model.reserve[t])
        set_reserve(t, reserves[t]);
    for (int t = 0; t < TENANTS; t++)
      if (caps[t] != model.cap[t])
        write_cap(t, caps[t]);
    for (int t = 0; t < TENANTS; t++)
      if (reserves[t] > model.reserve[t])
        set_reserve(t, reserves[t]);
  endtask

  task automatic configure_uniform(int first, int last, int reserve_value, int cap_value);
    int reserves[TENANTS];
    int caps[TENANTS];
    for (int t = 0; t < TENANTS; t++) begin
      reserves[t] = t >= first && t <= last ? reserve_value : 0;
      caps[t] = t >= first && t <= last ? cap_value : CAP_LIMIT;
    end
    configure(reserves, caps);
  endtask

  // Counters, read when no drop or drain is in flight
  task automatic check_counters();
    int total = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      logic [31:0] data;
      bit slverr;
      apb_read(counter_address(i), data, slverr);
      if (slverr || data[31:16] != 0 || !model.counter_matches(i, data[15:0]))
        model.error("counters", $sformatf("%s reads %0d, expected %0d to %0d", counter_name(i), data,
                                          model.count_min[i], model.count_max[i]));
      if (i <= DROP_QUIET)
        total += data[15:0];
    end
    if (model.drops_known && (total < model.drops_min || total > model.drops_max))
      model.error("counters", $sformatf("drop counters sum to %0d, expected %0d to %0d", total, model.drops_min,
                                        model.drops_max));
  endtask

  task automatic clear_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      bit slverr;
      apb_write(counter_address(i), 32'h1234, slverr);
      expect_true("counters", !slverr, $sformatf("clearing %s was refused", counter_name(i)));
      model.counter_cleared(i);
    end
    model.all_drop_counters_cleared();
  endtask

  task automatic check_tags_register(string name);
    logic [31:0] data;
    bit slverr;
    int free_min;
    int free_max;
    int unused_min;
    int unused_max;
    int free_tags;
    int unused;
    apb_read(ADDR_TAGS, data, slverr);
    model.tags_bounds(apb_first, apb_last, free_min, free_max, unused_min, unused_max);
    free_tags = data[8:0];
    unused = data[24:16];
    if (slverr || free_tags < free_min || free_tags > free_max || unused < unused_min || unused > unused_max)
      model.error(name, $sformatf("TAGS reads %0d free, %0d unused reserve; expected %0d-%0d and %0d-%0d",
                                  data[8:0], data[24:16], free_min, free_max, unused_min, unused_max));
  endtask

  // Each field may lag a release by a few cycles, but the two are read in one cycle, and a request's last slot
  // and its tag leave the counts together. So every tag held covers one to four slots held.
  task automatic check_usage_register(string name, int tenant, output int slots, output int tags);
    logic [31:0] data;
    bit slverr;
    int slots_min;
    int slots_max;
    int tags_min;
    int tags_max;
    apb_read(usage_address(tenant), data, slverr);
    model.usage_bounds(tenant, apb_first, apb_last, slots_min, slots_max, tags_min, tags_max);
    slots = data[10:0];
    tags = data[24:16];
    if (slverr || slots < slots_min || slots > slots_max || tags < tags_min || tags > tags_max)
      model.error(name, $sformatf("USAGE[%0d] reads %0d slots, %0d tags; expected %0d-%0d and %0d-%0d", tenant,
                                  data[10:0], data[24:16], slots_min, slots_max, tags_min, tags_max));
    if (!slverr && (tags > slots || slots > 4 * tags))
      model.error(name, $sformatf("USAGE[%0d] reads %0d slots and %0d tags, which no set of held requests gives",
                                  tenant, slots, tags));
  endtask

  // Resets and the quiet period
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_HOLD);
    @(negedge pclk);
    #1.3 presetn = 1'b1;
    #0.4 rst_n = 1'b1;
    wait_pclk(8);
  endtask

  task automatic end_quiet();
    bit slverr;
    model.quiet_ends(cycle, 1 << 30);
    apb_write(ADDR_CONTROL, 32'h1, slverr);
    expect_true("quiet end", !slverr, "CONTROL.QUIET_END refused");
    model.ending_until = apb_last;
    while (model.core != CORE_RUN)
      @(negedge clk);
  endtask

  // The APB side starts counting QUIET_LENGTH once it sees rst_n high, which we take as within 4 pclk cycles
  function automatic void expect_quiet_expiry(int length);
    model.quiet_ends(release_edge + cycles_of(length * PCLK_PERIOD) - 1,
                     release_edge + cycles_of((length + 4) * PCLK_PERIOD) + 1);
  endfunction

  task automatic pulse_core_reset(real hold);
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    #(hold);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic pulse_apb_reset(real hold);
    @(posedge pclk);
    #2.0 presetn = 1'b0;
    #(hold);
    @(posedge pclk);
    #1.0 presetn = 1'b1;
  endtask

  // Traffic set-ups
  task automatic random_traffic(int first, int last, int min_latency, int spread);
    for (int t = 0; t < TENANTS; t++) begin
      tenant_weight[t] = t >= first && t <= last ? 1 : 0;
      host_min[t] = min_latency;
      host_spread[t] = spread;
      host_hold[t] = 1'b0;
    end
    host_floor = -1;
    dma_mode = DMA_RANDOM;
  endtask

  task automatic stop_traffic();
    dma_mode = DMA_OFF;
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic hold_all_hosts(bit hold);
    for (int t = 0; t < TENANTS; t++)
      host_hold[t] = hold;
  endtask

  // Gap count over the drain of whatever is outstanding
  task automatic watch_gaps_until_idle(int limit, output int count);
    int start = cycle;
    gaps = 0;
    gap_watch = 1'b1;
    while (model.pending_total() > 0 && cycle - start < limit)
      @(negedge clk);
    gap_watch = 1'b0;
    count = gaps;
    wait_idle(limit);
  endtask

  //----------------------------------------------------------------------------------------------------------------
  // workload
  //----------------------------------------------------------------------------------------------------------------
  task automatic test_workload();
    int start_cycle;
    int start_drained;
    int low_backlog;
    real rate;
    real gbps;

    power_up();
    section("workload");
    configure_uniform(0, 7, 16, 192);
    end_quiet();

    random_traffic(0, 7, 40, 160);
    host_floor = 40;
    length_weight = '{1, 1, 1, 5};
    request_percent = 100;
    ready_mode = READY_LOW;
    wait_cycles(500);
    ready_mode = READY_HIGH;
    wait_cycles(1000);

    start_cycle = cycle;
    start_drained = model.drained;
    low_backlog = 1 << 30;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    repeat (10000) begin
      @(negedge clk);
      if (model.ready_backlog() < low_backlog)
        low_backlog = model.ready_backlog();
    end
    rate = real'(model.drained - start_drained) / real'(cycle - start_cycle);
    gbps = rate * 512.0 * 0.9;
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("FIGURE drain_gbps %0.1f", gbps);

    stop_traffic();
    wait_idle(4000);
    check_counters();
    check_tags_register("workload");
    report("workload rate", gbps >= 460.0,
           $sformatf("%0.1f Gb/s, %0.4f beats per cycle over %0d cycles, ready backlog never below %0d",
                     gbps, rate, cycle - start_cycle, low_backlog));
    report("workload scoreboard", section_clean(),
           $sformatf("%0d beats, %0d requests", model.drained, model.grants));
  endtask

  //----------------------------------------------------------------------------------------------------------------
  // random
  //----------------------------------------------------------------------------------------------------------------
  task automatic test_random();
    int reserves[TENANTS];
    int caps[TENANTS];
    int slow;

    power_up();
    section("random set-up");
    slow = rng.range(0, TENANTS - 1);
    for (int t = 0; t < TENANTS; t++) begin
      reserves[t] = t == slow ? 4 : (t % 4 == 3 ? 0 : 10 + rng.range(0, 4));
      caps[t] = t == slow ? 24 : 64 + rng.range(0, 64);
    end
    configure(reserves, caps);
    end_quiet();

    section("random");
    model.slow_tenant = slow;
    random_traffic(0, TENANTS - 1, 20, 680);
    tenant_weight[slow] = 3;
    host_min[slow] = 1500;
    host_spread[slow] = 1500;
    length_weight = '{4, 2, 2, 2};
    request_percent = 85;
    room_percent = 70;
    ready_mode = READY_BURST;
    burst_on_max = 40;
    burst_off_max = 30;
    wait_cycles(14000);

    stop_traffic();
    ready_mode = READY_HIGH;
    wait_idle(8000);
    check_counters();
    check_tags_register("random");

    report("random scoreboard", section_clean(),
           $sformatf("seed %0d, %0d requests, %0d refused, %0d beats", seed, model.grants,
                     model.refusals, model.drained));
    report("random every tag", model.tags_used == TAGS, $sformatf("%0d of %0d tags granted", model.tags_used, TAGS));
    report("random slow tenant at cap", model.slow_at_cap_refusals > 0 && model.reserve_grants_while_capped > 0 &&
           model.grants_while_capped > 100,
           $sformatf("tenant %0d refused %0d times at its cap of %0d; meanwhile %0d requests of others granted, %0d of them within their reserve",
                     slow, model.slow_at_cap_refusals, caps[slow], model.grants_while_capped,
                     model.reserve_grants_while_capped));
    report("random fairness", model.max_wait <= FAIRNESS_BOUND,
           $sformatf("longest wait %0d beats of other tenants", model.max_wait));
  endtask

  //----------------------------------------------------------------------------------------------------------------
  // errors
  //----------------------------------------------------------------------------------------------------------------
  task automatic test_errors();
    rob_request request;
    rob_request requests[$];
    rob_request other[$];
    rob_beat beats[$];
    logic [31:0] data;
    bit slverr;
    int answered_count;
    int first_tag;
    int expected;
    bit tag_seen[TAGS];
    int distinct_tags;
    int slice_hits[2][SLICES];
    rob_beat first_copies[$];
    rob_beat last_beats[$];

    power_up();
    end_quiet();
    dma_mode = DMA_SCRIPT;
    hold_all_hosts(1'b1);
    ready_mode = READY_HIGH;

    // free tag, and free tag ahead of range
    section("drop free tag");
    send_raw(7, 0, rng.wide(), 0);
    send_raw(200, 3, rng.wide(), 0);
    wait_cycles(40);
    check_counters();
    report("drop free tag", section_clean() && model.count_min[DROP_FREE_TAG] == 2, "2 beats for free tags");

    // beat at or beyond the length
    section("drop beat range");
    allocate(1, 2, request);
    send_raw(request.tag, 2, rng.wide(), 0);
    send_raw(request.tag, 3, rng.wide(), 0);
    send_raw(request.tag, 3, rng.wide(), 0);
    take_held(1, beats);
    foreach (beats[i])
      send_beat(beats[i], 0);
    wait_idle(200);
    check_counters();
    report("drop beat range", section_clean() && model.count_min[DROP_BEAT_RANGE] == 3,
           "beats 2, 3 and 3 again of a 2-beat request");

    // duplicates before the slot drained, back to back, and after
    section("drop duplicate");
    allocate(2, 2, request);
    send_beat(request.beats[1], 0);
    send_raw(request.tag, 1, rng.wide(), 0);
    wait_cycles(20);
    send_beat(request.beats[0], 0);
    allocate(3, 1, request);
    send_beat(request.beats[0], 0);
    send_raw(request.tag, 0, rng.wide(), 0);
    take_held(2, beats);
    take_held(3, beats);
    wait_idle(200);
    allocate(4, 4, request);
    for (int b = 0; b < 3; b++)
      send_beat(request.beats[b], 0);
    while (request.beats[2].drain_cycle < 0)
      @(negedge clk);
    send_raw(request.tag, 0, rng.wide(), 0);
    send_raw(request.tag, 1, rng.wide(), 0);
    wait_cycles(20);
    send_beat(request.beats[3], 0);
    take_held(4, beats);
    wait_idle(200);
    check_counters();
    report("drop duplicate", section_clean() && model.count_min[DROP_DUPLICATE] == 4,
           "one before its slot drained, one in the next cycle, two after their slots drained");

    // late duplicate once the tag is free again
    section("late duplicate of a freed tag");
    wait_cycles(30);
    send_raw(request.tag, 3, rng.wide(), 0);
    wait_cycles(40);
    check_counters();
    report("late duplicate of a freed tag", section_clean() && model.count_min[DROP_FREE_TAG] == 3,
           "counted as a free tag");

    // S1: the duplicate meets a slot that now belongs to another tenant's tag
    section("S1");
    allocate(5, 2, request);
    send_beat(request.beats[0], 0);
    while (request.beats[0].drain_cycle < 0)
      @(negedge clk);
    allocate_many(6, 4, 256, other);
    expect_true("S1", granted_count(other) == TAGS - 1, $sformatf("%0d 4-beat requests granted, expected 255",
                                                                      granted_count(other)));
    take_held(6, beats);
    shuffle(beats);
    foreach (beats[i])
      send_beat(beats[i], 0);
    wait_drained_tenant(6, 3000);
    ready_mode = READY_LOW;
    allocate_many(6, 4, 256, other);
    expect_true("S1", granted_count(other) == TAGS - 1, $sformatf("%0d 4-beat requests granted, expected 255",
                                                                      granted_count(other)));
    take_held(6, beats);
    shuffle(beats);
    foreach (beats[i])
      send_beat(beats[i], 0);
    wait_accepted(beats, 2000);
    wait_cycles(20);
    send_raw(request.tag, 0, rng.wide(), 0);
    wait_cycles(20);
    ready_mode = READY_HIGH;
    send_beat(request.beats[1], 0);
    take_held(5, beats);
    wait_idle(3000);
    check_counters();
    report("S1", section_clean() && model.count_min[DROP_DUPLICATE] == 5,
           $sformatf("duplicate of tag %0d beat 0 after 2 x %0d 4-beat requests of tenant 6 refilled the slots",
                     request.tag, granted_count(other)));

    // completion in the cycle the tag is granted
    section("completion in the grant cycle");
    allocate_many(7, 1, 257, requests);
    expect_true("completion in the grant cycle", granted_count(requests) == TAGS,
                $sformatf("%0d of 257 one-beat requests granted", granted_count(requests)));
    send_beat(requests[0].beats[0], 0);
    while (requests[0].beats[0].drain_cycle < 0)
      @(negedge clk);
    wait_cycles(20);
    first_tag = requests[0].tag;
    answered_count = responses;
    alloc_script.push_back('{8, 1, cycle + 3});
    send_raw(first_tag, 0, rng.wide(), cycle + 5);
    while (responses == answered_count)
      @(negedge clk);
    request = answered[answered.size() - 1];
    if (request == null || request.tag != first_tag)
      model.error("completion in the grant cycle", "the only free tag was not granted");
    else
      send_beat(request.beats[0], cycle + 2);
    take_held(8, beats);
    take_held(7, beats);
    foreach (beats[i])
      send_beat(beats[i], 0);
    wait_idle(2000);
    check_counters();
    report("completion in the grant cycle", section_clean() && model.count_min[DROP_FREE_TAG] == 4,
           "a beat sampled with alloc_rsp_valid is dropped, the next one is taken");

    // Every tag value, each with a stray beat 0 in the cycle of its answer and the real beat 0 in the next cycle.
    // Beat 1 is held back until all 256 are granted, so no tag is freed and every value comes up exactly once.
    section("every tag in the grant cycle");
    expected = model.count_min[DROP_FREE_TAG] + TAGS;
    echo_grants = 1'b1;
    allocate_many(13, 2, TAGS, requests);
    echo_grants = 1'b0;
    tag_seen = '{default: 0};
    distinct_tags = 0;
    foreach (requests[i])
      if (requests[i] != null && !tag_seen[requests[i].tag]) begin
        tag_seen[requests[i].tag] = 1'b1;
        distinct_tags++;
      end
    take_held(13, beats);
    foreach (beats[i])
      send_beat(beats[i], 0);
    wait_idle(3000);
    check_counters();
    report("every tag in the grant cycle", section_clean() && distinct_tags == TAGS &&
           model.count_min[DROP_FREE_TAG] == expected,
           $sformatf("%0d tags granted to 2-beat requests, a stray beat in each answer's cycle dropped as a free tag, the next beat drained with its data",
                     distinct_tags));

    // Beats 0 to 2 of every tag value get a duplicate with other data, sent hundreds of cycles after the first
    // copies and while beat 3 is held, so only the received flags can drop them
    section("duplicate on every tag");
    expected = model.count_min[DROP_DUPLICATE] + 3 * TAGS;
    allocate_many(14, 4, TAGS, requests);
    tag_seen = '{default: 0};
    distinct_tags = 0;
    foreach (requests[i])
      if (requests[i] != null && !tag_seen[requests[i].tag]) begin
        tag_seen[requests[i].tag] = 1'b1;
        distinct_tags++;
      end
    take_held(14, beats);
    first_copies.delete();
    last_beats.delete();
    foreach (beats[i])
      if (beats[i].index < 3)
        first_copies.push_back(beats[i]);
      else
        last_beats.push_back(beats[i]);
    foreach (first_copies[i])
      send_beat(first_copies[i], 0);
    wait_accepted(first_copies, 3000);
    foreach (first_copies[i])
      send_raw(first_copies[i].tag, first_copies[i].index, rng.wide(), 0);
    while (comp_script.size() > 0)
      @(negedge clk);
    wait_cycles(20);
    foreach (last_beats[i])
      send_beat(last_beats[i], 0);
    wait_idle(3000);
    check_counters();
    report("duplicate on every tag", section_clean() && distinct_tags == TAGS &&
           model.count_min[DROP_DUPLICATE] == expected,
           $sformatf("%0d tags of 4-beat requests, %0d duplicates of beats 0 to 2 dropped, the first copies drained",
                     distinct_tags, 3 * distinct_tags));

    // ECC injection
    section("ecc single");
    expect_write("ecc single", ADDR_ECC_INJECT, 1, 1'b0);
    model.inject = 1;
    expect_read("ecc single", ADDR_ECC_INJECT, 1, 1'b0);
    send_raw(9, 1, rng.wide(), 0);
    wait_cycles(30);
    expect_read("ecc single", ADDR_ECC_INJECT, 1, 1'b0);
    allocate(9, 1, request);
    send_beat(request.beats[0], 0);
    take_held(9, beats);
    wait_idle(200);
    expect_read("ecc single", ADDR_ECC_INJECT, 0, 1'b0);
    check_counters();
    report("ecc single", section_clean() && model.count_min[ECC_CORRECTED] == 1,
           "a dropped beat leaves the injection armed, the next accepted beat is corrected");

    section("ecc double");
    allocate(10, 4, request);
    expect_write("ecc double", ADDR_ECC_INJECT, 2, 1'b0);
    model.inject = 2;
    send_beat(request.beats[2], 0);
    wait_cycles(20);
    send_beat(request.beats[0], 0);
    send_beat(request.beats[1], 0);
    send_beat(request.beats[3], 0);
    take_held(10, beats);
    wait_idle(200);
    expect_read("ecc double", ADDR_ECC_INJECT, 0, 1'b0);
    expect_write("ecc double", ADDR_ECC_INJECT, 3, 1'b1);
    expect_read("ecc double", ADDR_ECC_INJECT, 0, 1'b0);
    check_counters();
    report("ecc double", section_clean() && model.count_min[ECC_UNCORRECTABLE] == 1,
           "beat 2 of 4 poisoned, other beats and fields intact, 3 refused");

    // One-beat requests of one tenant walk the four slices, so eight in a row put a single and then a double error
    // into each slice once
    section("ecc every slice");
    foreach (slice_hits[k, i])
      slice_hits[k][i] = 0;
    for (int kind = 1; kind <= 2; kind++)
      for (int i = 0; i < SLICES; i++) begin
        int corrected = model.count_min[ECC_CORRECTED];
        int poisoned = model.count_min[ECC_UNCORRECTABLE];
        expect_write("ecc every slice", ADDR_ECC_INJECT, kind, 1'b0);
        model.inject = kind;
        allocate(12, 1, request);
        if (request == null) begin
          model.error("ecc every slice", "a one-beat request was refused");
          break;
        end
        slice_hits[kind - 1][request.beats[0].slice]++;
        send_beat(request.beats[0], 0);
        take_held(12, beats);
        wait_idle(200);
        expect_read("ecc every slice", ADDR_ECC_INJECT, 0, 1'b0);
        check_counters();
        expect_true("ecc every slice", request.beats[0].flip == kind &&
                    model.count_min[ECC_CORRECTED] == corrected + (kind == 1 ? 1 : 0) &&
                    model.count_min[ECC_UNCORRECTABLE] == poisoned + (kind == 2 ? 1 : 0),
                    $sformatf("request %0d with ECC_INJECT %0d did not carry the error", i, kind));
      end
    foreach (slice_hits[k, i])
      expect_true("ecc every slice", slice_hits[k][i] == 1,
                  $sformatf("%0d beats with ECC_INJECT %0d went to slice %0d", slice_hits[k][i], k + 1, i));
    report("ecc every slice", section_clean(),
           "a single and a double error in a beat of each of the four slices, counters read after each");

    // refusal counter and clearing
    section("counter clear");
    write_cap(11, 2);
    allocate(11, 4, request);
    expect_true("counter clear", request == null, "a 4-beat request above a cap of 2 was granted");
    check_counters();
    clear_counters();
    check_counters();
    write_cap(11, CAP_LIMIT);
    report("counter clear", section_clean(), "every counter reads zero after a write");
  endtask

  //----------------------------------------------------------------------------------------------------------------
  // resets
  //----------------------------------------------------------------------------------------------------------------
  task automatic restore_traffic_config();
    configure_uniform(0, 7, 16, 128);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    bit old_tags[TAGS];
    int reused;
    int drained_before;
    int status_quiet;
    bit first_access_ok;
    bit forked_done;

    power_up();
    restore_traffic_config();
    end_quiet();
    random_traffic(0, 7, 20, 300);
    length_weight = '{2, 1, 1, 2};
    ready_mode = READY_BURST;

    // rst_n alone, in mid-traffic
    section("rst_n alone");
    expect_write("rst_n alone", ADDR_QUIET_LENGTH, 400, 1'b0);
    wait_cycles(1500);
    for (int tag = 0; tag < TAGS; tag++)
      old_tags[tag] = model.owner[tag] != null;
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    stale_send = 1'b1;
    wait_pclk(2);
    apb_read(ADDR_STATUS, data, slverr);
    expect_true("rst_n alone", !slverr && data[0] && data[31:2] == 0,
                $sformatf("STATUS 0x%0h while rst_n is low", data));
    expect_read("rst_n alone", reserve_address(0), 0, 1'b1);
    expect_read("rst_n alone", ADDR_ID, ID_VALUE, 1'b0);

    // every port in the first cycle after the release
    dma_mode = DMA_SCRIPT;
    @(negedge clk);
    alloc_script.push_back('{2, 1, cycle + 2});
    if (stale.size() > 0)
      send_raw(stale[0].tag, stale[0].index, rng.wide(), cycle + 2);
    ready_mode = READY_HIGH;
    @(negedge clk);
    rst_n = 1'b1;
    forked_done = 1'b0;
    fork
      begin
        apb_read(reserve_address(0), data, slverr);
        first_access_ok = slverr || data == 0;
        forked_done = 1'b1;
      end
    join_none
    wait_cycles(4);
    alloc_script.delete();
    while (!forked_done)
      @(negedge pclk);
    expect_true("rst_n alone", first_access_ok, "first APB access after rst_n rose returned a wrong reserve");
    expect_quiet_expiry(400);

    expect_read("rst_n alone", ADDR_STATUS, 32'h2, 1'b0);
    expect_read("rst_n alone", reserve_address(0), 0, 1'b0);
    expect_read("rst_n alone", cap_address(0), CAP_LIMIT, 1'b0);
    expect_read("rst_n alone", ADDR_ECC_INJECT, 0, 1'b0);
    expect_read("rst_n alone", ADDR_TAGS, 32'h100, 1'b0);
    restore_traffic_config();
    while (cycle < release_edge + cycles_of(300 * PCLK_PERIOD))
      @(negedge clk);
    stale_send = 1'b0;
    wait_cycles(20);
    check_counters();
    report("rst_n alone", section_clean(),
           "ports idle in reset, core registers refuse, APB registers answer, first-cycle accesses on every port");

    // R7: quiet period, then tags handed out again
    section("R7");
    expect_true("R7", model.count_max[DROP_QUIET] > 0, "no late completion reached the quiet period");
    expect_true("R7", model.core != CORE_RUN, "quiet period over too early");
    while (model.core != CORE_RUN) begin
      if (cycle > release_edge + cycles_of(420 * PCLK_PERIOD)) begin
        model.error("R7", "alloc_ready did not rise after QUIET_LENGTH");
        break;
      end
      @(negedge clk);
    end
    expect_read("R7", ADDR_STATUS, 0, 1'b0);
    dma_mode = DMA_RANDOM;
    ready_mode = READY_BURST;
    wait_cycles(1500);
    reused = 0;
    for (int tag = 0; tag < TAGS; tag++)
      if (old_tags[tag] && regranted[tag])
        reused++;
    report("R7", section_clean() && reused > 0,
           $sformatf("%0d late beats dropped as quiet, %0d tags live at the reset granted again with clean data",
                     model.count_min[DROP_QUIET], reused));

    // presetn alone, in mid-traffic
    section("presetn alone");
    drained_before = model.drained;
    fork
      begin
        logic [31:0] ignored;
        bit ignored_error;
        apb_access(1'b0, usage_address(0), '0, ignored, ignored_error, aborted);
      end
    join_none
    wait_pclk(1);
    @(posedge pclk);
    #2.0 presetn = 1'b0;
    #(RESET_HOLD);
    @(posedge pclk);
    #1.0 presetn = 1'b1;
    apb_read(reserve_address(0), data, slverr);
    expect_true("presetn alone", !slverr && data == 16,
                $sformatf("first access after presetn: RESERVE[0] 0x%0h, apb_pslverr %0d", data, slverr));
    expect_true("presetn alone", aborted, "the access in progress was not abandoned");
    expect_read("presetn alone", ADDR_QUIET_LENGTH, QUIET_LENGTH_MAX, 1'b0);
    expect_read("presetn alone", cap_address(3), 128, 1'b0);
    expect_true("presetn alone", model.drained > drained_before + 20, "traffic stopped during the APB reset");
    report("presetn alone", section_clean(),
           $sformatf("%0d beats drained across the APB reset, reserves kept, QUIET_LENGTH back to its maximum",
                     model.drained - drained_before));

    // S4: a later core reset gets the full quiet period
    section("S4");
    pulse_core_reset(RESET_HOLD);
    stale_send = 1'b1;
    wait_pclk(600);
    stale_send = 1'b0;
    wait_pclk(600);
    apb_read(ADDR_STATUS, data, slverr);
    status_quiet = !slverr && data == 32'h2;
    expect_true("S4", status_quiet, $sformatf("STATUS 0x%0h after 1200 pclk cycles", data));
    expect_true("S4", model.core == CORE_QUIET, "quiet period ended on its own");
    check_counters();
    restore_traffic_config();
    end_quiet();
    report("S4", section_clean() && status_quiet,
           "still quiet 1200 pclk cycles after rst_n, three times the length written before the APB reset");

    section("quiet length rewritten");
    expect_write("quiet length rewritten", ADDR_QUIET_LENGTH, 300, 1'b0);
    pulse_core_reset(RESET_HOLD);
    expect_quiet_expiry(300);
    while (model.core != CORE_RUN) begin
      if (cycle > release_edge + cycles_of(320 * PCLK_PERIOD)) begin
        model.error("quiet length rewritten", "alloc_ready did not rise after QUIET_LENGTH");
        break;
      end
      @(negedge clk);
    end
    expect_read("quiet length rewritten", ADDR_STATUS, 0, 1'b0);
    report("quiet length rewritten", section_clean(), "a rewritten QUIET_LENGTH of 300 ends the period on its own");
    restore_traffic_config();

    // APB reset during the quiet period starts it again at the maximum
    section("quiet restart on APB reset");
    pulse_core_reset(RESET_HOLD);
    expect_quiet_expiry(300);
    wait_pclk(150);
    model.quiet_restarts();
    pulse_apb_reset(RESET_HOLD);
    wait_pclk(450);
    apb_read(ADDR_STATUS, data, slverr);
    expect_true("quiet restart on APB reset", !slverr && data == 32'h2, $sformatf("STATUS 0x%0h", data));
    restore_traffic_config();
    end_quiet();
    report("quiet restart on APB reset", section_clean(), "still quiet 600 pclk cycles after rst_n with QUIET_LENGTH 300");

    // core reset during an APB access to a core register
    section("core reset during an APB access");
    forked_done = 1'b0;
    fork
      begin
        apb_access(1'b1, reserve_address(1), 20, data, slverr, aborted);
        forked_done = 1'b1;
      end
    join_none
    @(posedge pclk);
    #3.0 rst_n = 1'b0;
    #(RESET_HOLD);
    @(negedge clk);
    rst_n = 1'b1;
    while (!forked_done)
      @(negedge pclk);
    wait_pclk(4);
    expect_true("core reset during an APB access", slverr && !aborted, "the access did not end with apb_pslverr");
    expect_read("core reset during an APB access", reserve_address(1), 0, 1'b0);
    restore_traffic_config();
    end_quiet();
    report("core reset during an APB access", section_clean(), "apb_pslverr, and RESERVE[1] back to zero");

    section("resets drain");
    wait_cycles(1000);
    stop_traffic();
    ready_mode = READY_HIGH;
    wait_idle(4000);
    check_counters();
    report("resets scoreboard", section_clean(), $sformatf("%0d beats", model.drained));
  endtask

  //----------------------------------------------------------------------------------------------------------------
  // apb
  //----------------------------------------------------------------------------------------------------------------
  task automatic test_apb();
    logic [31:0] data;
    bit slverr;
    bit taken;
    rob_request request;
    rob_request requests[$];
    rob_request borrowed[$];
    rob_beat beats[$];
    int reserve_taken;
    int reserve_refused;
    int refused_before;
    int reads_held;
    int reads_freed;
    logic [31:0] chained_data[4];
    bit chained_error[4];
    bit aborted;
    logic [11:0] unmapped[7] = '{12'h018, 12'h01C, 12'h03C, 12'h0FC, 12'h1C0, 12'h200, 12'hFFC};

    power_up();

    section("reset values");
    expect_read("reset values", ADDR_ID, ID_VALUE, 1'b0);
    expect_read("reset values", ADDR_CONTROL, 0, 1'b0);
    expect_read("reset values", ADDR_QUIET_LENGTH, QUIET_LENGTH_MAX, 1'b0);
    expect_read("reset values", ADDR_STATUS, 32'h2, 1'b0);
    expect_read("reset values", ADDR_ECC_INJECT, 0, 1'b0);
    expect_read("reset values", ADDR_TAGS, 32'h100, 1'b0);
    for (int t = 0; t < TENANTS; t++) begin
      expect_read("reset values", reserve_address(t), 0, 1'b0);
      expect_read("reset values", cap_address(t), CAP_LIMIT, 1'b0);
      expect_read("reset values", usage_address(t), 0, 1'b0);
    end
    check_counters();
    report("reset values", section_clean(), "every register");

    section("unmapped and read-only");
    foreach (unmapped[i]) begin
      expect_read("unmapped and read-only", unmapped[i], 0, 1'b1);
      expect_write("unmapped and read-only", unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    expect_write("unmapped and read-only", ADDR_ID, 0, 1'b1);
    expect_write("unmapped and read-only", ADDR_STATUS, 32'h3, 1'b1);
    expect_write("unmapped and read-only", ADDR_TAGS, 0, 1'b1);
    expect_write("unmapped and read-only", usage_address(5), 32'h7, 1'b1);
    expect_read("unmapped and read-only", ADDR_ID, ID_VALUE, 1'b0);
    expect_read("unmapped and read-only", ADDR_TAGS, 32'h100, 1'b0);
    expect_read("unmapped and read-only", usage_address(5), 0, 1'b0);
    expect_read("unmapped and read-only", 12'h003, ID_VALUE, 1'b0);
    expect_write("unmapped and read-only", reserve_address(4) | 12'h2, 3, 1'b0);
    model.reserve[4] = 3;
    expect_read("unmapped and read-only", reserve_address(4) | 12'h1, 3, 1'b0);
    set_reserve(4, 0);
    report("unmapped and read-only", section_clean(), "apb_pslverr and zero data, address bits 1:0 ignored");

    section("value range");
    write_reserve(0, 257, EXPECT_REFUSED, taken);
    write_cap(0, 1025);
    expect_write("value range", ADDR_ECC_INJECT, 3, 1'b1);
    expect_read("value range", reserve_address(0), 0, 1'b0);
    expect_read("value range", cap_address(0), CAP_LIMIT, 1'b0);
    set_reserve(0, 200);
    write_reserve(1, 57, EXPECT_REFUSED, taken);
    set_reserve(1, 56);
    write_reserve(2, 1, EXPECT_REFUSED, taken);
    write_cap(1, 0);
    expect_read("value range", cap_address(1), 0, 1'b0);
    set_reserve(0, 0);
    set_reserve(1, 0);
    write_cap(1, CAP_LIMIT);
    report("value range", section_clean(), "reserve above 256 or past a sum of 256, cap above 1024, ECC_INJECT 3");

    // A QUIET_LENGTH shorter than the time already spent ends the quiet period
    section("quiet ended by QUIET_LENGTH");
    while (cycle < release_edge + cycles_of(32'h140 * PCLK_PERIOD))
      @(negedge clk);
    expect_read("quiet ended by QUIET_LENGTH", ADDR_STATUS, 32'h2, 1'b0);
    model.quiet_ends(cycle, 1 << 30);
    expect_write("quiet ended by QUIET_LENGTH", ADDR_QUIET_LENGTH, 32'h123, 1'b0);
    model.ending_until = apb_last;
    while (model.core != CORE_RUN)
      @(negedge clk);
    expect_read("quiet ended by QUIET_LENGTH", ADDR_STATUS, 0, 1'b0);
    expect_read("quiet ended by QUIET_LENGTH", ADDR_QUIET_LENGTH, 32'h123, 1'b0);
    expect_write("quiet ended by QUIET_LENGTH", ADDR_QUIET_LENGTH, QUIET_LENGTH_MAX, 1'b0);
    expect_read("quiet ended by QUIET_LENGTH", ADDR_QUIET_LENGTH, QUIET_LENGTH_MAX, 1'b0);
    report("quiet ended by QUIET_LENGTH", section_clean(),
           "0x123 written after 0x140 pclk cycles of quiet period, alloc_ready follows");

    dma_mode = DMA_SCRIPT;
    hold_all_hosts(1'b1);
    ready_mode = READY_HIGH;

    // R1: the reserve is counted in tags, so draining keeps the rule
    section("R1 case 1");
    set_reserve(2, 4);
    write_cap(3, 512);
    allocate(2, 4, request);
    allocate_many(3, 1, 260, borrowed);
    expect_true("R1 case 1", granted_count(borrowed) == 252,
                $sformatf("tenant 3 was granted %0d one-beat requests, expected 252", granted_count(borrowed)));
    expect_read("R1 case 1", ADDR_TAGS, {7'd0, 9'd3, 7'd0, 9'd3}, 1'b0);
    take_held(2, beats);
    foreach (beats[i])
      send_beat(beats[i], 0);
    wait_drained_tenant(2, 200);
    wait_cycles(20);
    allocate_many(2, 1, 4, requests);
    expect_true("R1 case 1", granted_count(requests) == 4,
                $sformatf("tenant 2 was granted %0d of 4 requests within its reserve", granted_count(requests)));
    allocate(3, 1, request);
    expect_true("R1 case 1", request == null, "tenant 3 was granted a tag that tenant 2's reserve needs");
    report("R1 case 1", section_clean() && granted_count(requests) == 4,
           "reserve 4 after one 4-beat request drained still finds 4 tags");
    release_held();
    wait_idle(2000);
    set_reserve(2, 0);
    write_cap(3, CAP_LIMIT);

    section("R1 case 2");
    allocate_many(4, 1, 256, borrowed);
    expect_true("R1 case 2", granted_count(borrowed) == TAGS, "tenant 4 could not take every tag");
    write_reserve(2, 16, EXPECT_REFUSED, taken);
    take_held(4, beats);
    for (int i = 0; i < 20; i++)
      send_beat(beats[i], 0);
    for (int i = 20; i < beats.size(); i++)
      held.push_back(beats[i]);
    while (beats[19].drain_cycle < 0)
      @(negedge clk);
    wait_cycles(20);
    write_reserve(2, 16, EXPECT_TAKEN, taken);
    allocate_many(4, 1, 6, borrowed);
    expect_true("R1 case 2", granted_count(borrowed) == 4,
                $sformatf("tenant 4 took %0d more tags, expected 4", granted_count(borrowed)));
    allocate_many(2, 1, 16, requests);
    expect_true("R1 case 2", granted_count(requests) == 16, "tenant 2 did not find its 16 reserved tags");
    report("R1 case 2", section_clean() && granted_count(requests) == 16,
           "raise refused with no free tag, taken once 20 were free, then honoured");
    release_held();
    wait_idle(2000);
    set_reserve(2, 0);

    // A request's last slot and its tag leave the counts in the same cycle. USAGE[5] is read while a one-beat
    // request of tenant 5 drains, and each try sends the completion one cycle later against the read, so one of
    // the reads falls on the cycle in which the counts drop.
    section("tag leaves with its last slot");
    reads_held = 0;
    reads_freed = 0;
    for (int offset = 0; offset < 24; offset++) begin
      int slots;
      int tags;
      allocate(5, 1, request);
      @(negedge pclk);
      send_beat(request.beats[0], cycle + offset);
      check_usage_register("tag leaves with its last slot", 5, slots, tags);
      if (slots == 1 && tags == 1)
        reads_held++;
      if (slots == 0 && tags == 0)
        reads_freed++;
      wait_drained_tenant(5, 200);
      wait_cycles(10);
    end
    report("tag leaves with its last slot", section_clean() && reads_held > 0 && reads_freed > 0,
           $sformatf("USAGE[5] read at 24 offsets from the completion of a one-beat request: %0d reads before the release reached the counts, %0d after",
                     reads_held, reads_freed));

    // R6: one copy of the reserves, in the core
    section("R6");
    set_reserve(0, 128);
    set_reserve(1, 128);
    pulse_apb_reset(RESET_HOLD);
    expect_read("R6", reserve_address(0), 128, 1'b0);
    expect_read("R6", reserve_address(1), 128, 1'b0);
    write_reserve(2, 128, EXPECT_REFUSED, taken);
    expect_read("R6", ADDR_QUIET_LENGTH, QUIET_LENGTH_MAX, 1'b0);
    pulse_core_reset(RESET_HOLD);
    wait_pclk(8);
    expect_read("R6", reserve_address(0), 0, 1'b0);
    expect_read("R6", reserve_address(1), 0, 1'b0);
    expect_read("R6", ADDR_TAGS, 32'h100, 1'b0);
    write_reserve(2, 128, EXPECT_TAKEN, taken);
    set_reserve(2, 0);
    end_quiet();
    report("R6", section_clean(), "reserves survive presetn, the sum check sees them, rst_n returns them to zero");

    // reserve and cap changes under traffic
    section("reserve and cap changes under traffic");
    configure_uniform(0, 7, 8, 48);
    random_traffic(0, 7, 200, 700);
    length_weight = '{6, 2, 1, 1};
    request_percent = 90;
    room_percent = 50;
    ready_mode = READY_BURST;
    reserve_taken = 0;
    reserve_refused = 0;
    for (int i = 0; i < 40; i++) begin
      int tenant = rng.range(0, 7);
      wait_cycles(rng.range(50, 200));
      if (rng.percent(60)) begin
        int value = rng.percent(10) ? 257 : rng.range(0, 40);
        write_reserve(tenant, value, EXPECT_RULE, taken);
        if (taken)
          reserve_taken++;
        else
          reserve_refused++;
        expect_read("reserve and cap changes under traffic", reserve_address(tenant), model.reserve[tenant], 1'b0);
      end
      else begin
        write_cap(tenant, rng.percent(10) ? 1100 : rng.range(0, 128));
        expect_read("reserve and cap changes under traffic", cap_address(tenant), model.cap[tenant], 1'b0);
      end
      if (i % 5 == 0) begin
        int slots;
        int tags;
        check_usage_register("reserve and cap changes under traffic", tenant, slots, tags);
        check_tags_register("reserve and cap changes under traffic");
      end
    end
    stop_traffic();
    ready_mode = READY_HIGH;
    wait_idle(6000);
    check_counters();
    report("reserve and cap changes under traffic", section_clean(),
           $sformatf("%0d reserve writes taken, %0d refused, %0d requests refused", reserve_taken, reserve_refused,
                     model.refusals));

    section("cap below reserve");
    dma_mode = DMA_SCRIPT;
    hold_all_hosts(1'b1);
    configure_uniform(9, 9, 8, 2);
    allocate_many(9, 4, 2, requests);
    allocate(9, 1, request);
    expect_true("cap below reserve", granted_count(requests) == 2 && request == null,
                "two 4-beat requests within a reserve of 8 and a cap of 2, then a refusal");
    release_held();
    wait_idle(500);
    check_counters();
    report("cap below reserve", section_clean(), "the cap does not limit requests within the reserve");

    // every CAP register, written, read back and then applied
    section("cap write and read back");
    configure_uniform(0, TENANTS - 1, 0, CAP_LIMIT);
    refused_before = model.count_min[ALLOC_REFUSED];
    for (int t = 0; t < TENANTS; t++) begin
      int value = 1 + t % 3;
      write_cap(t, value);
      expect_read("cap write and read back", cap_address(t), value, 1'b0);
      allocate(t, value + 1, request);
      expect_true("cap write and read back", request == null,
                  $sformatf("CAP[%0d] = %0d, a %0d-beat request was granted", t, value, value + 1));
      allocate(t, value, request);
      expect_true("cap write and read back", request != null,
                  $sformatf("CAP[%0d] = %0d, a %0d-beat request was refused", t, value, value));
      release_held();
      wait_idle(300);
      write_cap(t, CAP_LIMIT);
      expect_read("cap write and read back", cap_address(t), CAP_LIMIT, 1'b0);
    end
    check_counters();
    report("cap write and read back", section_clean() && model.count_min[ALLOC_REFUSED] == refused_before + TENANTS,
           "CAP[0] to CAP[15] read back 1 to 3, a request one beat over refused and counted, one at the cap granted");

    // Back-to-back transfers keep apb_psel high, so each setup phase follows the last cycle of the transfer
    // before, while that transfer's acknowledge from the core is still seen high
    section("back-to-back transfers");
    model.write_begins(7, 1'b1, 5);
    apb_access(1'b1, reserve_address(7), 5, chained_data[0], chained_error[0], aborted, 1'b0, 1'b1);
    model.write_ends(apb_last, !chained_error[0]);
    apb_access(1'b0, reserve_address(7), 0, chained_data[1], chained_error[1], aborted, 1'b1, 1'b1);
    model.write_begins(7, 1'b0, 9);
    apb_access(1'b1, cap_address(7), 9, chained_data[2], chained_error[2], aborted, 1'b1, 1'b1);
    model.write_ends(apb_last, !chained_error[2]);
    apb_access(1'b0, cap_address(7), 0, chained_data[3], chained_error[3], aborted, 1'b1, 1'b0);
    expect_true("back-to-back transfers",
                !(chained_error[0] || chained_error[1] || chained_error[2] || chained_error[3]),
                $sformatf("apb_pslverr %0d, %0d, %0d, %0d", chained_error[0], chained_error[1], chained_error[2],
                          chained_error[3]));
    expect_true("back-to-back transfers", chained_data[1] == 5 && chained_data[3] == 9,
                $sformatf("RESERVE[7] read back 0x%0h, CAP[7] 0x%0h", chained_data[1], chained_data[3]));
    expect_read("back-to-back transfers", reserve_address(7), 5, 1'b0);
    expect_read("back-to-back transfers", cap_address(7), 9, 1'b0);
    report("back-to-back transfers", section_clean(),
           "RESERVE[7] and CAP[7] written and read back in four transfers with no idle cycle between them");

    // A core reset that falls in the last cycle of a core register access, with the next transfer chained to it
    section("core reset before a chained transfer");
    fork
      begin
        @(posedge apb_pready);
        @(posedge clk);
        #0.3 rst_n = 1'b0;
      end
    join_none
    apb_access(1'b0, reserve_address(7), 0, chained_data[0], chained_error[0], aborted, 1'b0, 1'b1);
    apb_access(1'b0, usage_address(7), 0, chained_data[1], chained_error[1], aborted, 1'b1, 1'b0);
    expect_true("core reset before a chained transfer", !chained_error[0] && chained_data[0] == 5,
                $sformatf("the first read gave 0x%0h, apb_pslverr %0d", chained_data[0], chained_error[0]));
    expect_true("core reset before a chained transfer", chained_error[1],
                "the chained read of USAGE[7] during the core reset did not end with apb_pslverr");
    #(RESET_HOLD);
    @(negedge clk);
    rst_n = 1'b1;
    wait_pclk(8);
    expect_read("core reset before a chained transfer", reserve_address(7), 0, 1'b0);
    end_quiet();
    report("core reset before a chained transfer", section_clean(),
           "apb_pslverr for the chained transfer, and RESERVE[7] back to zero");
  endtask

  //----------------------------------------------------------------------------------------------------------------
  // backpressure
  //----------------------------------------------------------------------------------------------------------------

  // Tenants 1 to 15 line up their heads in slice 0 while tenant 0 fills the output queue. Then the drain opens and
  // `writes` completions reach slice 0 during its read burst, followed by writes to slice 1. The spacing was set on
  // the RTL so that the writes land inside the burst of about 13 reads.
  task automatic staging_case(string name, int writes, int allowed_gaps);
    rob_request first[$];
    rob_request grid[TENANTS][6];
    rob_request request;
    int start;
    int count;
    int reserves[TENANTS];
    int caps[TENANTS];

    section(name);
    dma_mode = DMA_SCRIPT;
    hold_all_hosts(1'b1);
    ready_mode = READY_LOW;
    for (int t = 0; t < TENANTS; t++) begin
      reserves[t] = t == 0 ? 32 : 8;
      caps[t] = 64;
    end
    configure(reserves, caps);

    // pad every tenant to slice 0
    for (int t = 0; t < TENANTS; t++)
      while (model.slot_phase[t] != 0) begin
        allocate(t, 1, request);
      end
    release_held();
    ready_mode = READY_HIGH;
    wait_idle(500);
    ready_mode = READY_LOW;

    allocate_many(0, 1, 16, first);
    for (int k = 0; k < 6; k++)
      for (int t = 1; t < TENANTS; t++) begin
        allocate(t, 1, grid[t][k]);
        if (grid[t][k] == null) begin
          model.error(name, "set-up request refused");
          return;
        end
      end
    foreach (first[i])
      send_beat(first[i].beats[0], 0);
    for (int k = 0; k < 4; k++)
      for (int t = 1; t < TENANTS; t++)
        send_beat(grid[t][k].beats[0], 0);
    held.delete();
    wait_cycles(120);

    start = cycle;
    ready_mode = READY_HIGH;
    for (int i = 0; i < writes; i++)
      send_beat(grid[1 + i][4].beats[0], start + 1 + 2 * i);
    for (int j = 0; j < 5; j++)
      send_beat(grid[1 + j][5].beats[0], start + 1 + 2 * writes + j);
    for (int t = 1 + writes; t < TENANTS; t++)
      send_beat(grid[t][4].beats[0], start + 20 + t);
    for (int t = 6; t < TENANTS; t++)
      send_beat(grid[t][5].beats[0], start + 36 + t);
    watch_gaps_until_idle(1000, count);
    report(name, section_clean() && count <= allowed_gaps,
           $sformatf("%0d writes to the slice being read, %0d drain gaps, at most %0d allowed", writes, count,
                     allowed_gaps));
  endtask

  task automatic test_backpressure();
    rob_request request;
    int latency;
    int latency_min;
    int latency_max;
    int count;
    int total_gaps;
    rob_request requests[$];

    power_up();
    end_quiet();

    // R8: the drain yields only for a full staging queue and a write to the same slice
    staging_case("R8", 2, 0);
    staging_case("R8 at a staging depth of 3", 3, 0);
    staging_case("R8 yield", 6, 4);

    // head-to-port latency
    section("head latency");
    configure_uniform(0, 15, 8, 64);
    dma_mode = DMA_SCRIPT;
    hold_all_hosts(1'b1);
    ready_mode = READY_HIGH;
    latency_min = 1000;
    latency_max = 0;
    for (int i = 0; i < 8; i++) begin
      int len = i < 4 ? 1 : 4;
      allocate(i, len, request);
      for (int b = 1; b < len; b++)
        send_beat(request.beats[b], 0);
      wait_cycles(30);
      send_beat(request.beats[0], cycle + 3);
      wait_drained_tenant(i, 200);
      latency = request.beats[0].appear_cycle - request.beats[0].accept_cycle;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      held.delete();
      wait_cycles(10);
    end
    $display("FIGURE head_latency_cycles %0d", latency_max);
    report("head latency", section_clean() && latency_max <= HEAD_LATENCY,
           $sformatf("%0d to %0d cycles from comp_valid to drain_valid, one and four beats, eight tenants",
                     latency_min, latency_max));

    // R4: data from alternating slices through the shared return bus
    section("R4");
    data_pattern = 1;
    ready_mode = READY_LOW;
    allocate_many(5, 1, 24, requests);
    release_held();
    wait_cycles(80);
    ready_mode = READY_HIGH;
    wait_idle(300);
    ready_mode = READY_LOW;
    allocate_many(5, 2, 12, requests);
    release_held();
    wait_cycles(60);
    ready_mode = READY_ALTERNATE;
    wait_idle(300);
    data_pattern = 0;
    report("R4", section_clean(), "all-ones and all-zeros beats from alternating slices, back to back and spaced");

    // long stretches of drain_ready low, then full rate on release
    section("long stalls");
    random_traffic(0, 15, 20, 300);
    length_weight = '{2, 1, 1, 2};
    ready_mode = READY_LOW;
    total_gaps = 0;
    for (int round = 0; round < 3; round++) begin
      int window;
      ready_mode = READY_LOW;
      dma_mode = DMA_RANDOM;
      comp_auto = 1'b1;
      wait_cycles(rng.range(1500, 2500));
      dma_mode = DMA_OFF;
      wait_cycles(400);
      comp_auto = 1'b0;
      wait_cycles(20);
      window = model.ready_backlog() - 8;
      if (window > 64)
        window = 64;
      gaps = 0;
      gap_watch = 1'b1;
      ready_mode = READY_HIGH;
      wait_cycles(window + 2);
      gap_watch = 1'b0;
      total_gaps += gaps;
      expect_true("long stalls", window >= 32, $sformatf("only %0d ready beats after the stall", window + 8));
      comp_auto = 1'b1;
      dma_mode = DMA_RANDOM;
      ready_mode = READY_BURST;
      wait_cycles(600);
    end
    report("long stalls", section_clean() && total_gaps == 0,
           $sformatf("three stalls of 1900 to 2900 cycles, %0d gaps on release", total_gaps));

    // drain_ready patterns with a ready backlog and no other traffic
    section("drain_ready patterns");
    ready_mode = READY_LOW;
    wait_cycles(1200);
    dma_mode = DMA_OFF;
    wait_cycles(400);
    comp_auto = 1'b0;
    wait_cycles(20);
    total_gaps = 0;
    for (int pattern = READY_ALTERNATE; pattern <= READY_RANDOM; pattern++) begin
      gaps = 0;
      gap_watch = 1'b1;
      ready_mode = pattern;
      wait_cycles(45);
      gap_watch = 1'b0;
      total_gaps += gaps;
    end
    expect_true("drain_ready patterns", model.ready_backlog() > 8, "backlog ran out during the patterns");
    comp_auto = 1'b1;
    ready_mode = READY_HIGH;
    wait_idle(4000);
    check_counters();
    report("drain_ready patterns", section_clean() && total_gaps == 0,
           $sformatf("alternate, two of three and random drain_ready, %0d cycles with drain_ready high and no beat",
                     total_gaps));
  endtask

  //----------------------------------------------------------------------------------------------------------------
  // ordering
  //----------------------------------------------------------------------------------------------------------------
  function automatic int outstanding(int tenant);
    int total = model.pending[tenant].size();
    foreach (model.takes[i])
      if (model.takes[i].tenant == tenant)
        total++;
    foreach (alloc_script[i])
      if (alloc_script[i].tenant == tenant)
        total++;
    return total;
  endfunction

  localparam int LINK_ROUNDS = 3;

  // Each tenant appends a slot in the cycle it is released, with 15 slots in its list. The append's link write
  // and the release's fetch then fall in the same link memory, and all sixteen tenants of a rotation fetch from
  // that memory, so its port goes to fetches while its write queue takes a push every cycle. drain_ready is
  // held low while the heads arrive in tenant order, so tenants 0 to 7 are released once and fill the output
  // queue. They start with 16 slots to make up for it, and the rotation resumes at tenant 8.
  task automatic link_queue_case(int offset, output int case_gaps);
    rob_request request;
    rob_request requests[$];
    rob_beat beats[$];
    rob_beat rest[$];
    int start;

    configure_uniform(0, TENANTS - 1, 16, 16);
    hold_all_hosts(1'b1);
    ready_mode = READY_HIGH;
    for (int t = 0; t < TENANTS; t++)
      while (model.slot_phase[t] != 0)
        allocate(t, 1, request);
    release_held();
    wait_idle(500);

    ready_mode = READY_LOW;
    for (int t = 0; t < TENANTS; t++)
      allocate_many(t, 1, t < 8 ? 16 : 15, requests);
    rest.delete();
    for (int t = 0; t < TENANTS; t++) begin
      take_held(t, beats);
      send_beat(beats.pop_front(), 0);
      foreach (beats[i])
        rest.push_back(beats[i]);
    end
    foreach (rest[i])
      send_beat(rest[i], 0);
    for (int t = 0; t < TENANTS; t++) begin
      host_hold[t] = 1'b0;
      host_min[t] = 30;
      host_spread[t] = 0;
    end
    wait_accepted(rest, 600);
    wait_cycles(30);

    // Takes from here put each append in the cycle of its tenant's release. The spacing was set on the RTL.
    start = cycle + 4;
    for (int step = 0; step < 16 * LINK_ROUNDS; step++)
      alloc_script.push_back('{(8 + step) % TENANTS, 1, start + offset + step});
    while (cycle < start - 1)
      @(negedge clk);
    ready_mode = READY_HIGH;
    gaps = 0;
    gap_watch = 1'b1;
    wait_cycles(16 * (LINK_ROUNDS + 1));
    gap_watch = 1'b0;
    case_gaps = gaps;
    wait_idle(1500);
    hold_all_hosts(1'b1);
  endtask

  task automatic test_ordering();
    rob_request request;
    rob_request requests[$];
    rob_request lists[$];
    rob_beat beats[$];
    rob_beat head;
    int next_tenant;
    int start_cycle;
    int start_drained;
    real rate;
    int count;
    bit room_before;
    bit room_after;
    int rotation_faults;
    int append_gaps;

    power_up();

    // S2: 16 tenants in rotation, all starting in slice 0
    section("S2");
    configure_uniform(0, 15, 14, 14);
    end_quiet();
    dma_mode = DMA_SCRIPT;
    for (int t = 0; t < TENANTS; t++) begin
      host_min[t] = 192;
      host_spread[t] = 0;
      host_hold[t] = 1'b0;
    end
    ready_mode = READY_HIGH;
    next_tenant = 0;
    start_cycle = 0;
    for (int i = 0; i < 2200; i++) begin
      @(negedge clk);
      while (alloc_script.size() < 2 && outstanding(next_tenant) < 14) begin
        alloc_script.push_back('{next_tenant, 1, 0});
        next_tenant = (next_tenant + 1) % TENANTS;
      end
      if (i == 900) begin
        start_cycle = cycle;
        start_drained = model.drained;
      end
    end
    rate = real'(model.drained - start_drained) / real'(cycle - start_cycle);
    wait_idle(1000);
    report("S2", section_clean() && rate >= 0.95,
           $sformatf("%0.3f beats per cycle with 16 tenants of one-beat requests in rotation, 14 slots each", rate));

    // S3: one tenant with ready slots drains every cycle
    section("S3");
    configure_uniform(3, 3, 128, CAP_LIMIT);
    hold_all_hosts(1'b1);
    for (int i = 0; i < 30; i++) begin
      allocate(3, rng.range(1, 4), request);
      lists.push_back(request);
    end
    take_held(3, beats);
    head = beats.pop_front();
    shuffle(beats);
    foreach (beats[i])
      send_beat(beats[i], 0);
    wait_accepted(beats, 400);
    wait_cycles(30);
    send_beat(head, 0);
    while (head.appear_cycle < 0)
      @(negedge clk);
    watch_gaps_until_idle(400, count);
    lists.delete();
    for (int i = 0; i < 30; i++) begin
      allocate(3, rng.range(1, 4), request);
    end
    ready_mode = READY_LOW;
    take_held(3, beats);
    shuffle(beats);
    foreach (beats[i])
      send_beat(beats[i], 0);
    wait_accepted(beats, 400);
    wait_cycles(30);
    ready_mode = READY_HIGH;
    @(negedge clk);
    watch_gaps_until_idle(400, gaps);
    report("S3", section_clean() && count == 0 && gaps == 0,
           $sformatf("one tenant, 30 requests each round: %0d gaps once its head arrived, %0d after drain_ready rose",
                     count, gaps));

    // R2: back-to-back 4-beat requests against the link memories
    section("R2");
    configure_uniform(0, 3, 64, CAP_LIMIT);
    for (int t = 0; t < 4; t++) begin
      host_hold[t] = 1'b0;
      host_min[t] = 8;
      host_spread[t] = 40;
    end
    takes_back_to_back = 0;
    for (int i = 0; i < 120; i++)
      alloc_script.push_back('{i % 4, 4, 0});
    wait_idle(2000);
    report("R2", section_clean() && takes_back_to_back >= 100,
           $sformatf("%0d 4-beat requests taken four cycles apart, draining meanwhile", takes_back_to_back));

    // R3: an append near the head-next fetch, swept over its timing
    section("R3");
    configure_uniform(6, 6, 16, CAP_LIMIT);
    hold_all_hosts(1'b1);
    count = 0;
    for (int length = 1; length <= 3; length++)
      for (int offset = -6; offset <= 14; offset++) begin
        int at;
        int answered_count;
        allocate_many(6, 1, length, requests);
        for (int i = 1; i < length; i++)
          send_beat(requests[i].beats[0], 0);
        wait_cycles(8);
        at = cycle + 10;
        send_beat(requests[0].beats[0], at);
        answered_count = responses;
        alloc_script.push_back('{6, 1, at + offset});
        while (responses == answered_count)
          @(negedge clk);
        request = answered[answered.size() - 1];
        if (request != null)
          send_beat(request.beats[0], 0);
        held.delete();
        wait_drained_tenant(6, 300);
        count++;
      end
    report("R3", section_clean(), $sformatf("%0d appends from 6 cycles before to 14 after the head's completion, lists of 1 to 3", count));

    // R9: alloc_room is advisory
    section("R9");
    configure_uniform(6, 6, 0, 8);
    allocate(6, 4, request);
    wait_cycles(10);
    room_before = alloc_room[6];
    start_cycle = cycle + 3;
    count = responses;
    alloc_script.push_back('{6, 4, start_cycle});
    alloc_script.push_back('{6, 4, start_cycle});
    while (cycle < start_cycle + 2)
      @(negedge clk);
    room_after = alloc_room[6];
    while (responses < count + 2)
      @(negedge clk);
    expect_true("R9", answered[answered.size() - 2] != null && answered[answered.size() - 1] == null,
                "expected the first request granted and the second refused");
    release_held();
    wait_idle(300);
    check_counters();
    report("R9", section_clean() && room_before && !room_after,
           "alloc_room high 4 slots below the cap, low by two cycles after the request, second request refused");

    // round-robin order among ready tenants
    section("round robin");
    configure_uniform(8, 11, 16, CAP_LIMIT);
    for (int t = 8; t < 12; t++)
      allocate_many(t, 1, 12, requests);
    beats.delete();
    for (int t = 8; t < 12; t++) begin
      rob_beat tenant_beats[$];
      take_held(t, tenant_beats);
      for (int i = 1; i < tenant_beats.size(); i++)
        send_beat(tenant_beats[i], 0);
      beats.push_back(tenant_beats[0]);
    end
    wait_cycles(80);
    drain_log.delete();
    log_drain = 1'b1;
    foreach (beats[i])
      send_beat(beats[i], 0);
    wait_idle(400);
    log_drain = 1'b0;
    rotation_faults = 0;
    for (int i = 8; i + 4 <= 40; i++) begin
      bit seen[TENANTS] = '{default: 0};
      for (int j = 0; j < 4; j++)
        seen[drain_log[i + j]] = 1'b1;
      if (!(seen[8] && seen[9] && seen[10] && seen[11]))
        rotation_faults++;
    end
    report("round robin", section_clean() && drain_log.size() == 48 && rotation_faults == 0,
           $sformatf("4 tenants with 12 ready beats each, %0d windows of 4 beats out of rotation", rotation_faults));

    section("waiting tenant");
    configure_uniform(12, 13, 16, CAP_LIMIT);
    allocate_many(12, 1, 6, requests);
    allocate_many(13, 1, 10, lists);
    take_held(12, beats);
    head = beats.pop_front();
    foreach (beats[i])
      send_beat(beats[i], 0);
    take_held(13, beats);
    foreach (beats[i])
      send_beat(beats[i], 0);
    wait_drained_tenant(13, 200);
    send_beat(head, 0);
    wait_idle(300);
    check_counters();
    report("waiting tenant", section_clean(), "a tenant with its head missing does not hold up another");

    // A 4-beat append onto a list of 0 to 4 slots. The head beat is sent last, so the list then drains back to back
    // through the link entries that the append wrote.
    section("four-beat append");
    configure_uniform(0, TENANTS - 1, 0, CAP_LIMIT);
    hold_all_hosts(1'b1);
    ready_mode = READY_HIGH;
    append_gaps = 0;
    count = 0;
    for (int t = 0; t < TENANTS; t++)
      for (int length = 0; length <= 4; length++) begin
        int start;
        allocate_many(t, 1, length, lists);
        allocate(t, 4, request);
        if (granted_count(lists) != length || request == null) begin
          model.error("four-beat append", $sformatf("tenant %0d: a request was refused", t));
          release_held();
          wait_idle(300);
          continue;
        end
        take_held(t, beats);
        head = beats.pop_front();
        shuffle(beats);
        foreach (beats[i])
          send_beat(beats[i], 0);
        wait_accepted(beats, 200);
        wait_cycles(20);
        send_beat(head, 0);
        start = cycle;
        while (head.appear_cycle < 0 && cycle - start < 100)
          @(negedge clk);
        watch_gaps_until_idle(200, gaps);
        append_gaps += gaps;
        count++;
      end
    report("four-beat append", section_clean() && append_gaps == 0,
           $sformatf("%0d lists of 0 to 4 slots in 16 tenants, %0d gaps while they drained", count, append_gaps));

    // With the appends in step with the releases the write queue fills to 16 entries as a rotation ends. With
    // each append one cycle late, the last push of a rotation meets the first pop of the next at 15 entries.
    section("link write queue full");
    count = 0;
    for (int offset = 0; offset < 2; offset++) begin
      int case_gaps;
      link_queue_case(offset, case_gaps);
      count += case_gaps;
    end
    report("link write queue full", section_clean() && count == 0,
           $sformatf("%0d rotations of 16 tenants appending as they release, in step and one cycle late, %0d drain gaps",
                     LINK_ROUNDS, count));

    $display("check R5: not a function of the ports; the placement of the link memories is left to the floorplan checks");
  endtask

  //----------------------------------------------------------------------------------------------------------------
  // sram_faults
  //----------------------------------------------------------------------------------------------------------------

  // Bits that the SRAM models invert on a read of this slot index under +fakeram_read_faults, as data and check
  // bits of the eight words of a beat. The four data macros of a slice share one map, so word w sees the data
  // flips of half w % 2.
  function automatic void read_fault_bits(int address, output logic [511:0] data_flips,
                                          output logic [63:0] check_flips);
    int region = address / 64;
    int step = address % 64;
    data_flips = '0;
    check_flips = '0;
    for (int w = 0; w < 8; w++) begin
      if (region != 1)
        data_flips[64 * w + step] = 1'b1;
      if (region == 3 && w % 2 == step % 2)
        data_flips[64 * w + (3 * step + 1) % 64] = 1'b1;
      if (region == 1 && step < 8)
        check_flips[8 * w + step] = 1'b1;
      if (region == 1 && step >= 8 && w == (step - 8) / 7) begin
        check_flips[8 * w + (step - 8) % 7] = 1'b1;
        check_flips[8 * w + ((step - 8) % 7 + 1 + w % 7) % 8] = 1'b1;
      end
      if (region == 2 && w == step % 8)
        check_flips[8 * w + (step / 8 + step) % 8] = 1'b1;
    end
  endfunction

  task automatic test_sram_faults();
    rob_request requests[$];
    rob_beat beats[$];
    logic [511:0] data_flips;
    logic [63:0] check_flips;
    int weight[8];
    int doubles;
    bit single_seen[8][72];
    int singles;
    int lone_doubles[8];
    int fewest_lone_doubles;
    int corrected_slots;
    int poisoned_slots;

    power_up();
    if (!$test$plusargs("fakeram_read_faults")) begin
      model.error("sram faults", "+fakeram_read_faults is not set, so the SRAM models invert no bits");
      return;
    end
    end_quiet();
    dma_mode = DMA_SCRIPT;
    hold_all_hosts(1'b1);
    ready_mode = READY_HIGH;

    // Expected outcome of each slot index
    // A beat is poisoned when any word has two errors, else corrected. Singles are counted only in beats that
    // drain unpoisoned, and doubles only where they are the one uncorrectable word of the beat, because only
    // those show a decoder fault at the ports.
    section("sram faults");
    foreach (single_seen[w, position])
      single_seen[w][position] = 1'b0;
    lone_doubles = '{default: 0};
    corrected_slots = 0;
    poisoned_slots = 0;
    for (int address = 0; address < TAGS; address++) begin
      read_fault_bits(address, data_flips, check_flips);
      doubles = 0;
      for (int w = 0; w < 8; w++) begin
        weight[w] = $countones(data_flips[64 * w +: 64]) + $countones(check_flips[8 * w +: 8]);
        if (weight[w] >= 2)
          doubles++;
      end
      model.read_fault[address] = doubles > 0 ? 2 : 1;
      if (doubles > 0)
        poisoned_slots++;
      else
        corrected_slots++;
      for (int w = 0; w < 8; w++) begin
        if (doubles == 0 && weight[w] == 1)
          for (int position = 0; position < 72; position++)
            if (position < 64 ? data_flips[64 * w + position] : check_flips[8 * w + position - 64])
              single_seen[w][position] = 1'b1;
        if (doubles == 1 && weight[w] >= 2)
          lone_doubles[w]++;
      end
    end
    singles = 0;
    foreach (single_seen[w, position])
      singles += int'(single_seen[w][position]);
    fewest_lone_doubles = lone_doubles[0];
    foreach (lone_doubles[w])
      if (lone_doubles[w] < fewest_lone_doubles)
        fewest_lone_doubles = lone_doubles[w];

    // Every slot index in all four slices
    allocate_many(3, 4, TAGS, requests);
    expect_true("sram faults", granted_count(requests) == TAGS,
                $sformatf("%0d of %0d 4-beat requests granted", granted_count(requests), TAGS));
    take_held(3, beats);
    shuffle(beats);
    foreach (beats[i])
      send_beat(beats[i], 0);
    wait_idle(6000);
    check_counters();
    report("sram faults", section_clean() && singles == 8 * 72 && fewest_lone_doubles > 0 &&
           model.count_min[ECC_CORRECTED] == SLICES * corrected_slots &&
           model.count_min[ECC_UNCORRECTABLE] == SLICES * poisoned_slots,
           $sformatf("%0d beats, %0d corrected and %0d poisoned; %0d of 576 single-bit positions corrected, at least %0d lone double errors in each word",
                     model.drained, model.count_min[ECC_CORRECTED], model.count_min[ECC_UNCORRECTABLE], singles,
                     fewest_lone_doubles));
  endtask

  //----------------------------------------------------------------------------------------------------------------
  // Run
  //----------------------------------------------------------------------------------------------------------------
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed));
    $display("run test=%s seed=%0d clk %0.3f ns", test_name, seed, clk_period);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "errors": test_errors();
      "resets": test_resets();
      "apb": test_apb();
      "backpressure": test_backpressure();
      "ordering": test_ordering();
      "sram_faults": test_sram_faults();
      default: model.error("bench", {"unknown test ", test_name});
    endcase

    if (model.pending_total() != 0)
      model.error("end of run", $sformatf("%0d beats never drained", model.pending_total()));
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0 && check_failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors, %0d failed checks", model.errors, check_failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
