// Reset release synchronizer for one clock domain, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic synced_n;

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (synced_n)
  );

  // Scan needs every flop under the pin's control, so the synchronizer is
  // bypassed while test_mode is set.
  assign rst_sync_n = test_mode ? rst_n : synced_n;

endmodule
