// Window of the 13 slots before the one at CTX and its hazard flags
module npa_hazard
  import npa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n_sync,
  input  logic                    slot_valid,
  input  logic [1:0]              slot_kind,
  input  logic [CONTEXT_BITS-1:0] slot_context,
  output logic                    collision_next,
  output logic                    collision,
  output logic [3:0]              distance,
  output logic                    init_seen
);

  localparam int DEPTH = 13;

  logic                    window_write   [DEPTH];
  logic                    window_init    [DEPTH];
  logic [CONTEXT_BITS-1:0] window_context [DEPTH];

  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] init_match;
  logic [3:0]       distance_next;

  // Slot window
  // It shifts every cycle, issued slot or not, so that a position is a distance in cycles.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      for (int i = 0; i < DEPTH; i++) window_write[i] <= 1'b0;
    end else begin
      window_write[0] <= slot_valid && (slot_kind == SLOT_ADAPT || slot_kind == SLOT_INIT);
      for (int i = 1; i < DEPTH; i++) window_write[i] <= window_write[i-1];
    end
  end

  always_ff @(posedge clk) begin
    window_init[0]    <= slot_kind == SLOT_INIT;
    window_context[0] <= slot_context;
    for (int i = 1; i < DEPTH; i++) begin
      window_init[i]    <= window_init[i-1];
      window_context[i] <= window_context[i-1];
    end
  end

  // Compare
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i]      = window_write[i] && window_context[i] == slot_context;
      init_match[i] = match[i] && window_init[i];
    end
  end

  // Youngest write wins
  always_comb begin
    distance_next = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (match[i]) distance_next = 4'(i + 1);
  end

  assign collision_next = match[DEPTH-1];

  // Flags at ADR
  always_ff @(posedge clk) begin
    collision <= collision_next;
    distance  <= distance_next;
    init_seen <= |init_match;
  end

endmodule
