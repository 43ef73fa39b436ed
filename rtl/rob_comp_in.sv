// Completion input. Beats are sampled straight into port registers, then checked against the tag's
// live bit and received flags while the tag table is read. In the next cycle the table entry gives
// the slot and the beat is either accepted into the resolved register or dropped with exactly one
// drop pulse. Accepted beats move one more register east and drive the four slice write ports.
module rob_comp_in (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               comp_valid,
  input  logic [7:0]         comp_tag,
  input  logic [1:0]         comp_beat,
  input  logic [511:0]       comp_data,

  input  logic [255:0]       tag_live,
  input  logic               grant_valid,
  input  logic [7:0]         grant_tag,
  input  logic               quiet,

  output logic               table_read_valid,
  output logic [7:0]         table_read_tag,
  input  logic [39:0]        table_read_entry,

  input  logic [1:0]         inject_flip,
  output logic               inject_taken,

  output logic               drop_quiet,
  output logic               drop_free_tag,
  output logic               drop_beat_range,
  output logic               drop_duplicate,

  output logic [3:0]         resolved_arrival,

  output logic               carry_valid,
  output logic [1:0]         carry_slice,
  output logic [7:0]         carry_index,

  output logic [3:0]         slice_wr_valid,
  output logic [7:0]         slice_wr_index,
  output logic [511:0]       slice_wr_data,
  output logic [1:0]         slice_wr_flip
);

  // Port registers
  // Nothing sits ahead of these flops, not even a reset, so the input budget is spent on the wire alone.
  logic               port_valid;
  logic [7:0]         port_tag;
  logic [1:0]         port_beat;
  logic [511:0]       port_data;

  always_ff @(posedge clk) begin
    port_valid <= comp_valid;
    port_tag <= comp_tag;
    port_beat <= comp_beat;
    port_data <= comp_data;
  end

  // Tag table read
  assign table_read_valid = port_valid;
  assign table_read_tag = port_tag;

  // Live and received checks
  logic [3:0]         received [256];
  logic               check_valid;
  logic               check_quiet;
  logic               check_live;
  logic               check_received;
  logic [7:0]         check_tag;
  logic [1:0]         check_beat;
  logic [511:0]       check_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= port_valid;
  end

  always_ff @(posedge clk) begin
    check_quiet <= quiet;
    check_live <= tag_live[port_tag];
    check_received <= received[port_tag][port_beat];
    check_tag <= port_tag;
    check_beat <= port_beat;
  end

  logic               check_clock;

  rob_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_data <= port_data;
  end

  // Received flags, four per tag
  // A beat that passes the quiet and live checks sets its flag whatever its offset. An offset beyond
  // the length always drops as out of range first, so that flag is never consulted, and setting it here
  // keeps the table read out of the path to the 1024 flag enables.
  logic               flag_set;

  assign flag_set = check_valid && !check_quiet && check_live;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 256; t++) begin
      if (!rst_n)
        received[t] <= '0;
      else if (grant_valid && grant_tag == t[7:0])
        received[t] <= '0;
      else if (flag_set && check_tag == t[7:0])
        received[t][check_beat] <= 1'b1;
    end
  end

  // Previous flag set
  // A beat one cycle behind an identical one read its flag before that flag was set, so it is also
  // compared with the beat that set a flag in the cycle before.
  logic               last_set;
  logic [7:0]         last_tag;
  logic [1:0]         last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_set <= 1'b0;
    else
      last_set <= flag_set;
  end

  always_ff @(posedge clk) begin
    last_tag <= check_tag;
    last_beat <= check_beat;
  end

  // Slot resolution
  logic [1:0]         entry_length;
  logic [1:0]         entry_first_slice;
  logic [7:0]         entry_index;
  logic               in_range;
  logic               duplicate;
  logic               accept;

  assign entry_length = table_read_entry[5:4];
  assign entry_first_slice = table_read_entry[7:6];
  assign entry_index = table_read_entry[8 + 8 * check_beat +: 8];

  assign in_range = check_beat <= entry_length;
  assign duplicate = check_received || (last_set && last_tag == check_tag && last_beat == check_beat);
  assign accept = flag_set && in_range && !duplicate;

  assign inject_taken = accept && inject_flip != 2'd0;

  // Drop pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_quiet <= 1'b0;
      drop_free_tag <= 1'b0;
      drop_beat_range <= 1'b0;
      drop_duplicate <= 1'b0;
    end else begin
      drop_quiet <= check_valid && check_quiet;
      drop_free_tag <= check_valid && !check_quiet && !check_live;
      drop_beat_range <= flag_set && !in_range;
      drop_duplicate <= flag_set && in_range && duplicate;
    end
  end

  // Resolved register
  logic               resolved_valid;
  logic [1:0]         resolved_slice;
  logic [7:0]         resolved_index;
  logic [511:0]       resolved_data;
  logic [1:0]         resolved_flip;
  logic               resolved_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      resolved_valid <= 1'b0;
    else
      resolved_valid <= accept;
  end

  always_ff @(posedge clk) begin
    resolved_slice <= entry_first_slice + check_beat;
    resolved_index <= entry_index;
    resolved_flip <= inject_flip;
  end

  // The drain arbiter gets the resolved beat's slice one-hot from flops of its own. They have
  // no load here, so they can be placed next to the arbiter, which tests them ahead of its grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved_arrival <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        resolved_arrival[k] <= accept && entry_first_slice + check_beat == k[1:0];
    end
  end

  rob_clock_gate u_resolved_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clk   (resolved_clock)
  );

  always_ff @(posedge resolved_clock) begin
    resolved_data <= check_data;
  end

  // Carry register
  // The slice write ports are driven straight from here across the north band, so the per-slice
  // valid is decoded ahead of the flops rather than after them.
  logic               carry_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      slice_wr_valid <= '0;
    end else begin
      carry_valid <= resolved_valid;
      for (int k = 0; k < 4; k++)
        slice_wr_valid[k] <= resolved_valid && resolved_slice == k[1:0];
    end
  end

  always_ff @(posedge clk) begin
    carry_slice <= resolved_slice;
    carry_index <= resolved_index;
  end

  rob_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (resolved_valid),
    .test_enable (scan_en),
    .gated_clk   (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    slice_wr_data <= resolved_data;
    slice_wr_flip <= resolved_flip;
  end

  assign slice_wr_index = carry_index;

  // Invariants
  one_outcome: assert property (@(posedge clk) disable iff (!rst_n)
    !check_valid || $countones({accept, check_quiet, !check_quiet && !check_live,
                                flag_set && !in_range, flag_set && in_range && duplicate}) == 1);

  one_drop_pulse: assert property (@(posedge clk) disable iff (!rst_n)
    $countones({drop_quiet, drop_free_tag, drop_beat_range, drop_duplicate}) <= 1);

  one_slice_write: assert property (@(posedge clk) disable iff (!rst_n)
    $countones(slice_wr_valid) == 32'(carry_valid));

  arrival_matches_resolved: assert property (@(posedge clk) disable iff (!rst_n)
    resolved_arrival == (resolved_valid ? 4'd1 << resolved_slice : 4'd0));

  flip_only_when_accepted: assert property (@(posedge clk) disable iff (!rst_n)
    !inject_taken || accept);

endmodule
