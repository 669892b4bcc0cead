// Reset synchronizer with test_mode bypass
module npa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic sync_first;
  logic sync_second;
  logic test_reset_n;
  logic functional_reset_n;

  // Both edges of the reset pass the two flops. Every register behind this has a
  // synchronous reset, so an asynchronous assertion here would reach their data pins
  // unsynchronized.
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  // Scan drives the raw pin so that the reset stays controllable in test. The bypass
  // is built from kit cells because synthesis otherwise folds it into a gate with a
  // redundant term in rst_n, which timing cannot block with test_mode held low.
  assign functional_reset_n = !test_mode && sync_second;

  AND2x2_ASAP7_75t_L u_test_path (
    .A (test_mode),
    .B (rst_n),
    .Y (test_reset_n)
  );

  OR2x2_ASAP7_75t_L u_bypass (
    .A (test_reset_n),
    .B (functional_reset_n),
    .Y (rst_n_sync)
  );

endmodule
