// Merge register and history of merged words.
// Each slot adds its step to the latest word of its context: the merge register for
// distance 1, a history entry for distances 2 to 13, else the word it read. The
// history entry or the read word is picked a cycle early, so the loop through the
// merge register is only a 2:1 select, the add and the clamp.
module npa_merge
  import npa_pkg::*;
(
  input  logic                        clk,
  input  logic [1:0]                  slot_kind,
  input  logic [3:0]                  slot_distance,
  input  logic                        slot_init_seen,
  input  logic [WORD_BITS-1:0]        read_word      [STAGES],  // one edge ahead of the steps
  input  logic signed [STEP_BITS-1:0] step_dk        [STAGES],
  input  logic signed [STEP_BITS-1:0] step_dpf       [STAGES],
  input  logic signed [STEP_BITS-1:0] step_dpb       [STAGES],
  input  logic [P_BITS-1:0]           cfg_init_power,
  output logic [WORD_BITS-1:0]        merge_source   [STAGES],
  output logic [WORD_BITS-1:0]        merge_next     [STAGES],
  output logic [WORD_BITS-1:0]        merge_word     [STAGES]
);

  // Entry d-2 is taken from entry d-3 (or the merge register) a cycle before it
  // is used, so the twelfth word behind the merge register is never read and
  // eleven entries are kept.
  localparam int HISTORY_DEPTH = 11;

  logic [WORD_BITS-1:0] history     [HISTORY_DEPTH][STAGES];
  logic [WORD_BITS-1:0] source_pick [STAGES];
  logic [WORD_BITS-1:0] preselected [STAGES];

  logic take_own;
  logic write_init;
  logic add_step;

  // Merge controls, one cycle ahead
  always_ff @(posedge clk) begin
    take_own   <= slot_distance == 4'd1;
    write_init <= slot_kind == SLOT_INIT;
    add_step   <= slot_kind == SLOT_ADAPT && !slot_init_seen;
  end

  // Merge source for distances other than 1
  always_comb begin
    source_pick = read_word;
    if (slot_distance == 4'd2) source_pick = merge_word;
    for (int i = 0; i < HISTORY_DEPTH; i++)
      if (slot_distance == 4'(i + 3)) source_pick = history[i];
  end

  always_ff @(posedge clk) preselected <= source_pick;

  // History shifts every cycle, never gated
  always_ff @(posedge clk) begin
    history[0] <= merge_word;
    for (int i = 1; i < HISTORY_DEPTH; i++) history[i] <= history[i-1];
  end

  // Merge
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [K_BITS:0]   k_sum;
    logic signed [P_BITS+1:0] pf_sum;
    logic signed [P_BITS+1:0] pb_sum;
    logic [K_BITS-1:0]        k_new;
    logic [P_BITS-1:0]        pf_new;
    logic [P_BITS-1:0]        pb_new;

    assign merge_source[s] = take_own ? merge_word[s] : preselected[s];

    assign k_sum  = $signed(merge_source[s][K_LSB +: K_BITS]) + step_dk[s];
    assign pf_sum = $signed({2'b00, merge_source[s][PF_LSB +: P_BITS]})
                  + (P_BITS + 2)'(step_dpf[s]);
    assign pb_sum = $signed({2'b00, merge_source[s][PB_LSB +: P_BITS]})
                  + (P_BITS + 2)'(step_dpb[s]);

    assign k_new  = saturate_k(k_sum);
    assign pf_new = clamp_power(pf_sum);
    assign pb_new = clamp_power(pb_sum);

    always_comb begin
      if (write_init)
        merge_next[s] = {cfg_init_power, cfg_init_power, {K_BITS{1'b0}}};
      else if (add_step)
        merge_next[s] = {pb_new, pf_new, k_new};
      else
        merge_next[s] = merge_source[s];
    end

    always_ff @(posedge clk) merge_word[s] <= merge_next[s];
  end

  function automatic logic [K_BITS-1:0] saturate_k(input logic signed [K_BITS:0] sum);
    if (sum[K_BITS] != sum[K_BITS-1])
      return sum[K_BITS] ? {1'b1, {(K_BITS - 1){1'b0}}} : {1'b0, {(K_BITS - 1){1'b1}}};
    return sum[K_BITS-1:0];
  endfunction

  function automatic logic [P_BITS-1:0] clamp_power(input logic signed [P_BITS+1:0] sum);
    if (sum[P_BITS+1] || sum[P_BITS:0] == '0)
      return P_BITS'(1);
    if (sum[P_BITS])
      return {P_BITS{1'b1}};
    return sum[P_BITS-1:0];
  endfunction

endmodule
