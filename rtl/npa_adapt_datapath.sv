// Lattice and gradient datapath from the read word to the three stages' steps.
// The window is carried from CTX until the read word arrives. Each stage
// starts its gradient unit once its inputs exist (stage 1 at t+5, stages 2 and 3
// two and four cycles later from the lattice), and the earlier stages' steps are
// delayed so that all three are registered together at t+15.

module npa_adapt_datapath
  import npa_pkg::*;
#(
  parameter int ORDER = 3
) (
  input  logic                        clk,
  input  logic                        rst_n_sync,
  input  logic                        slot_valid,
  input  logic [1:0]                  slot_kind,
  input  logic [31:0]                 slot_window,
  input  logic [WORD_BITS-1:0]        rd_word [STAGES],
  input  logic [3:0]                  cfg_mu [STAGES],
  input  logic [3:0]                  cfg_lambda,
  output logic signed [STEP_BITS-1:0] step_dk [STAGES],
  output logic signed [STEP_BITS-1:0] step_dpf [STAGES],
  output logic signed [STEP_BITS-1:0] step_dpb [STAGES]
);

  // Adaptation valid, indexed by edge
  // Data registers load only on these, so the steps of other slots are left over
  // from the last adaptation and the merge must not use them.
  logic        adapt;
  logic [14:3] valid;

  assign adapt = slot_valid && (slot_kind == SLOT_ADAPT);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid <= '0;
    end else begin
      valid <= {valid[13:3], adapt};
    end
  end

  // Window, carried to the read word
  logic [31:0] window_3;
  logic [31:0] window_4;
  logic [31:0] window_5;

  always_ff @(posedge clk) begin
    if (adapt) begin
      window_3 <= slot_window;
    end
    if (valid[3]) begin
      window_4 <= window_3;
    end
    if (valid[4]) begin
      window_5 <= window_4;
    end
  end

  // Read word fields
  logic signed [K_BITS-1:0] k_read [STAGES];
  logic [P_BITS-1:0]        pf_read [STAGES];
  logic [P_BITS-1:0]        pb_read [STAGES];

  for (genvar m = 0; m < STAGES; m++) begin : g_fields
    assign k_read[m] = rd_word[m][K_LSB +: K_BITS];
    assign pf_read[m] = rd_word[m][PF_LSB +: P_BITS];
    assign pb_read[m] = rd_word[m][PB_LSB +: P_BITS];
  end

  // Reciprocals of stages 1 and 2, from the read powers
  logic [6:0] recip_1_8;
  logic [5:0] shift_1_8;
  logic [6:0] recip_2_8;
  logic [5:0] shift_2_8;

  npa_reciprocal #(.G(5)) u_recip_1 (
    .clk     (clk),
    .advance (valid[7:5]),
    .pf      (pf_read[0]),
    .pb      (pb_read[0]),
    .mu      (cfg_mu[0]),
    .recip   (recip_1_8),
    .shift   (shift_1_8)
  );

  npa_reciprocal #(.G(1)) u_recip_2 (
    .clk     (clk),
    .advance (valid[7:5]),
    .pf      (pf_read[1]),
    .pb      (pb_read[1]),
    .mu      (cfg_mu[1]),
    .recip   (recip_2_8),
    .shift   (shift_2_8)
  );

  // Lattice
  logic signed [9:0] ef2;
  logic signed [9:0] eb2;
  logic signed [9:0] ef3;
  logic signed [9:0] eb3;
  logic signed [K_BITS-1:0] k2_7;

  npa_lattice u_lattice (
    .clk     (clk),
    .advance (valid[8:5]),
    .window  (window_5),
    .k1      (k_read[0]),
    .k2      (k2_7),
    .ef2     (ef2),
    .eb2     (eb2),
    .ef3     (ef3),
    .eb3     (eb3)
  );

  // Stage 1: gradient from t+5, steps delayed from t+11
  logic [6:0]                  recip_9;
  logic [5:0]                  shift_9;
  logic signed [STEP_BITS-1:0] dk_11;
  logic signed [STEP_BITS-1:0] dpf_11;
  logic signed [STEP_BITS-1:0] dpb_11;
  logic signed [STEP_BITS-1:0] dk_1 [12:15];
  logic signed [STEP_BITS-1:0] dpf_1 [12:15];
  logic signed [STEP_BITS-1:0] dpb_1 [12:15];

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      recip_9 <= recip_1_8;
      shift_9 <= shift_1_8;
    end
  end

  npa_gradient #(.WIDTH(8), .G(5)) u_gradient_1 (
    .clk     (clk),
    .advance (valid[10:5]),
    .ef      (window_5[7:0]),
    .eb      (window_5[15:8]),
    .k       (k_read[0]),
    .pf      (pf_read[0]),
    .pb      (pb_read[0]),
    .lambda  (cfg_lambda),
    .recip   (recip_9),
    .shift   (shift_9),
    .dk      (dk_11),
    .dpf     (dpf_11),
    .dpb     (dpb_11)
  );

  always_ff @(posedge clk) begin
    if (valid[11]) begin
      dk_1[12] <= dk_11;
      dpf_1[12] <= dpf_11;
      dpb_1[12] <= dpb_11;
    end
    for (int e = 13; e <= 15; e++) begin
      if (valid[e-1]) begin
        dk_1[e] <= dk_1[e-1];
        dpf_1[e] <= dpf_1[e-1];
        dpb_1[e] <= dpb_1[e-1];
      end
    end
  end

  assign step_dk[0] = dk_1[15];
  assign step_dpf[0] = dpf_1[15];
  assign step_dpb[0] = dpb_1[15];

  // Stage 2: gradient from t+7, steps delayed from t+13
  logic [WORD_BITS-1:0]        word_2_6;
  logic [WORD_BITS-1:0]        word_2_7;
  logic [6:0]                  recip_2 [9:11];
  logic [5:0]                  shift_2 [9:11];
  logic signed [STEP_BITS-1:0] dk_13;
  logic signed [STEP_BITS-1:0] dpf_13;
  logic signed [STEP_BITS-1:0] dpb_13;
  logic signed [STEP_BITS-1:0] dk_2 [14:15];
  logic signed [STEP_BITS-1:0] dpf_2 [14:15];
  logic signed [STEP_BITS-1:0] dpb_2 [14:15];

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      word_2_6 <= rd_word[1];
    end
    if (valid[6]) begin
      word_2_7 <= word_2_6;
    end
  end

  assign k2_7 = word_2_7[K_LSB +: K_BITS];

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      recip_2[9] <= recip_2_8;
      shift_2[9] <= shift_2_8;
    end
    for (int e = 10; e <= 11; e++) begin
      if (valid[e-1]) begin
        recip_2[e] <= recip_2[e-1];
        shift_2[e] <= shift_2[e-1];
      end
    end
  end

  npa_gradient #(.WIDTH(10), .G(1)) u_gradient_2 (
    .clk     (clk),
    .advance (valid[12:7]),
    .ef      (ef2),
    .eb      (eb2),
    .k       (k2_7),
    .pf      (word_2_7[PF_LSB +: P_BITS]),
    .pb      (word_2_7[PB_LSB +: P_BITS]),
    .lambda  (cfg_lambda),
    .recip   (recip_2[11]),
    .shift   (shift_2[11]),
    .dk      (dk_13),
    .dpf     (dpf_13),
    .dpb     (dpb_13)
  );

  always_ff @(posedge clk) begin
    if (valid[13]) begin
      dk_2[14] <= dk_13;
      dpf_2[14] <= dpf_13;
      dpb_2[14] <= dpb_13;
    end
    if (valid[14]) begin
      dk_2[15] <= dk_2[14];
      dpf_2[15] <= dpf_2[14];
      dpb_2[15] <= dpb_2[14];
    end
  end

  assign step_dk[1] = dk_2[15];
  assign step_dpf[1] = dpf_2[15];
  assign step_dpb[1] = dpb_2[15];

  // Stage 3: gradient from t+9
  if (ORDER == 3) begin : g_stage_3
    logic [6:0]           recip_3_8;
    logic [5:0]           shift_3_8;
    logic [WORD_BITS-1:0] word_3 [6:9];
    logic [6:0]           recip_3 [9:13];
    logic [5:0]           shift_3 [9:13];

    npa_reciprocal #(.G(1)) u_recip_3 (
      .clk     (clk),
      .advance (valid[7:5]),
      .pf      (pf_read[2]),
      .pb      (pb_read[2]),
      .mu      (cfg_mu[2]),
      .recip   (recip_3_8),
      .shift   (shift_3_8)
    );

    always_ff @(posedge clk) begin
      if (valid[5]) begin
        word_3[6] <= rd_word[2];
      end
      for (int e = 7; e <= 9; e++) begin
        if (valid[e-1]) begin
          word_3[e] <= word_3[e-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (valid[8]) begin
        recip_3[9] <= recip_3_8;
        shift_3[9] <= shift_3_8;
      end
      for (int e = 10; e <= 13; e++) begin
        if (valid[e-1]) begin
          recip_3[e] <= recip_3[e-1];
          shift_3[e] <= shift_3[e-1];
        end
      end
    end

    npa_gradient #(.WIDTH(10), .G(1)) u_gradient_3 (
      .clk     (clk),
      .advance (valid[14:9]),
      .ef      (ef3),
      .eb      (eb3),
      .k       (word_3[9][K_LSB +: K_BITS]),
      .pf      (word_3[9][PF_LSB +: P_BITS]),
      .pb      (word_3[9][PB_LSB +: P_BITS]),
      .lambda  (cfg_lambda),
      .recip   (recip_3[13]),
      .shift   (shift_3[13]),
      .dk      (step_dk[2]),
      .dpf     (step_dpf[2]),
      .dpb     (step_dpb[2])
    );
  end else begin : g_no_stage_3
    assign step_dk[2] = '0;
    assign step_dpf[2] = '0;
    assign step_dpb[2] = '0;
  end

endmodule
