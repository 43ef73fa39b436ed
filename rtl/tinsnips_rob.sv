// Tinsnips-ROB top level: completion reorder buffer with four data slices
module tinsnips_rob (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         alloc_valid,
  input  logic [3:0]   alloc_tenant,
  input  logic [1:0]   alloc_len,
  output logic         alloc_ready,
  output logic         alloc_rsp_valid,
  output logic         alloc_rsp_ok,
  output logic [7:0]   alloc_rsp_tag,
  output logic [15:0]  alloc_room,

  input  logic         comp_valid,
  input  logic [7:0]   comp_tag,
  input  logic [1:0]   comp_beat,
  input  logic [511:0] comp_data,

  output logic         drain_valid,
  output logic [511:0] drain_data,
  output logic [3:0]   drain_tenant,
  output logic         drain_last,
  output logic         drain_poison,
  input  logic         drain_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // The arbiter's staging shadow must match the slice's own STAGING_DEPTH default, which the
  // top may not override because the slice is hardened on its own.
  localparam int STAGING_DEPTH = 3;
  localparam int OUTPUT_QUEUE_DEPTH = 8;

  // Resets
  logic                 core_rst_n;
  logic                 apb_rst_n;
  logic                 core_running;

  rob_reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (core_rst_n)
  );

  rob_reset_sync u_apb_reset (
    .clk           (pclk),
    .async_reset_n (presetn),
    .scan_mode     (scan_mode),
    .reset_n       (apb_rst_n)
  );

  // The APB side has to see a core reset even while its own reset is asserted, so this
  // synchronizer has none.
  rob_sync u_core_running_sync (
    .clk     (pclk),
    .reset_n (1'b1),
    .d       (rst_n),
    .q       (core_running)
  );

  // Allocator and tag table
  logic                 quiet;
  logic [255:0]         tag_live;
  logic                 tag_grant_valid;
  logic [7:0]           tag_grant_tag;
  logic                 alloc_refused;
  logic                 append_valid;
  logic [3:0]           append_tenant;
  logic [15:0]          append_select;
  logic [1:0]           append_len;
  logic [1:0]           append_first_slice;
  logic [3:0][7:0]      append_index;
  logic [7:0]           append_tag;
  logic                 table_write;
  logic [7:0]           table_write_tag;
  logic [39:0]          table_write_entry;
  logic                 table_read_valid;
  logic [7:0]           table_read_tag;
  logic [39:0]          table_read_entry;
  logic                 reg_write;
  logic                 reg_read;
  logic [11:0]          reg_address;
  logic [31:0]          reg_write_data;
  logic [31:0]          reg_read_data;
  logic                 reg_error;

  logic [3:0]           slice_rd_valid;
  logic [7:0]           slice_rd_index;
  logic                 drain_grant_valid;
  logic [3:0]           drain_grant_tenant;
  logic [1:0]           drain_grant_slice;
  logic                 drain_grant_last;
  logic [7:0]           drain_grant_tag;

  rob_alloc u_alloc (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .quiet              (quiet),
    .alloc_valid        (alloc_valid),
    .alloc_tenant       (alloc_tenant),
    .alloc_len          (alloc_len),
    .alloc_ready        (alloc_ready),
    .alloc_rsp_valid    (alloc_rsp_valid),
    .alloc_rsp_ok       (alloc_rsp_ok),
    .alloc_rsp_tag      (alloc_rsp_tag),
    .alloc_room         (alloc_room),
    .tag_live           (tag_live),
    .grant_valid        (tag_grant_valid),
    .grant_tag          (tag_grant_tag),
    .alloc_refused      (alloc_refused),
    .append_valid       (append_valid),
    .append_tenant      (append_tenant),
    .append_select      (append_select),
    .append_len         (append_len),
    .append_first_slice (append_first_slice),
    .append_index       (append_index),
    .append_tag         (append_tag),
    .table_write        (table_write),
    .table_write_tag    (table_write_tag),
    .table_write_entry  (table_write_entry),
    .release_valid      (drain_grant_valid),
    .release_tenant     (drain_grant_tenant),
    .release_slice      (drain_grant_slice),
    .release_index      (slice_rd_index),
    .release_last       (drain_grant_last),
    .release_tag        (drain_grant_tag),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .reg_error          (reg_error)
  );

  rob_tag_table u_tag_table (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .write_valid (table_write),
    .write_tag   (table_write_tag),
    .write_entry (table_write_entry),
    .read_valid  (table_read_valid),
    .read_tag    (table_read_tag),
    .read_entry  (table_read_entry)
  );

  // Completion input
  logic [1:0]           inject_flip;
  logic                 inject_taken;
  logic                 drop_quiet;
  logic                 drop_free_tag;
  logic                 drop_beat_range;
  logic                 drop_duplicate;
  logic [3:0]           resolved_arrival;
  logic                 carry_valid;
  logic [1:0]           carry_slice;
  logic [7:0]           carry_index;
  logic [3:0]           slice_wr_valid;
  logic [7:0]           slice_wr_index;
  logic [511:0]         slice_wr_data;
  logic [1:0]           slice_wr_flip;

  rob_comp_in u_comp_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .comp_valid       (comp_valid),
    .comp_tag         (comp_tag),
    .comp_beat        (comp_beat),
    .comp_data        (comp_data),
    .tag_live         (tag_live),
    .grant_valid      (tag_grant_valid),
    .grant_tag        (tag_grant_tag),
    .quiet            (quiet),
    .table_read_valid (table_read_valid),
    .table_read_tag   (table_read_tag),
    .table_read_entry (table_read_entry),
    .inject_flip      (inject_flip),
    .inject_taken     (inject_taken),
    .drop_quiet       (drop_quiet),
    .drop_free_tag    (drop_free_tag),
    .drop_beat_range  (drop_beat_range),
    .drop_duplicate   (drop_duplicate),
    .resolved_arrival (resolved_arrival),
    .carry_valid      (carry_valid),
    .carry_slice      (carry_slice),
    .carry_index      (carry_index),
    .slice_wr_valid   (slice_wr_valid),
    .slice_wr_index   (slice_wr_index),
    .slice_wr_data    (slice_wr_data),
    .slice_wr_flip    (slice_wr_flip)
  );

  // Order lists and drain arbiter
  logic [15:0]          grant_select;
  logic [3:0]           write_event;
  logic [3:0][7:0]      write_event_index;
  logic                 lookup_valid;
  logic [9:0]           lookup_slot;
  logic                 lookup_ready;
  logic [15:0]          head_ready;
  logic [15:0][1:0]     head_slice;
  logic [15:0][7:0]     head_index;
  logic [15:0][7:0]     head_tag;
  logic [15:0]          head_last;
  logic [15:0]          fetch_blocked;
  logic                 credit_return;

  rob_link u_link (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .append_valid       (append_valid),
    .append_tenant      (append_tenant),
    .append_select      (append_select),
    .append_len         (append_len),
    .append_first_slice (append_first_slice),
    .append_index       (append_index),
    .append_tag         (append_tag),
    .grant_select       (grant_select),
    .write_event        (write_event),
    .write_event_index  (write_event_index),
    .lookup_valid       (lookup_valid),
    .lookup_slot        (lookup_slot),
    .lookup_ready       (lookup_ready),
    .head_ready         (head_ready),
    .head_slice         (head_slice),
    .head_index         (head_index),
    .head_tag           (head_tag),
    .head_last          (head_last),
    .fetch_blocked      (fetch_blocked)
  );

  rob_drain_arb #(
    .STAGING_DEPTH      (STAGING_DEPTH),
    .OUTPUT_QUEUE_DEPTH (OUTPUT_QUEUE_DEPTH)
  ) u_drain_arb (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .head_ready        (head_ready),
    .head_slice        (head_slice),
    .head_index        (head_index),
    .head_tag          (head_tag),
    .head_last         (head_last),
    .fetch_blocked     (fetch_blocked),
    .grant_select      (grant_select),
    .resolved_arrival  (resolved_arrival),
    .carry_valid       (carry_valid),
    .carry_slice       (carry_slice),
    .carry_index       (carry_index),
    .write_event       (write_event),
    .write_event_index (write_event_index),
    .lookup_valid      (lookup_valid),
    .lookup_slot       (lookup_slot),
    .lookup_ready      (lookup_ready),
    .credit_return     (credit_return),
    .slice_rd_valid    (slice_rd_valid),
    .slice_rd_index    (slice_rd_index),
    .grant_valid       (drain_grant_valid),
    .grant_tenant      (drain_grant_tenant),
    .grant_slice       (drain_grant_slice),
    .grant_last        (drain_grant_last),
    .grant_tag         (drain_grant_tag)
  );

  // Data slices
  logic [3:0]           ret_valid;
  logic [3:0][511:0]    ret_data;
  logic [3:0]           ret_poison;
  logic [3:0]           ret_corrected;

  rob_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (slice_wr_valid[0]),
    .wr_index      (slice_wr_index),
    .wr_data       (slice_wr_data),
    .wr_flip       (slice_wr_flip),
    .rd_valid      (slice_rd_valid[0]),
    .rd_index      (slice_rd_index),
    .ret_valid     (ret_valid[0]),
    .ret_data      (ret_data[0]),
    .ret_poison    (ret_poison[0]),
    .ret_corrected (ret_corrected[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  rob_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (slice_wr_valid[1]),
    .wr_index      (slice_wr_index),
    .wr_data       (slice_wr_data),
    .wr_flip       (slice_wr_flip),
    .rd_valid      (slice_rd_valid[1]),
    .rd_index      (slice_rd_index),
    .ret_valid     (ret_valid[1]),
    .ret_data      (ret_data[1]),
    .ret_poison    (ret_poison[1]),
    .ret_corrected (ret_corrected[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  rob_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (slice_wr_valid[2]),
    .wr_index      (slice_wr_index),
    .wr_data       (slice_wr_data),
    .wr_flip       (slice_wr_flip),
    .rd_valid      (slice_rd_valid[2]),
    .rd_index      (slice_rd_index),
    .ret_valid     (ret_valid[2]),
    .ret_data      (ret_data[2]),
    .ret_poison    (ret_poison[2]),
    .ret_corrected (ret_corrected[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  rob_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (slice_wr_valid[3]),
    .wr_index      (slice_wr_index),
    .wr_data       (slice_wr_data),
    .wr_flip       (slice_wr_flip),
    .rd_valid      (slice_rd_valid[3]),
    .rd_index      (slice_rd_index),
    .ret_valid     (ret_valid[3]),
    .ret_data      (ret_data[3]),
    .ret_poison    (ret_poison[3]),
    .ret_corrected (ret_corrected[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // Chains 8 to 11 run through the top's own registers and are stitched by the flow
  assign scan_out[11:8] = '0;

  // Drain output
  logic                 ecc_corrected;
  logic                 ecc_uncorrectable;

  rob_drain_out #(
    .OUTPUT_QUEUE_DEPTH (OUTPUT_QUEUE_DEPTH)
  ) u_drain_out (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .grant_valid       (drain_grant_valid),
    .grant_tenant      (drain_grant_tenant),
    .grant_last        (drain_grant_last),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .ret_poison        (ret_poison),
    .ret_corrected     (ret_corrected),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .drain_tenant      (drain_tenant),
    .drain_last        (drain_last),
    .drain_poison      (drain_poison),
    .drain_ready       (drain_ready),
    .credit_return     (credit_return),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // Registers
  rob_apb_regs u_apb_regs (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .core_running      (core_running),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .rst_n             (core_rst_n),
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

endmodule
