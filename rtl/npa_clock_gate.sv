// Integrated clock gate with a test enable
module npa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The x8 gate drives one macro clock pin (25 fF) with under 60 ps of slew at SS
  // by its Liberty table, which saves a leaf buffer behind it.
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
