// Two-port context macro with gated read and write clocks
module npa_sram_2p
  import npa_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 read_enable,
  input  logic [6:0]           read_address,
  output logic [63:0]          read_data,
  input  logic                 write_enable,
  input  logic [6:0]           write_address,
  input  logic [WORD_BITS-1:0] write_data
);

  logic read_clk;
  logic write_clk;

  npa_clock_gate u_rclk_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  npa_clock_gate u_wclk_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  // Words are written whole, bits 63:58 as zero
  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in ({{(64 - WORD_BITS){1'b0}}, write_data}),
    .wmask_in ({64{1'b1}})
  );

endmodule
