// APB slave. ID, CONTROL, QUIET_LENGTH and STATUS answer on the pclk side with no wait state beyond
// the registered pready. Core registers are reached through a four-phase request and acknowledge
// with the core half, and an access ends with pslverr if the core is seen in reset at any point.
// The quiet period is timed here in pclk cycles and ended towards the core with a release level.
module rob_apb_regs (
  input  logic               pclk,
  input  logic               apb_rst_n,
  input  logic               core_running,

  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  input  logic               clk,
  input  logic               rst_n,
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

  localparam logic [31:0] ID_VALUE = 32'h524F_4201;
  localparam logic [23:0] QUIET_LENGTH_MAX = 24'hFF_FFFF;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT_IDLE,
    ACCESS_WAIT_ACK
  } access_state_t;

  // Core half
  logic               request;
  logic [9:0]         request_word;
  logic               request_write;
  logic [31:0]        request_data;
  logic               acknowledge;
  logic [31:0]        answer_data;
  logic               answer_error;
  logic               quiet_release;

  rob_apb_core_regs u_core (
    .clk               (clk),
    .rst_n             (rst_n),
    .request           (request),
    .request_word      (request_word),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .answer_data       (answer_data),
    .answer_error      (answer_error),
    .quiet_release     (quiet_release),
    .quiet             (quiet),
    .drop_quiet        (drop_quiet),
    .drop_free_tag     (drop_free_tag),
    .drop_beat_range   (drop_beat_range),
    .drop_duplicate    (drop_duplicate),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .alloc_refused     (alloc_refused),
    .inject_flip       (inject_flip),
    .inject_taken      (inject_taken),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .reg_error         (reg_error)
  );

  // Synchronizers from clk
  // These two run without a reset so that they still show the core's state in the first cycle
  // after an APB reset.
  logic               acknowledge_seen;
  logic               core_quiet_seen;

  rob_sync u_acknowledge_sync (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

  rob_sync u_quiet_sync (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (quiet),
    .q       (core_quiet_seen)
  );

  // Address decode
  logic [9:0]         word;
  logic               select_id;
  logic               select_control;
  logic               select_quiet_length;
  logic               select_status;
  logic               select_core;

  assign word = apb_paddr[11:2];
  assign select_id = word == 10'h000;
  assign select_control = word == 10'h001;
  assign select_quiet_length = word == 10'h002;
  assign select_status = word == 10'h003;
  assign select_core = word == 10'h004 || word == 10'h005 || (word >= 10'h008 && word <= 10'h00E)
                       || (word >= 10'h040 && word <= 10'h06F);

  // Local registers
  access_state_t      state;
  logic               start;
  logic               local_write;
  logic               local_error;
  logic [31:0]        local_read;
  logic [23:0]        quiet_length;
  logic               quiet_end;
  logic               quiet_counting;
  logic [23:0]        quiet_count;

  assign start = apb_psel && !apb_pready && state == ACCESS_IDLE;
  assign local_error = !(select_id || select_control || select_quiet_length || select_status)
                       || (apb_pwrite && (select_id || select_status));
  assign local_write = start && apb_pwrite && !select_core && !local_error;
  assign quiet_end = local_write && select_control && apb_pwdata[0];

  always_comb begin
    local_read = '0;
    if (select_id)
      local_read = ID_VALUE;
    else if (select_quiet_length)
      local_read = {8'd0, quiet_length};
    else if (select_status)
      local_read = {30'd0, quiet_counting && core_running, !core_running};
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      quiet_length <= QUIET_LENGTH_MAX;
    else if (local_write && select_quiet_length)
      quiet_length <= apb_pwdata[23:0];
  end

  // Quiet period
  // The count is held at zero while the core is seen in reset, so QUIET_END has no effect then, and
  // runs from when rst_n is seen high. A QUIET_LENGTH written below the count already reached ends the
  // period at once, which lets software start traffic with a shorter length. After an APB reset the
  // count starts again if the core still reports itself quiet. A core that is not quiet never becomes
  // quiet from here, because the core only clears its flag on the release.
  logic               quiet_pending;

  assign quiet_pending = quiet_counting || (!quiet_release && core_quiet_seen);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      quiet_counting <= 1'b0;
      quiet_release <= 1'b0;
      quiet_count <= '0;
    end else if (!core_running) begin
      quiet_counting <= 1'b1;
      quiet_release <= 1'b0;
      quiet_count <= '0;
    end else if (quiet_pending) begin
      if (quiet_end || (quiet_counting && quiet_count >= quiet_length)) begin
        quiet_counting <= 1'b0;
        quiet_release <= 1'b1;
      end else if (quiet_counting) begin
        quiet_count <= quiet_count + 24'd1;
      end else begin
        quiet_counting <= 1'b1;
        quiet_count <= '0;
      end
    end
  end

  // Access sequence
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= ACCESS_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;

      case (state)
        ACCESS_IDLE: begin
          if (start && !select_core) begin
            apb_pready <= 1'b1;
            apb_pslverr <= local_error;
            apb_prdata <= (apb_pwrite || local_error) ? 32'd0 : local_read;
          end else if (start && !core_running) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (start && acknowledge_seen) begin
            state <= ACCESS_WAIT_IDLE;
          end else if (start) begin
            request <= 1'b1;
            state <= ACCESS_WAIT_ACK;
          end
        end

        ACCESS_WAIT_IDLE: begin
          if (!core_running) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= ACCESS_IDLE;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= ACCESS_WAIT_ACK;
          end
        end

        // ACCESS_WAIT_ACK
        default: begin
          if (!core_running) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= ACCESS_IDLE;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= answer_error;
            apb_prdata <= answer_data;
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields, loaded on the pclk edge on which the request rises and held until it
  // falls. The core captures them two clk edges after its synchronizer sees the request,
  // inside the 1111 ps bound on paths from pclk to clk.
  always_ff @(posedge pclk) begin
    if (start && select_core) begin
      request_word <= word;
      request_write <= apb_pwrite;
      request_data <= apb_pwdata;
    end
  end

  // Invariants
  request_fields_held: assert property (@(posedge pclk) disable iff (!apb_rst_n)
    !$past(request) || {request_word, request_write, request_data}
                       == $past({request_word, request_write, request_data}));

  request_waits_for_idle: assert property (@(posedge pclk) disable iff (!apb_rst_n)
    !(request && !$past(request)) || !$past(acknowledge_seen));

  request_only_in_access: assert property (@(posedge pclk) disable iff (!apb_rst_n)
    !request || state == ACCESS_WAIT_ACK);

  ready_one_cycle: assert property (@(posedge pclk) disable iff (!apb_rst_n)
    !$past(apb_pready) || !apb_pready);

endmodule
