// Step-up conversion of the merged coefficients and the tap port registers.
// We form k1 * k2 and k3 * k2 first, then a1p and t1, then k3 * a1p with tap1,
// and last tap2 into the port register. With ORDER = 2 the k3 terms are left out
// and the taps come from a1p and a2p. Adaptation and initialization slots load the
// pipeline, readback slots do not, and tap_data keeps the last update while
// tap_valid is low. An initialization word has k = 0, so its taps are 0.

module npa_step_up
  import npa_pkg::*;
#(
  parameter int ORDER = 3
) (
  input  logic                     clk,
  input  logic                     rst_n_sync,
  input  logic                     mrg_valid,
  input  logic [1:0]               mrg_kind,
  input  logic [CONTEXT_BITS-1:0]  mrg_context,
  input  logic [WORD_BITS-1:0]     mrg_word [STAGES],
  output logic                     tap_valid,
  output logic [TAP_DATA_BITS-1:0] tap_data
);

  // Tap update valid, indexed by edge
  logic        valid_16;
  logic [19:17] valid;

  assign valid_16 = mrg_valid && (mrg_kind == SLOT_ADAPT || mrg_kind == SLOT_INIT);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid <= '0;
    end else begin
      valid <= {valid[18:17], valid_16};
    end
  end

  // Second-order products
  logic signed [K_BITS-1:0] k1;
  logic signed [K_BITS-1:0] k2;
  logic signed [35:0]       product_12;
  logic signed [K_BITS-1:0] k1_17;
  logic signed [K_BITS-1:0] k2_17;
  logic [CONTEXT_BITS-1:0]  context_17;

  assign k1 = mrg_word[0][K_LSB +: K_BITS];
  assign k2 = mrg_word[1][K_LSB +: K_BITS];

  always_ff @(posedge clk) begin
    if (valid_16) begin
      product_12 <= k1 * k2;
      k1_17 <= k1;
      k2_17 <= k2;
      context_17 <= mrg_context;
    end
  end

  // a1p
  // With u = 2^17 - k2, k1 * u is k1 * 2^17 - k1 * k2, so the product above
  // serves. The negation of the rounded value is folded into the addend, because
  // -rnd(v, 17) equals (2^16 - 1 - v) >>> 17.
  logic signed [37:0]       a1p_full;
  logic signed [19:0]       a1p;
  logic signed [K_BITS-1:0] k2_18;
  logic [CONTEXT_BITS-1:0]  context_18;

  assign a1p_full = 38'(product_12) - (38'(k1_17) <<< 17) + 38'sd65535;

  always_ff @(posedge clk) begin
    if (valid[17]) begin
      a1p <= 20'(a1p_full >>> 17);
      k2_18 <= k2_17;
      context_18 <= context_17;
    end
  end

  logic signed [K_BITS-1:0] k2_19;
  logic [CONTEXT_BITS-1:0]  context_19;

  always_ff @(posedge clk) begin
    if (valid[18]) begin
      k2_19 <= k2_18;
      context_19 <= context_18;
    end
  end

  // Taps
  logic signed [TAP_BITS-1:0] tap1;
  logic signed [TAP_BITS-1:0] tap2;
  logic [TAP_BITS-1:0]        tap3_port;

  if (ORDER == 3) begin : g_order_3
    logic signed [K_BITS-1:0]   k3;
    logic signed [35:0]         product_32;
    logic signed [K_BITS-1:0]   k3_17;
    logic signed [37:0]         t1_full;
    logic signed [18:0]         t1;
    logic signed [K_BITS-1:0]   k3_18;
    logic signed [20:0]         a1;
    logic signed [37:0]         product_31;
    logic signed [TAP_BITS-1:0] tap1_19;
    logic signed [TAP_BITS-1:0] tap3;
    logic signed [20:0]         t2;
    logic signed [20:0]         a2;

    assign k3 = mrg_word[2][K_LSB +: K_BITS];

    always_ff @(posedge clk) begin
      if (valid_16) begin
        product_32 <= k3 * k2;
        k3_17 <= k3;
      end
    end

    assign t1_full = 38'sd65536 - 38'(product_32);

    always_ff @(posedge clk) begin
      if (valid[17]) begin
        t1 <= 19'(t1_full >>> 17);
        k3_18 <= k3_17;
      end
    end

    assign a1 = 21'(a1p) - 21'(t1);

    always_ff @(posedge clk) begin
      if (valid[18]) begin
        product_31 <= k3_18 * a1p;
        tap1_19 <= 12'((a1 + 21'sd128) >>> 8);
        tap3 <= 12'((19'sd128 - 19'(k3_18)) >>> 8);
      end
    end

    assign t2 = 21'((product_31 + 38'sd65536) >>> 17);
    assign a2 = -21'(k2_19) - t2;
    assign tap1 = tap1_19;
    assign tap2 = 12'((a2 + 21'sd128) >>> 8);

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        tap3_port <= '0;
      end else if (valid[19]) begin
        tap3_port <= tap3;
      end
    end
  end else begin : g_order_2
    logic signed [TAP_BITS-1:0] tap1_19;

    always_ff @(posedge clk) begin
      if (valid[18]) begin
        tap1_19 <= 12'((21'(a1p) + 21'sd128) >>> 8);
      end
    end

    assign tap1 = tap1_19;
    assign tap2 = 12'((19'sd128 - 19'(k2_19)) >>> 8);
    assign tap3_port = '0;
  end

  // Port registers
  logic [2*TAP_BITS+CONTEXT_BITS-1:0] tap_port;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tap_valid <= 1'b0;
      tap_port <= '0;
    end else begin
      tap_valid <= valid[19];
      if (valid[19]) begin
        tap_port <= {tap2, tap1, context_19};
      end
    end
  end

  assign tap_data = {tap3_port, tap_port};

endmodule
