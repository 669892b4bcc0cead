// Models of the kit's logic cells that the RTL instantiates, for the project's own simulations
module AND2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = A & B;
endmodule

module OR2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = A | B;
endmodule
