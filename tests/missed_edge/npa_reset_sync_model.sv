// Simulation model of npa_reset_sync whose first flop misses an edge at random, never for synthesis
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
  bit missed = 1'b0;
  int unsigned state;

  // Seed from +seed and the instance path, so that a run repeats
  initial begin
    automatic int seed = 1;
    automatic string path = $sformatf("%m");
    void'($value$plusargs("seed=%d", seed));
    state = 32'h9E37_79B9 ^ (32'(seed) * 32'h2545_F491);
    for (int i = 0; i < path.len(); i++) state = state * 32'd31 + 32'(path[i]);
    if (state == 0) state = 1;
  end

  function automatic bit coin();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  // After rst_n changes within the half period before an edge, the first flop keeps its old
  // value at that edge about half the time and takes the new one at the next. A real flop
  // misses only a change close to its edge. Missing a fall early in a pclk cycle would raise
  // CORE_RESET a whole cycle late, which no flop does and which the core's wait for a low
  // request after a minimum-length pulse does not allow for. The handshake synchronizer
  // models miss at any phase.
  realtime change_time = 0.0;
  realtime last_edge = -1.0;

  always @(rst_n) change_time = $realtime;

  always @(posedge clk) begin
    automatic bit late_change = last_edge < 0.0 || 2.0 * ($realtime - change_time) <= $realtime - last_edge;
    if (rst_n !== sync_first && !missed && late_change && coin()) begin
      missed <= 1'b1;
    end else begin
      sync_first <= rst_n;
      missed <= 1'b0;
    end
    sync_second <= sync_first;
    last_edge = $realtime;
  end

  // Test mode bypass as in the design, kit cells included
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
