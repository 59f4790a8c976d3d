// Reset synchronizer

module rtu_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_pin_n,
  output logic reset_sync_n
);

  logic synchronized_n;

  // Synchronize the pin
  rtu_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_pin_n),
    .q     (synchronized_n)
  );

  // Pass the pin straight through in test mode
  assign reset_sync_n = test_mode ? reset_pin_n : synchronized_n;

endmodule
