// Reset synchronizer: asynchronous assertion, synchronous deassertion
module rob_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // In scan mode the pin drives the reset directly, so the tester controls it during capture
  assign reset_n = scan_mode ? async_reset_n : synced;

endmodule
