// Latency and read-to-write distance measured on a netlist of npa
`timescale 1ps/1ps

module npa_netlist_figures_tb;

  localparam int CLK_PERIOD = 1250;
  localparam int PCLK_PERIOD = 10000;
  localparam int PCLK_OFFSET = 370;
  localparam int LATENCY = 21;
  localparam int RW_DISTANCE = 13;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STEP = 12'h004;
  localparam bit [11:0] ADDR_COMMAND = 12'h010;
  localparam bit [11:0] ADDR_STATUS = 12'h014;

  // Traffic: sets with bits 4:2 = 0 live in bank 0 and appear only at the target cycles
  localparam int STREAM_CYCLES = 260;
  localparam int TARGETS = 3;
  localparam int TARGET_CYCLE [TARGETS] = '{40, 110, 180};
  localparam bit [4:0] TARGET_SET [TARGETS] = '{5'd1, 5'd2, 5'd3};
  localparam int WINDOW = 40;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        det_valid = 1'b0;
  logic [31:0] det_noise = '0;
  logic [3:0]  det_nrz = '0;
  logic [4:0]  det_set = '0;
  logic        tap_valid;
  logic [45:0] tap_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  npa dut (
    .det_valid   (det_valid),
    .det_noise   (det_noise),
    .det_nrz     (det_nrz),
    .det_set     (det_set),
    .tap_valid   (tap_valid),
    .tap_data    (tap_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  int errors = 0;

  function automatic void complain(string text);
    $display("FIGURES ERROR at %0t ps: %s", $time, text);
    errors++;
  endfunction

  // Probe on the pins of the stage 1, bank 0 macro
  wire       probe_rclk = dut.\u_store/g_stage[0].g_bank[0].u_ram/u_macro .rclk;
  wire       probe_ren = dut.\u_store/g_stage[0].g_bank[0].u_ram/u_macro .ren_in;
  wire [6:0] probe_raddr = dut.\u_store/g_stage[0].g_bank[0].u_ram/u_macro .raddr_in;
  wire       probe_wclk = dut.\u_store/g_stage[0].g_bank[0].u_ram/u_macro .wclk;
  wire       probe_wen = dut.\u_store/g_stage[0].g_bank[0].u_ram/u_macro .wen_in;
  wire [6:0] probe_waddr = dut.\u_store/g_stage[0].g_bank[0].u_ram/u_macro .waddr_in;

  // Event records, by the time of the edge
  bit        streaming = 1'b0;
  time       capture_time [TARGETS];
  bit [9:0]  target_context [TARGETS];
  time       tap_time [$];
  bit [9:0]  tap_context [$];
  time       read_time [$];
  bit [6:0]  read_word [$];
  time       write_time [$];
  bit [6:0]  write_word [$];

  always @(posedge clk)
    if (streaming) begin
      if ($isunknown(tap_valid)) complain("tap_valid unknown");
      else if (tap_valid) begin
        if ($isunknown(tap_data[9:0])) complain("tap context unknown");
        tap_time.push_back($time);
        tap_context.push_back(tap_data[9:0]);
      end
    end

  always @(posedge probe_rclk)
    if (streaming && probe_ren !== 1'b0) begin
      if ($isunknown({probe_ren, probe_raddr})) complain("unknown read at the probed macro");
      read_time.push_back($time);
      read_word.push_back(probe_raddr);
    end

  always @(posedge probe_wclk)
    if (streaming && probe_wen !== 1'b0) begin
      if ($isunknown({probe_wen, probe_waddr})) complain("unknown write at the probed macro");
      write_time.push_back($time);
      write_word.push_back(probe_waddr);
    end

  // APB master, driven 1 ns after the pclk edge
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    automatic int waits = 0;
    @(posedge pclk);
    #1000;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1000;
    apb_penable = 1'b1;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waits < 4000) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_pready !== 1'b1) complain($sformatf("APB access to %h never completed", address));
    else if (apb_pslverr !== 1'b0) complain($sformatf("APB access to %h ended with an error", address));
    rdata = apb_prdata;
    @(posedge pclk);
    #1000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  // STATUS reads 0x1 once the configuration sits in the core
  task automatic wait_configured();
    bit [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, status);
      if (status === 32'h1) return;
    end
    complain($sformatf("STATUS stays at %h", status));
  endtask

  // Traffic: every delivery valid, background sets outside bank 0
  bit [31:0] random_state = 32'h2545F491;
  bit        decisions [$];

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic stream();
    automatic int target = 0;
    for (int cycle = 0; cycle < STREAM_CYCLES; cycle++) begin
      bit [31:0] draw = random32();
      @(negedge clk);
      det_valid = 1'b1;
      det_noise = random32();
      det_nrz = draw[3:0];
      det_set = 5'd4 + 5'(draw[15:8] % 28);
      for (int i = 0; i < 4; i++) decisions.push_back(det_nrz[i]);
      if (target < TARGETS && cycle == TARGET_CYCLE[target]) begin
        // Delivery d adapts on sample 4d + d mod 4, condition from a(n-4) to a(n)
        automatic int n = 4 * cycle + cycle % 4;
        bit [4:0] condition;
        for (int k = 0; k < 5; k++) condition[k] = decisions[n - 4 + k];
        det_set = TARGET_SET[target];
        target_context[target] = {det_set, condition};
        capture_time[target] = $time + CLK_PERIOD / 2;
        target++;
      end
    end
    @(negedge clk);
    det_valid = 1'b0;
    repeat (WINDOW) @(negedge clk);
  endtask

  // Figures of one target: edges from its capture, every event of the bank 0 macro within the window
  int latency [TARGETS];
  int distance [TARGETS];

  function automatic int edges_after(time start, time stop);
    if ((stop - start) % CLK_PERIOD != 0) begin
      complain($sformatf("event at %0t ps is off the clk edges", stop));
      return -1;
    end
    return int'((stop - start) / CLK_PERIOD);
  endfunction

  function automatic void measure(int target);
    time start = capture_time[target];
    time stop = start + WINDOW * CLK_PERIOD;
    bit [9:0] expected = target_context[target];
    int taps = 0, reads = 0, writes = 0;
    int read_edge = -1, write_edge = -1;
    latency[target] = -1;
    distance[target] = -1;

    foreach (tap_time[i])
      if (tap_time[i] > start && tap_time[i] <= stop && tap_context[i][9:7] == 3'd0) begin
        taps++;
        if (tap_context[i] != expected)
          complain($sformatf("target %0d: tap of context %0d, %0d expected", target, tap_context[i], expected));
        latency[target] = edges_after(start, tap_time[i]);
      end
    foreach (read_time[i])
      if (read_time[i] > start && read_time[i] <= stop) begin
        reads++;
        if (read_word[i] != expected[6:0])
          complain($sformatf("target %0d: read of word %0d, %0d expected", target, read_word[i], expected[6:0]));
        read_edge = edges_after(start, read_time[i]);
      end
    foreach (write_time[i])
      if (write_time[i] > start && write_time[i] <= stop) begin
        writes++;
        if (write_word[i] != expected[6:0])
          complain($sformatf("target %0d: write of word %0d, %0d expected", target, write_word[i], expected[6:0]));
        write_edge = edges_after(start, write_time[i]);
      end

    if (taps != 1 || reads != 1 || writes != 1) begin
      complain($sformatf("target %0d: %0d taps, %0d reads and %0d writes in bank 0, one each expected",
                         target, taps, reads, writes));
      latency[target] = -1;
      return;
    end
    if (read_edge >= 0 && write_edge >= 0) distance[target] = write_edge - read_edge;
    $display("target %0d context %0d: captured at %0t ps, read at edge +%0d, write at edge +%0d, tap at edge +%0d",
             target, expected, start, read_edge, write_edge, latency[target]);
  endfunction

  initial begin
    repeat (5) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_configured();

    apb_write(ADDR_STEP, 32'h6666);
    apb_write(ADDR_COMMAND, 32'h0003_0000);
    apb_write(ADDR_CTRL, 32'h1);
    wait_configured();

    streaming = 1'b1;
    stream();
    streaming = 1'b0;

    for (int i = 0; i < TARGETS; i++) measure(i);
    for (int i = 1; i < TARGETS; i++)
      if (latency[i] != latency[0] || distance[i] != distance[0])
        complain($sformatf("target %0d disagrees with target 0", i));
    if (read_time.size() != TARGETS || write_time.size() != TARGETS)
      complain($sformatf("probed macro saw %0d reads and %0d writes, %0d each expected",
                         read_time.size(), write_time.size(), TARGETS));
    if (latency[0] >= 0) $display("FIGURE latency_cycles %0d", latency[0]);
    if (distance[0] >= 0) $display("FIGURE rw_distance %0d", distance[0]);
    if (latency[0] != LATENCY) complain($sformatf("latency %0d, %0d expected", latency[0], LATENCY));
    if (distance[0] != RW_DISTANCE) complain($sformatf("rw distance %0d, %0d expected", distance[0], RW_DISTANCE));

    if (errors != 0) $error("FIGURES FAIL: %0d errors", errors);
    else $display("FIGURES PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(100_000_000);
    $error("FIGURES FAIL: watchdog at %0t ps", $time);
    $finish;
  end

endmodule
