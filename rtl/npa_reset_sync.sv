// Reset synchronizer with test_mode bypass
module npa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic sync_first;
  logic sync_second;

  // Both edges of the reset pass the two flops. Every register behind this has a
  // synchronous reset, so an asynchronous assertion here would reach their data pins
  // unsynchronized.
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  // Scan drives the raw pin so that the reset stays controllable in test
  assign rst_n_sync = test_mode ? rst_n : sync_second;

endmodule
