// Data slice: 256 slots of one 512-bit beat, stored with SEC-DED check bits in five
// SRAMs that act as one 576-bit word with a single port. A registered read always
// takes the port, then the oldest staged beat, then the registered write, and a write
// that misses the port waits in the staging queue. Read data is registered, then
// checked and corrected into the ret_* registers, four cycles after rd_valid.
module rob_slice
  import rob_secded_pkg::*;
#(
  parameter int STAGING_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [7:0]   wr_index,
  input  logic [511:0] wr_data,
  input  logic [1:0]   wr_flip,

  input  logic         rd_valid,
  input  logic [7:0]   rd_index,

  output logic         ret_valid,
  output logic [511:0] ret_data,
  output logic         ret_poison,
  output logic         ret_corrected,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int WORDS = 8;
  localparam int BEAT_BITS = WORDS * DATA_BITS;
  localparam int STORED_BITS = WORDS * WORD_BITS;
  localparam int ENTRY_BITS = STORED_BITS + 8;

  // The stored word keeps the 512 data bits in the four 128-bit SRAMs and the
  // 64 check bits in the 64-bit SRAM, word w's check byte at [512 + 8*w +: 8].

  // Input registers
  logic                 write_valid;
  logic [7:0]           write_index;
  logic [BEAT_BITS-1:0] write_data;
  logic [1:0]           write_flip;
  logic                 read_valid;
  logic [7:0]           read_index;
  logic                 write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      read_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= rd_index;
  end

  rob_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= wr_index;
    write_data <= wr_data;
    write_flip <= wr_flip;
  end

  // Encode
  logic [BEAT_BITS-1:0]        new_data;
  logic [WORDS*CHECK_BITS-1:0] new_check;
  logic [STORED_BITS-1:0]      new_word;

  for (genvar w = 0; w < WORDS; w++) begin : g_encode
    rob_secded_encode u_encode (
      .data  (write_data[DATA_BITS*w +: DATA_BITS]),
      .check (new_check[CHECK_BITS*w +: CHECK_BITS])
    );
  end

  // Error injection into data bits 0 and 1 of word 0, after encoding
  always_comb begin
    new_data = write_data;
    new_data[0] = write_data[0] ^ (write_flip == 2'd1 || write_flip == 2'd2);
    new_data[1] = write_data[1] ^ (write_flip == 2'd2);
  end

  assign new_word = {new_check, new_data};

  // Staging queue
  logic                   staged;
  logic                   push;
  logic                   pop;
  logic [ENTRY_BITS-1:0]  head_entry;
  logic [7:0]             staged_index;
  logic [STORED_BITS-1:0] staged_word;

  assign push = write_valid && (read_valid || staged);
  assign pop = !read_valid && staged;

  rob_staging_queue #(
    .DEPTH (STAGING_DEPTH),
    .WIDTH (ENTRY_BITS)
  ) u_staging (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (push),
    .push_data   ({write_index, new_word}),
    .pop         (pop),
    .not_empty   (staged),
    .head_data   (head_entry)
  );

  assign {staged_index, staged_word} = head_entry;

  // SRAM port: read, else oldest staged beat, else new write
  logic                   sram_enable;
  logic                   sram_write;
  logic [7:0]             sram_address;
  logic [STORED_BITS-1:0] sram_write_word;
  logic [STORED_BITS-1:0] sram_read_word;

  assign sram_enable = read_valid || staged || write_valid;
  assign sram_write = !read_valid;
  assign sram_address = read_valid ? read_index : (staged ? staged_index : write_index);
  assign sram_write_word = staged ? staged_word : new_word;

  for (genvar m = 0; m < 4; m++) begin : g_data_sram
    rob_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_word[128*m +: 128]),
      .read_data  (sram_read_word[128*m +: 128])
    );
  end

  rob_sram_256x64 u_check_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_word[BEAT_BITS +: 64]),
    .read_data  (sram_read_word[BEAT_BITS +: 64])
  );

  // Read data register
  logic                   sram_read;
  logic                   read_word_valid;
  logic [STORED_BITS-1:0] read_word;
  logic                   read_word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      read_word_valid <= 1'b0;
    end else begin
      sram_read <= read_valid;
      read_word_valid <= sram_read;
    end
  end

  rob_clock_gate u_read_word_gate (
    .clk         (clk),
    .enable      (sram_read),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    read_word <= sram_read_word;
  end

  // Decode and correct
  logic [BEAT_BITS-1:0] corrected_data;
  logic [WORDS-1:0]     single_error;
  logic [WORDS-1:0]     uncorrectable;

  for (genvar w = 0; w < WORDS; w++) begin : g_decode
    rob_secded_decode u_decode (
      .data           (read_word[DATA_BITS*w +: DATA_BITS]),
      .check          (read_word[BEAT_BITS + CHECK_BITS*w +: CHECK_BITS]),
      .corrected_data (corrected_data[DATA_BITS*w +: DATA_BITS]),
      .single_error   (single_error[w]),
      .uncorrectable  (uncorrectable[w])
    );
  end

  // Returned beat
  logic ret_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_poison <= 1'b0;
      ret_corrected <= 1'b0;
    end else begin
      ret_valid <= read_word_valid;
      ret_poison <= read_word_valid && |uncorrectable;
      ret_corrected <= read_word_valid && |single_error && !(|uncorrectable);
    end
  end

  // The gate also opens on the cycle after a beat and during reset, so that
  // ret_data is zero whenever ret_valid is low, from the first reset on.
  rob_clock_gate u_ret_data_gate (
    .clk         (clk),
    .enable      (read_word_valid || ret_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ret_data_clk)
  );

  always_ff @(posedge ret_data_clk) begin
    if (!rst_n || !read_word_valid)
      ret_data <= '0;
    else
      ret_data <= corrected_data;
  end

  // Scan chains are stitched after synthesis, which reconnects scan_out
  assign scan_out = '0;

endmodule
