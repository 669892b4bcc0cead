// Context store, ADR to MRG.
// Every stage keeps its words in eight two-port macros (bank context[9:7], word
// context[6:0]). A slot reads at t+4 and writes its merged word at t+17. The hazard
// flags taken at ADR steer the collision bypass at RD and the merge source at MRG.
module npa_context_store
  import npa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n_sync,
  input  logic                        scan_en,
  input  logic                        slot_valid,
  input  logic [1:0]                  slot_kind,
  input  logic [CONTEXT_BITS-1:0]     slot_context,
  input  logic [P_BITS-1:0]           cfg_init_power,
  input  logic signed [STEP_BITS-1:0] step_dk     [STAGES],
  input  logic signed [STEP_BITS-1:0] step_dpf    [STAGES],
  input  logic signed [STEP_BITS-1:0] step_dpb    [STAGES],
  output logic [WORD_BITS-1:0]        rd_word     [STAGES],
  output logic                        mrg_valid,
  output logic [1:0]                  mrg_kind,
  output logic [CONTEXT_BITS-1:0]     mrg_context,
  output logic [WORD_BITS-1:0]        mrg_word    [STAGES]
);

  localparam int FIRST = 3;
  localparam int LAST = 16;

  // Slot pipeline, indexed by the edge that loads it
  logic                    valid_q     [FIRST:LAST];
  logic [1:0]              kind_q      [FIRST:LAST];
  logic [CONTEXT_BITS-1:0] context_q   [FIRST:LAST];
  logic [3:0]              distance_q  [4:14];
  logic                    init_seen_q [4:14];
  logic                    collision_q;
  logic [WORD_BITS-1:0]    word_q      [6:14][STAGES];

  logic                    collision_next;
  logic                    collision;
  logic [3:0]              distance;
  logic                    init_seen;
  logic                    write_due;
  logic [WORD_BITS-1:0]    merge_source [STAGES];
  logic [WORD_BITS-1:0]    merge_next   [STAGES];
  logic [WORD_BITS-1:0]    bypass_q     [1:2][STAGES];

  // Hazard flags at ADR
  npa_hazard u_hazard (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .slot_valid    (slot_valid),
    .slot_kind     (slot_kind),
    .slot_context  (slot_context),
    .collision_next(collision_next),
    .collision     (collision),
    .distance      (distance),
    .init_seen     (init_seen)
  );

  // Slot pipeline
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      for (int e = FIRST; e <= LAST; e++) valid_q[e] <= 1'b0;
    end else begin
      valid_q[FIRST] <= slot_valid;
      for (int e = FIRST + 1; e <= LAST; e++) valid_q[e] <= valid_q[e-1];
    end
  end

  always_ff @(posedge clk) begin
    kind_q[FIRST]    <= slot_kind;
    context_q[FIRST] <= slot_context;
    for (int e = FIRST + 1; e <= LAST; e++) begin
      kind_q[e]    <= kind_q[e-1];
      context_q[e] <= context_q[e-1];
    end
    distance_q[4]  <= distance;
    init_seen_q[4] <= init_seen;
    for (int e = 5; e <= 14; e++) begin
      distance_q[e]  <= distance_q[e-1];
      init_seen_q[e] <= init_seen_q[e-1];
    end
    collision_q <= collision;
  end

  // Read word carried from RD to MRG
  always_ff @(posedge clk) begin
    word_q[6] <= rd_word;
    for (int e = 7; e <= 14; e++) word_q[e] <= word_q[e-1];
  end

  // Merge source kept two more cycles for the collision bypass
  always_ff @(posedge clk) begin
    bypass_q[1] <= merge_source;
    bypass_q[2] <= bypass_q[1];
  end

  assign write_due = valid_q[15] && (kind_q[15] == SLOT_ADAPT || kind_q[15] == SLOT_INIT);

  // Banks
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [6:0]           read_address;
    logic [6:0]           write_address;
    logic [WORD_BITS-1:0] write_data;
    logic [63:0]          read_data [BANKS];
    logic [WORD_BITS-1:0] bank_word;

    // Address and data copies beside the bank
    always_ff @(posedge clk) begin
      read_address  <= slot_context[6:0];
      write_address <= context_q[15][6:0];
      write_data    <= merge_next[s];
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic read_enable;
      logic write_enable;

      // A read that meets the write of the slot 13 before is left out, because the
      // macro would return X. The bypass supplies the word instead.
      always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
          read_enable  <= 1'b0;
          write_enable <= 1'b0;
        end else begin
          read_enable  <= slot_valid && !collision_next && slot_context[9:7] == 3'(b);
          write_enable <= write_due && context_q[15][9:7] == 3'(b);
        end
      end

      npa_sram_2p u_ram (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data[b]),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data)
      );
    end

    // Bank mux and collision bypass
    assign bank_word = read_data[context_q[4][9:7]][WORD_BITS-1:0];

    always_ff @(posedge clk) rd_word[s] <= collision_q ? bypass_q[2][s] : bank_word;
  end

  // Merge
  npa_merge u_merge (
    .clk           (clk),
    .slot_kind     (kind_q[14]),
    .slot_distance (distance_q[14]),
    .slot_init_seen(init_seen_q[14]),
    .read_word     (word_q[14]),
    .step_dk       (step_dk),
    .step_dpf      (step_dpf),
    .step_dpb      (step_dpb),
    .cfg_init_power(cfg_init_power),
    .merge_source  (merge_source),
    .merge_next    (merge_next),
    .merge_word    (mrg_word)
  );

  assign mrg_valid   = valid_q[LAST];
  assign mrg_kind    = kind_q[LAST];
  assign mrg_context = context_q[LAST];

endmodule
