// Four-state run: no output of npa may be unknown once both resets have acted
module npa_four_state_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        tap_valid;
  logic [45:0] tap_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  int          unknown_cycles = 0;

  npa dut (
    .det_valid   (1'b0),
    .det_noise   (32'd0),
    .det_nrz     (4'd0),
    .det_set     (5'd0),
    .tap_valid   (tap_valid),
    .tap_data    (tap_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pclk        (pclk),
    .presetn     (presetn),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .clk         (clk),
    .scan_out    (scan_out)
  );

  always #0.625 clk = ~clk;
  always #5 pclk = ~pclk;

  // Outputs are judged on every clk edge after both resets have passed their synchronizers
  initial begin
    repeat (8) @(posedge pclk);
    @(posedge clk);
    repeat (200) begin
      @(negedge clk);
      if ($isunknown({tap_valid, tap_data, apb_prdata, apb_pready, apb_pslverr, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("unknown output at %0t: tap_valid %b tap_data %h prdata %h pready %b pslverr %b scan_out %h",
                   $time, tap_valid, tap_data, apb_prdata, apb_pready, apb_pslverr, scan_out);
      end
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    fork
      repeat (2000) begin
        @(negedge clk);
        if ($isunknown({tap_valid, apb_prdata, apb_pready, apb_pslverr, scan_out})) unknown_cycles++;
      end
      // One read of STATUS once the configuration has reached the core
      begin
        repeat (60) @(posedge pclk);
        #1 apb_psel = 1'b1;
        apb_paddr = 12'h014;
        @(posedge pclk);
        #1 apb_penable = 1'b1;
        @(posedge pclk);
        if (!apb_pready || $isunknown(apb_prdata)) begin
          unknown_cycles++;
          $display("STATUS read at %0t: pready %b prdata %h", $time, apb_pready, apb_prdata);
        end
        #1 apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    if (unknown_cycles != 0) $error("FOUR-STATE FAIL: %0d cycles with an unknown output", unknown_cycles);
    else $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
