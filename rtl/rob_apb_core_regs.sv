// Core side of the register crossing. A request from the APB side is seen through a synchronizer,
// its held address and data are captured, and the access runs against the event counters,
// ECC_INJECT or the allocator's register port. The allocator answers two cycles after the
// access, and the answer is registered then and held while the acknowledge is high. The quiet
// flag is also kept here, set by the core reset and cleared by the APB side.
module rob_apb_core_regs (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               request,
  input  logic [9:0]         request_word,
  input  logic               request_write,
  input  logic [31:0]        request_data,
  output logic               acknowledge,
  output logic [31:0]        answer_data,
  output logic               answer_error,

  input  logic               quiet_release,
  output logic               quiet,

  input  logic               drop_quiet,
  input  logic               drop_free_tag,
  input  logic               drop_beat_range,
  input  logic               drop_duplicate,
  input  logic               ecc_corrected,
  input  logic               ecc_uncorrectable,
  input  logic               alloc_refused,

  output logic [1:0]         inject_flip,
  input  logic               inject_taken,

  output logic               reg_write,
  output logic               reg_read,
  output logic [11:0]        reg_address,
  output logic [31:0]        reg_write_data,
  input  logic [31:0]        reg_read_data,
  input  logic               reg_error
);

  localparam int COUNTERS = 7;
  localparam logic [9:0] WORD_ECC_INJECT = 10'h004;
  localparam logic [9:0] WORD_TAGS = 10'h005;
  localparam logic [9:0] WORD_FIRST_COUNTER = 10'h008;
  localparam logic [9:0] WORD_FIRST_RESERVE = 10'h040;
  localparam logic [9:0] WORD_FIRST_USAGE = 10'h060;
  localparam logic [9:0] WORD_LAST_USAGE = 10'h06F;

  // Synchronizers from pclk
  logic               request_seen;
  logic               release_seen;

  rob_sync u_request_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (request),
    .q       (request_seen)
  );

  rob_sync u_release_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (quiet_release),
    .q       (release_seen)
  );

  // Quiet flag
  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet <= 1'b1;
    else if (release_seen)
      quiet <= 1'b0;
  end

  // Handshake
  logic               capture;
  logic               execute;
  logic               checking;
  logic               finish;
  logic [9:0]         word;
  logic               write;
  logic [31:0]        write_data;

  assign capture = request_seen && !acknowledge && !execute && !checking && !finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute <= 1'b0;
      checking <= 1'b0;
      finish <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      execute <= capture;
      checking <= execute;
      finish <= checking;
      if (finish)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  // The APB side holds these while its request is high, and the synchronized request enables them.
  always_ff @(posedge clk) begin
    if (capture) begin
      word <= request_word;
      write <= request_write;
      write_data <= request_data;
    end
  end

  // Decode
  logic               select_inject;
  logic               select_counter;
  logic               select_alloc;
  logic               read_only;
  logic [2:0]         counter_index;

  assign counter_index = word[2:0];
  assign select_inject = word == WORD_ECC_INJECT;
  assign select_counter = word >= WORD_FIRST_COUNTER && word < WORD_FIRST_COUNTER + 10'(COUNTERS);
  assign select_alloc = word == WORD_TAGS || (word >= WORD_FIRST_RESERVE && word <= WORD_LAST_USAGE);
  assign read_only = word == WORD_TAGS || (word >= WORD_FIRST_USAGE && word <= WORD_LAST_USAGE);

  // Allocator register port
  assign reg_read = execute && select_alloc && !write;
  assign reg_write = execute && select_alloc && write && !read_only;
  assign reg_address = {word, 2'b00};
  assign reg_write_data = write_data;

  // Event counters
  // A clear and an event in the same cycle leave the counter at one.
  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0][15:0] counter;

  assign events = {alloc_refused, ecc_uncorrectable, ecc_corrected, drop_quiet,
                   drop_duplicate, drop_beat_range, drop_free_tag};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;

    assign clear = execute && write && select_counter && counter_index == 3'(i);

    always_ff @(posedge clk) begin
      if (!rst_n)
        counter[i] <= '0;
      else if (clear)
        counter[i] <= 16'(events[i]);
      else if (events[i] && counter[i] != 16'hFFFF)
        counter[i] <= counter[i] + 16'd1;
    end
  end

  // ECC injection
  logic               inject_write;
  logic               inject_refused;

  assign inject_refused = write_data[1:0] == 2'd3;
  assign inject_write = execute && write && select_inject && !inject_refused;

  always_ff @(posedge clk) begin
    if (!rst_n)
      inject_flip <= 2'd0;
    else if (inject_write)
      inject_flip <= write_data[1:0];
    else if (inject_taken)
      inject_flip <= 2'd0;
  end

  // Answer
  logic [31:0]        read_value;
  logic               error;

  always_comb begin
    read_value = '0;
    error = 1'b0;
    if (select_inject) begin
      read_value = {30'd0, inject_flip};
      error = write && inject_refused;
    end else if (select_counter) begin
      read_value = {16'd0, counter[counter_index]};
    end else if (select_alloc) begin
      read_value = reg_read_data;
      error = (write && read_only) || reg_error;
    end else begin
      error = 1'b1;
    end
  end

  // The answer has no reset. The APB side may sample it on an acknowledge seen just before a core
  // reset, so it must not change under that sample.
  always_ff @(posedge clk) begin
    if (finish) begin
      answer_error <= error;
      answer_data <= (write || error) ? 32'd0 : read_value;
    end
  end

  // Invariants
  access_while_requested: assert property (@(posedge clk) disable iff (!rst_n)
    !(execute || checking || finish) || request_seen);

  acknowledge_after_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(acknowledge && !$past(acknowledge)) || $past(finish));

  acknowledge_until_request_falls: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(acknowledge && request_seen) || acknowledge);

endmodule
