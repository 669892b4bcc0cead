// Scan shift through every chain of the routed netlist
`timescale 1ps/1ps

module npa_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 10000;
  localparam int MARGIN = 100;
  localparam int MAX_EDGES = 8192;

  logic        tick = 1'b0;
  logic        clk_on = 1'b1;
  logic        pclk_on = 1'b1;
  logic        clk;
  logic        pclk;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        tap_valid;
  logic [45:0] tap_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  npa dut (
    .det_valid   (1'b0),
    .det_noise   (32'd0),
    .det_nrz     (4'd0),
    .det_set     (5'd0),
    .tap_valid   (tap_valid),
    .tap_data    (tap_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pclk        (pclk),
    .presetn     (1'b1),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .clk         (clk),
    .scan_out    (scan_out)
  );

  // Both clocks shift at 100 MHz on the same edges
  always #(PERIOD / 2) tick = ~tick;
  assign clk = tick & clk_on;
  assign pclk = tick & pclk_on;

  // Chain table
  int    length [CHAINS];
  string clock_name [CHAINS];
  int    flops [CHAINS];
  int    errors = 0;

  function automatic void complain(string text);
    $display("SCAN-SHIFT ERROR %s", text);
    errors++;
  endfunction

  task automatic read_chains(string path);
    int    file;
    string line;
    string word;
    int    chain, position, value;
    string clock, port_in, port_out, flop_name;
    int    line_number = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      complain($sformatf("cannot open %s", path));
      return;
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
      flops[i] = 0;
    end
    while ($fgets(line, file)) begin
      line_number++;
      if (line.len() <= 1 || line.substr(0, 0) == "#") continue;
      void'($sscanf(line, "%s", word));
      if (word == "chain" && $sscanf(line, "chain %d %s %s %s %d", chain, clock, port_in, port_out, value) == 5
          && chain >= 0 && chain < CHAINS && length[chain] < 0
          && port_in == $sformatf("scan_in[%0d]", chain) && port_out == $sformatf("scan_out[%0d]", chain)) begin
        length[chain] = value;
        clock_name[chain] = clock;
      end
      else if (word == "flop" && $sscanf(line, "flop %d %d %s", chain, position, flop_name) == 3
               && chain >= 0 && chain < CHAINS && position == flops[chain])
        flops[chain]++;
      else
        complain($sformatf("%s line %0d not understood: %s", path, line_number, line));
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 1) complain($sformatf("chain %0d missing from %s", i, path));
      else if (flops[i] != length[i])
        complain($sformatf("chain %0d lists %0d flops for a length of %0d", i, flops[i], length[i]));
      if (2 * length[i] + MARGIN > MAX_EDGES) complain($sformatf("chain %0d too long for this bench", i));
    end
  endtask

  // One xorshift generator a chain
  bit [31:0] state [CHAINS];
  bit        pattern [CHAINS][MAX_EDGES];
  bit        wrong_clock [CHAINS];
  logic      observed [CHAINS][MAX_EDGES];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Bits driven before edge j leave the last flop after edge j + delay - 1
  function automatic bit pattern_found(int chain, int delay, bit invert, int count);
    for (int j = 0; j < count; j++)
      if (observed[chain][j + delay - 1] !== (pattern[chain][j] ^ invert)) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    string path;
    automatic int longest = 0;
    int edges;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("SCAN-SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    read_chains(path);
    if (errors != 0) begin
      $error("SCAN-SHIFT FAIL: chain table unusable");
      $finish;
    end

    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h9E3779B9 ^ (32'h01000193 * (i + 1));
      for (int j = 0; j < length[i] + MARGIN; j++) pattern[i][j] = next_bit(i);
      if (length[i] > longest) longest = length[i];
    end
    edges = 2 * longest + MARGIN;

    // Drive on the falling edge, read back after the rising edge has shifted
    for (int e = 0; e < edges; e++) begin
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = (e < length[i] + MARGIN) ? pattern[i][e] : 1'(e % 2);
      @(posedge tick);
      @(negedge tick);
      for (int i = 0; i < CHAINS; i++) observed[i][e] = scan_out[i];
    end

    // Every chain now holds alternating bits, so its output toggles at each shift. Each
    // clock is then pulsed alone, and only the chains listed on it may toggle.
    for (int phase = 0; phase < 2; phase++) begin
      automatic string moving = phase == 0 ? "clk" : "pclk";
      clk_on = phase == 0;
      pclk_on = phase == 1;
      repeat (4) begin
        automatic logic [7:0] previous = scan_out;
        @(posedge tick);
        @(negedge tick);
        for (int i = 0; i < CHAINS; i++)
          if (clock_name[i] == moving ? scan_out[i] !== ~previous[i] : scan_out[i] !== previous[i])
            wrong_clock[i] = 1'b1;
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      automatic bit invert = length[i] % 2;
      automatic int count = length[i] + MARGIN;
      automatic bit shifted = pattern_found(i, length[i], invert, count);
      if (!shifted) begin
        automatic int found = 0;
        for (int delay = 1; delay + count - 1 < edges && found == 0; delay++)
          for (int polarity = 0; polarity < 2 && found == 0; polarity++)
            if (pattern_found(i, delay, polarity, count)) found = delay + polarity * MAX_EDGES;
        if (found == 0) complain($sformatf("chain %0d: pattern not found at scan_out[%0d]", i, i));
        else complain($sformatf("chain %0d shifts through %0d flops with %s inversions", i, found % MAX_EDGES,
                                found >= MAX_EDGES ? "odd" : "even"));
      end
      if (wrong_clock[i]) complain($sformatf("chain %0d does not shift on %s alone", i, clock_name[i]));
      $display("chain %0d %s length %4d output %s %s", i, clock_name[i], length[i], invert ? "inverted" : "true",
               shifted && !wrong_clock[i] ? "PASS" : "FAIL");
    end

    if (errors != 0) $error("SCAN-SHIFT FAIL: %0d errors", errors);
    else $display("SCAN-SHIFT PASS: %0d chains, %0d shifts", CHAINS, edges);
    $finish;
  end

endmodule
