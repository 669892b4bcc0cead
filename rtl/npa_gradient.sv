// One lattice stage's coefficient and power steps, in six register stages.
// We square the stage inputs first, then form the power differences and k times
// the summed squares, then num, then num times the reciprocal mantissa, and last
// shift that product by s with rounding and saturation. Each register stage loads
// only when its advance bit shows an adaptation slot.

module npa_gradient #(
  parameter int WIDTH = 10,
  parameter int G = 1
) (
  input  logic                    clk,
  input  logic [5:0]              advance,
  input  logic signed [WIDTH-1:0] ef,
  input  logic signed [WIDTH-1:0] eb,
  input  logic signed [17:0]      k,
  input  logic [19:0]             pf,
  input  logic [19:0]             pb,
  input  logic [3:0]              lambda,
  // The reciprocal comes in step with the fourth register stage
  input  logic [6:0]              recip,
  input  logic [5:0]              shift,
  output logic signed [17:0]      dk,
  output logic signed [17:0]      dpf,
  output logic signed [17:0]      dpb
);

  localparam int SQUARE_BITS = 2 * WIDTH - 1;
  localparam int SUM_BITS = 2 * WIDTH;
  localparam int DIFF_BITS = 21;
  localparam int KS_FULL_BITS = SUM_BITS + 18;
  localparam int KS_BITS = KS_FULL_BITS - 17;
  localparam int NUM_BITS = 22;
  localparam int PRODUCT_BITS = 30;
  localparam int SCALED_BITS = PRODUCT_BITS + 10;
  localparam logic signed [SCALED_BITS-1:0] DK_MAX = (1 <<< 17) - 1;
  localparam logic signed [SCALED_BITS-1:0] DK_MIN = -(1 <<< 17);

  // Squares and cross product
  logic [SQUARE_BITS-1:0]      square_f;
  logic [SQUARE_BITS-1:0]      square_b;
  logic signed [SUM_BITS-1:0]  cross_1;
  logic signed [17:0]          k_1;
  logic [19:0]                 pf_1;
  logic [19:0]                 pb_1;

  always_ff @(posedge clk) begin
    if (advance[0]) begin
      square_f <= SQUARE_BITS'(ef * ef);
      square_b <= SQUARE_BITS'(eb * eb);
      cross_1 <= ef * eb;
      k_1 <= k;
      pf_1 <= pf;
      pb_1 <= pb;
    end
  end

  // Summed squares and power differences
  logic signed [DIFF_BITS-1:0] target_f;
  logic signed [DIFF_BITS-1:0] target_b;
  logic [SUM_BITS-1:0]         sum;
  logic signed [DIFF_BITS-1:0] diff_f;
  logic signed [DIFF_BITS-1:0] diff_b;
  logic signed [SUM_BITS-1:0]  cross_2;
  logic signed [17:0]          k_2;

  assign target_f = DIFF_BITS'({square_f, {G{1'b0}}});
  assign target_b = DIFF_BITS'({square_b, {G{1'b0}}});

  always_ff @(posedge clk) begin
    if (advance[1]) begin
      sum <= SUM_BITS'(square_f) + SUM_BITS'(square_b);
      diff_f <= target_f - DIFF_BITS'(pf_1);
      diff_b <= target_b - DIFF_BITS'(pb_1);
      cross_2 <= cross_1;
      k_2 <= k_1;
    end
  end

  // k times the summed squares, and the power steps
  // The power steps shift to one bit below the result, add one and drop that
  // bit, which rounds half up without decoding lambda into an addend.
  logic signed [KS_FULL_BITS-1:0] ks_full;
  logic signed [DIFF_BITS:0]      halves_f;
  logic signed [DIFF_BITS:0]      halves_b;
  logic signed [17:0]             power_step_f;
  logic signed [17:0]             power_step_b;
  logic signed [KS_BITS-1:0]      ks;
  logic signed [SUM_BITS-1:0]     cross_3;
  logic signed [17:0]             dpf_3;
  logic signed [17:0]             dpb_3;

  assign ks_full = k_2 * signed'({1'b0, sum}) + KS_FULL_BITS'(1 <<< 16);
  assign halves_f = signed'({diff_f, 1'b0}) >>> lambda;
  assign halves_b = signed'({diff_b, 1'b0}) >>> lambda;
  assign power_step_f = 18'((halves_f + (DIFF_BITS + 1)'(1)) >>> 1);
  assign power_step_b = 18'((halves_b + (DIFF_BITS + 1)'(1)) >>> 1);

  always_ff @(posedge clk) begin
    if (advance[2]) begin
      ks <= KS_BITS'(ks_full >>> 17);
      cross_3 <= cross_2;
      dpf_3 <= power_step_f;
      dpb_3 <= power_step_b;
    end
  end

  // Numerator
  logic signed [NUM_BITS-1:0] num;
  logic signed [17:0]         dpf_4;
  logic signed [17:0]         dpb_4;

  always_ff @(posedge clk) begin
    if (advance[3]) begin
      num <= NUM_BITS'(signed'({cross_3, 1'b0})) - NUM_BITS'(ks);
      dpf_4 <= dpf_3;
      dpb_4 <= dpb_3;
    end
  end

  // Numerator times the reciprocal mantissa
  logic signed [PRODUCT_BITS-1:0] product;
  logic [5:0]                     shift_5;
  logic signed [17:0]             dpf_5;
  logic signed [17:0]             dpb_5;

  always_ff @(posedge clk) begin
    if (advance[4]) begin
      product <= PRODUCT_BITS'(num * signed'({2'b01, recip}));
      shift_5 <= shift;
      dpf_5 <= dpf_4;
      dpb_5 <= dpb_4;
    end
  end

  // Shift by s with rounding, then saturation
  // The product enters ten bits up, so one right shift by s + 9 covers both
  // signs of s. Below the result it keeps one bit, and adding one there rounds
  // half up. For s <= 0 that bit is zero and the shift is exact.
  logic signed [SCALED_BITS-1:0] scaled;
  logic signed [SCALED_BITS-1:0] rounded;

  assign scaled = signed'({product, 10'b0}) >>> shift_5;
  assign rounded = (scaled + SCALED_BITS'(1)) >>> 1;

  always_ff @(posedge clk) begin
    if (advance[5]) begin
      if (rounded > DK_MAX) begin
        dk <= DK_MAX[17:0];
      end else if (rounded < DK_MIN) begin
        dk <= DK_MIN[17:0];
      end else begin
        dk <= rounded[17:0];
      end
      dpf <= dpf_5;
      dpb <= dpb_5;
    end
  end

endmodule
