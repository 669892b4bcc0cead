// Two-flop synchronizer
module npa_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, so that the first stage samples only the foreign signal
  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_first <= d;
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
