// First- and second-order lattice errors over the sample window.
// The k1 products come first and give the stage-2 inputs two stages after the
// window. The k2 products follow and give the stage-3 inputs, saturated to ten
// bits, two stages later. k2 is taken in step with the stage-2 inputs.

module npa_lattice (
  input  logic               clk,
  input  logic [3:0]         advance,
  input  logic [31:0]        window,
  input  logic signed [17:0] k1,
  input  logic signed [17:0] k2,
  output logic signed [9:0]  ef2,
  output logic signed [9:0]  eb2,
  output logic signed [9:0]  ef3,
  output logic signed [9:0]  eb3
);

  localparam logic signed [10:0] ERROR_MAX = 11'sd511;
  localparam logic signed [10:0] ERROR_MIN = -11'sd512;

  logic signed [7:0] x1;
  logic signed [7:0] x2;

  assign x1 = window[15:8];
  assign x2 = window[23:16];

  // k1 products, rounded to one fraction bit
  logic signed [25:0] product_1a;
  logic signed [25:0] product_1b;
  logic signed [9:0]  q1a;
  logic signed [9:0]  q1b;
  logic [31:0]        window_1;

  assign product_1a = k1 * x1 + 26'sd32768;
  assign product_1b = k1 * x2 + 26'sd32768;

  always_ff @(posedge clk) begin
    if (advance[0]) begin
      q1a <= 10'(product_1a >>> 16);
      q1b <= 10'(product_1b >>> 16);
      window_1 <= window;
    end
  end

  // First-order errors
  logic signed [9:0] twice_x0;
  logic signed [9:0] twice_x1;
  logic signed [9:0] twice_x2;
  logic signed [9:0] twice_x3;
  logic signed [9:0] f1m;
  logic signed [9:0] b1m;

  assign twice_x0 = {window_1[7], window_1[7:0], 1'b0};
  assign twice_x1 = {window_1[15], window_1[15:8], 1'b0};
  assign twice_x2 = {window_1[23], window_1[23:16], 1'b0};
  assign twice_x3 = {window_1[31], window_1[31:24], 1'b0};

  always_ff @(posedge clk) begin
    if (advance[1]) begin
      ef2 <= twice_x0 - q1a;
      eb2 <= twice_x2 - q1a;
      f1m <= twice_x1 - q1b;
      b1m <= twice_x3 - q1b;
    end
  end

  // k2 products, rounded to one fraction bit
  logic signed [27:0] product_2a;
  logic signed [27:0] product_2b;
  logic signed [10:0] q2a;
  logic signed [10:0] q2b;
  logic signed [9:0]  ef2_3;
  logic signed [9:0]  b1m_3;

  assign product_2a = k2 * eb2 + 28'sd65536;
  assign product_2b = k2 * f1m + 28'sd65536;

  always_ff @(posedge clk) begin
    if (advance[2]) begin
      q2a <= 11'(product_2a >>> 17);
      q2b <= 11'(product_2b >>> 17);
      ef2_3 <= ef2;
      b1m_3 <= b1m;
    end
  end

  // Second-order errors, saturated
  logic signed [10:0] ef3_wide;
  logic signed [10:0] eb3_wide;

  assign ef3_wide = 11'(ef2_3) - q2a;
  assign eb3_wide = 11'(b1m_3) - q2b;

  always_ff @(posedge clk) begin
    if (advance[3]) begin
      if (ef3_wide > ERROR_MAX) begin
        ef3 <= ERROR_MAX[9:0];
      end else if (ef3_wide < ERROR_MIN) begin
        ef3 <= ERROR_MIN[9:0];
      end else begin
        ef3 <= ef3_wide[9:0];
      end
      if (eb3_wide > ERROR_MAX) begin
        eb3 <= ERROR_MAX[9:0];
      end else if (eb3_wide < ERROR_MIN) begin
        eb3 <= ERROR_MIN[9:0];
      end else begin
        eb3 <= eb3_wide[9:0];
      end
    end
  end

endmodule
