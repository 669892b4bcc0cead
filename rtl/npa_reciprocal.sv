// Reciprocal of one stage's summed powers, as a mantissa and a shift

module npa_reciprocal #(
  parameter int G = 1
) (
  input  logic        clk,
  input  logic [2:0]  advance,
  input  logic [19:0] pf,
  input  logic [19:0] pb,
  input  logic [3:0]  mu,
  // The table runs from 128 to 254, so its top bit is always set and only the
  // seven bits below it are registered and passed on
  output logic [6:0]  recip,
  // s + 9, the right shift that the gradient applies to num * recip
  output logic [5:0]  shift
);

  function automatic logic [63:0][7:0] recip_table();
    for (int i = 0; i < 64; i++) begin
      recip_table[i] = 8'(32768 / (129 + 2 * i));
    end
  endfunction

  localparam logic [63:0][7:0] RECIP = recip_table();

  // Summed powers
  logic [20:0] total;

  always_ff @(posedge clk) begin
    if (advance[0]) begin
      total <= {1'b0, pf} + {1'b0, pb};
    end
  end

  // Leading one and the six bits below it
  logic [4:0]  lead_next;
  logic [20:0] normalized;
  logic [5:0]  mantissa_next;
  logic [4:0]  lead;
  logic [5:0]  mantissa;

  always_comb begin
    lead_next = '0;
    for (int b = 1; b < 21; b++) begin
      if (total[b]) begin
        lead_next = 5'(b);
      end
    end
  end

  assign normalized = total << (5'd20 - lead_next);
  assign mantissa_next = 6'(normalized >> 14);

  always_ff @(posedge clk) begin
    if (advance[1]) begin
      lead <= lead_next;
      mantissa <= mantissa_next;
    end
  end

  // Table and shift
  always_ff @(posedge clk) begin
    if (advance[2]) begin
      recip <= RECIP[mantissa][6:0];
      shift <= 6'(lead) + 6'(mu) - 6'(G);
    end
  end

endmodule
