// Simulation model of npa_sync whose first flop misses an edge at random, never for synthesis
module npa_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_first;
  logic sync_second;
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

  // After d changes, the first flop keeps its old value at the first edge about half the
  // time and takes the new one at the next
  always @(posedge clk) begin
    if (d !== sync_first && !missed && coin()) begin
      missed <= 1'b1;
    end else begin
      sync_first <= d;
      missed <= 1'b0;
    end
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
