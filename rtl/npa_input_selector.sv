// Input and select stages: accepts deliveries, keeps the previous one and picks
// the phase's sample with its window and condition. A delivery adapts only when
// the delivery one cycle before it was accepted too, because its window and
// condition reach back into that delivery.
module npa_input_selector (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        ready,

  input  logic        det_valid,
  input  logic [31:0] det_noise,
  input  logic [3:0]  det_nrz,
  input  logic [4:0]  det_set,

  output logic        sel_adapt,
  output logic [4:0]  sel_set,
  output logic [4:0]  sel_condition,
  output logic [31:0] sel_window
);

  // Input registers
  logic        in_valid;
  logic [31:0] in_noise;
  logic [3:0]  in_nrz;
  logic [4:0]  in_set;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) in_valid <= 1'b0;
    else in_valid <= det_valid && ready;
  end

  always_ff @(posedge clk) begin
    in_noise <= det_noise;
    in_nrz <= det_nrz;
    in_set <= det_set;
  end

  // Previous delivery and phase
  logic        prev_valid;
  logic [31:0] prev_noise;
  logic [3:0]  prev_nrz;
  logic [1:0]  phase;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      prev_valid <= 1'b0;
      phase <= 2'd0;
    end else begin
      prev_valid <= in_valid;
      if (in_valid) phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    prev_noise <= in_noise;
    prev_nrz <= in_nrz;
  end

  // Eight-sample stream, previous delivery first
  logic [63:0] stream;
  logic [7:0]  decisions;
  logic [31:0] window;
  logic [4:0]  condition;

  assign stream = {in_noise, prev_noise};
  assign decisions = {in_nrz, prev_nrz};

  // x(n) is stream sample 4 + phase, and x(n-k) lies k samples below it
  always_comb begin
    for (int k = 0; k < 4; k++)
      window[8*k +: 8] = stream[8*(4 + int'(phase) - k) +: 8];
    condition = decisions[{1'b0, phase} +: 5];
  end

  // Select register
  always_ff @(posedge clk) begin
    if (!rst_n_sync) sel_adapt <= 1'b0;
    else sel_adapt <= in_valid && prev_valid;
  end

  always_ff @(posedge clk) begin
    sel_set <= in_set;
    sel_condition <= condition;
    sel_window <= window;
  end

endmodule
