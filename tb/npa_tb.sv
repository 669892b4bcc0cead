// Self-checking top-level testbench of npa
`timescale 1ns/1ps

module npa_tb;
  import npa_model_pkg::*;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STEP = 12'h004;
  localparam bit [11:0] ADDR_FREEZE = 12'h008;
  localparam bit [11:0] ADDR_INIT_POWER = 12'h00C;
  localparam bit [11:0] ADDR_COMMAND = 12'h010;
  localparam bit [11:0] ADDR_STATUS = 12'h014;
  localparam bit [11:0] ADDR_RB = 12'h020;

  localparam int NOISE_ZERO = 0;
  localparam int NOISE_WHITE = 1;
  localparam int NOISE_COLORED = 2;
  localparam int NOISE_CONST = 3;
  localparam int NOISE_ALTERNATE = 4;
  localparam int NOISE_AR2 = 5;
  localparam int NOISE_FULL = 6;

  localparam int NRZ_RANDOM = 0;
  localparam int NRZ_ZERO = 1;
  localparam int NRZ_ONE = 2;

  // Clocks and run options. The SRAM model keeps its times in whole ns, so below 1.0 ns two
  // clk edges can look like one and it reports read-write collisions that are not there.
  // Above 1.25 ns the review run nears the watchdog.
  localparam real CLK_PERIOD_MIN = 1.0;
  localparam real CLK_PERIOD_MAX = 1.25;
  real clk_period = 1.25;
  real clk_low_phase;
  real pclk_period = 10.0;
  real pclk_offset = 0.37;
  string test_name = "workload";
  int seed = 1;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  // With +missed_edges the synchronizers may take a change one edge late. The check that
  // runs them copies the core's synchronized reset into core_reset_passed_n.
  bit missed_edges = 1'b0;
  logic core_reset_passed_n = 1'b1;

  // Ports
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
  logic        presetn = 1'b1;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  npa dut (
    .det_valid  (det_valid),
    .det_noise  (det_noise),
    .det_nrz    (det_nrz),
    .det_set    (det_set),
    .tap_valid  (tap_valid),
    .tap_data   (tap_data),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .pclk       (pclk),
    .presetn    (presetn),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .clk        (clk),
    .scan_out   (scan_out)
  );

  npa_core_model model;

  // Run state. The logs keep the last LOG_DEPTH clk edges.
  localparam int LOG_DEPTH = 512;
  localparam int LOG_MASK = LOG_DEPTH - 1;
  int errors = 0;
  int edge_count = 0;
  bit check_taps = 1'b0;
  bit debug = 1'b0;
  bit core_in_reset = 1'b0;
  bit sampled_valid = 1'b0;
  bit [45:0] sampled_data = '0;
  bit tap_log_valid[LOG_DEPTH];
  bit [45:0] tap_log_data[LOG_DEPTH];
  int taps_seen = 0;
  int first_tap_edge = -1;
  bit first_tap_armed = 1'b0;
  int max_tap_magnitude = 0;
  int core_resets = 0;
  int apb_resets = 0;
  realtime clk_time[LOG_DEPTH];
  realtime pclk_rise_time[64];
  int pclk_rises = 0;
  realtime ready_time = 0.0;
  bit [35:0] tap_table[1024];
  int reset_sample_edge = -1;

  // Pseudo-random numbers of the bench's own, so that runs repeat whatever the simulator seeds
  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic real rand_unit();
    return real'(rand32()) / 4294967296.0 * 2.0 - 1.0;
  endfunction

  function automatic real rand_gauss(real sigma);
    return sigma * 0.8660254 * (rand_unit() + rand_unit() + rand_unit() + rand_unit());
  endfunction

  // Failure reporting
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL t=%0t edge=%0d %s", $time, edge_count, text);
  endfunction

  task automatic finish_run();
    while (model.messages.size() > 0) fail(model.messages.pop_front());
    $display("INFO taps checked %0d, adaptation slots %0d, command slots %0d, no-step merges %0d, model errors %0d",
             model.taps_checked, model.slots_adapted, model.slots_command, model.init_seen_count, model.errors);
    $write("INFO adaptations by merge source distance (0 = store):");
    for (int d = 0; d < 14; d++) $write(" %0d", model.distance_count[d]);
    $display("; read-write collisions %0d", model.collision_count);
    $display("INFO macro reads %0d, slots checked against them %0d, slots left unchecked %0d",
             reads_total, slots_read_checked, slots_read_skipped);
    if (errors == 0 && model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Stimulus generator
  bit gen_on = 1'b0;
  int gen_gap_percent = 0;
  int gen_gap_min = 1;
  int gen_gap_max = 1;
  int gap_left = 0;
  int gen_noise = NOISE_COLORED;
  real gen_sigma = 10.0;
  int gen_level = 100;
  int gen_nrz = NRZ_RANDOM;
  bit [4:0] gen_sets[$];
  int gen_set_hold = 1;
  int set_left = 0;
  bit [4:0] set_now = '0;
  int forced_set[int];
  int hook_offset = -1;
  bit [4:0] hook_set = '0;
  real ar_state = 0.0;
  real ar_previous = 0.0;
  int sample_index = 0;
  int first_delivery_edge = 0;

  function automatic bit [7:0] clip8(real value);
    int v = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (v > 127) v = 127;
    if (v < -128) v = -128;
    return 8'(v);
  endfunction

  function automatic bit [7:0] next_sample();
    real value;
    sample_index++;
    case (gen_noise)
      NOISE_ZERO: return 8'd0;
      NOISE_WHITE: return clip8(rand_gauss(gen_sigma));
      NOISE_COLORED: begin
        ar_state = 0.6 * ar_state + rand_gauss(0.8 * gen_sigma);
        return clip8(ar_state);
      end
      NOISE_CONST: return 8'(gen_level);
      NOISE_ALTERNATE: return (sample_index % 2 == 0) ? 8'(gen_level) : 8'(-gen_level);
      NOISE_AR2: begin
        value = 1.6 * ar_state - 0.9 * ar_previous + rand_gauss(gen_sigma);
        ar_previous = ar_state;
        ar_state = value;
        if (ar_state > 127.0) ar_state = 127.0;
        if (ar_state < -128.0) ar_state = -128.0;
        return clip8(ar_state);
      end
      default: return 8'(rand32());
    endcase
  endfunction

  function automatic bit [4:0] next_set(int capture_edge);
    bit [4:0] value;
    if (forced_set.exists(capture_edge)) begin
      value = 5'(forced_set[capture_edge]);
      forced_set.delete(capture_edge);
      return value;
    end
    if (hook_offset >= 0 && model.cmd_t0 >= 0 && capture_edge == model.cmd_t0 + hook_offset) begin
      hook_offset = -1;
      return hook_set;
    end
    if (set_left <= 0 && gen_sets.size() > 0) begin
      set_now = gen_sets[rand_range(0, gen_sets.size() - 1)];
      set_left = gen_set_hold;
    end
    set_left--;
    return set_now;
  endfunction

  function automatic void drive_next();
    int capture_edge = edge_count + 1;
    bit valid = gen_on;
    bit [31:0] noise;
    if (gen_on && gap_left > 0) begin
      valid = 1'b0;
      gap_left--;
    end
    else if (gen_on && gen_gap_percent > 0 && rand_range(0, 99) < gen_gap_percent) begin
      valid = 1'b0;
      gap_left = rand_range(gen_gap_min, gen_gap_max) - 1;
    end
    if (valid) begin
      for (int j = 0; j < 4; j++) noise[8*j +: 8] = next_sample();
      det_noise = noise;
      det_set = next_set(capture_edge);
      case (gen_nrz)
        NRZ_ZERO: det_nrz = 4'h0;
        NRZ_ONE: det_nrz = 4'hF;
        default: det_nrz = 4'(rand32());
      endcase
      if (first_delivery_edge < 0) first_delivery_edge = capture_edge;
    end
    else begin
      // Junk on the data lanes while det_valid is low
      det_noise = rand32();
      det_set = 5'(rand32());
      det_nrz = 4'(rand32());
    end
    det_valid = valid;
  endfunction

  // Macro reads at each clk edge, from the counts that the SRAM model keeps
  bit reads_armed = 1'b0;
  int reads_first_edge = 0;
  bit reads_unplaced = 1'b0;
  int unsigned reads_before = 0;
  int unsigned collisions_before = 0;
  int unsigned reads_total = 0;
  int read_log_count[LOG_DEPTH];
  bit [6:0] read_log_word[LOG_DEPTH];
  int slots_read_checked = 0;
  int slots_read_skipped = 0;

  always @(negedge clk) begin
    int count;
    bit [127:0] words;
    count = int'(fakeregfile_128x64_pkg::reads - reads_before);
    words = fakeregfile_128x64_pkg::words_read;
    read_log_count[edge_count & LOG_MASK] = count;
    read_log_word[edge_count & LOG_MASK] = '0;
    if (count != 0) for (int w = 0; w < 128; w++) if (words[w]) read_log_word[edge_count & LOG_MASK] = 7'(w);
    if (reads_armed) begin
      reads_total += count;
      if ($countones(words) > 1)
        fail($sformatf("macro reads of %0d different words at edge %0d", $countones(words), edge_count));
      if (fakeregfile_128x64_pkg::collisions != collisions_before)
        fail($sformatf("a macro read meets a write of the same word at edge %0d", edge_count));
    end
    reads_before = fakeregfile_128x64_pkg::reads;
    collisions_before = fakeregfile_128x64_pkg::collisions;
    fakeregfile_128x64_pkg::words_read = '0;
  end

  // A slot that reads the store reads one macro in each stage at edge t+4, at its word.
  // It reads nothing when the slot 13 before it wrote the same context, because the
  // bypass gives the word. Any other macro read is an error. A slot that the model
  // could not place, or one 13 after such a slot, may read or not.
  function automatic void check_slot_reads(int t);
    int r = t & 63;
    int earlier = (t - 13) & 63;
    int count = read_log_count[(t + 4) & LOG_MASK];
    bit [6:0] word = read_log_word[(t + 4) & LOG_MASK];
    bit reads_store, collision;
    if (!reads_armed || t + 4 < reads_first_edge || !model.record_ok(t) || !model.rec_done[r]) return;
    reads_store = model.rec_kind[r] != KIND_NONE;
    collision = model.record_ok(t - 13) && model.rec_slot_context[earlier] == model.rec_slot_context[r]
                && (model.rec_kind[earlier] == KIND_ADAPT || model.rec_kind[earlier] == KIND_INIT);
    if (count != 0 && count != 3)
      fail($sformatf("%0d macro reads at edge %0d, expected 0 or one in each stage", count, t + 4));
    else if (model.rec_unsure[r] || (reads_store && model.rec_unsure[earlier]))
      slots_read_skipped++;
    else if (count != ((reads_store && !collision) ? 3 : 0))
      fail($sformatf("slot %0d (kind %0d, context %0d, collision %b): %0d macro reads at edge %0d", t, model.rec_kind[r],
                     model.rec_slot_context[r], collision, count, t + 4));
    else if (count != 0 && word != model.rec_slot_context[r][6:0])
      fail($sformatf("slot %0d of context %0d reads word %0d at edge %0d", t, model.rec_slot_context[r], word, t + 4));
    else
      slots_read_checked++;
  endfunction

  // Core clock loop: compare, reset, capture, drive
  initial begin : core_loop
    model = new();
    for (int i = 0; i < LOG_DEPTH; i++) begin
      tap_log_valid[i] = 1'b0;
      tap_log_data[i] = '0;
      clk_time[i] = 0.0;
    end
    for (int i = 0; i < 64; i++) pclk_rise_time[i] = -1.0;
    forever begin
      @(posedge clk);
      edge_count++;
      clk_time[edge_count & LOG_MASK] = $realtime;
      tap_log_valid[edge_count & LOG_MASK] = sampled_valid;
      tap_log_data[edge_count & LOG_MASK] = sampled_data;
      if (check_taps) begin
        model.observe(edge_count, sampled_valid, sampled_data);
        check_slot_reads(edge_count - LATENCY);
        if (sampled_valid) begin
          int magnitude;
          taps_seen++;
          tap_table[sampled_data[9:0]] = sampled_data[45:10];
          for (int j = 0; j < 3; j++) begin
            magnitude = $signed(sampled_data[10 + 12*j +: 12]);
            if (magnitude < 0) magnitude = -magnitude;
            if (magnitude > max_tap_magnitude) max_tap_magnitude = magnitude;
          end
          if (first_tap_armed && first_tap_edge < 0) first_tap_edge = edge_count;
        end
      end
      // A synchronizer that misses an edge takes rst_n one edge late, so with +missed_edges
      // the edge comes from its output, as the core clears two edges after the sample
      if (missed_edges ? !core_reset_passed_n : !rst_n) begin
        if (!core_in_reset) begin
          reset_sample_edge = missed_edges ? edge_count - model.reset_delay : edge_count;
          if (debug) $display("DEBUG rst_n sampled low at edge %0d", reset_sample_edge);
          model.reset_sampled(reset_sample_edge);
          core_resets++;
        end
        core_in_reset = 1'b1;
      end
      else core_in_reset = 1'b0;
      model.tick(edge_count);
      model.capture(edge_count, det_valid, det_noise, det_nrz, det_set);
      if (reads_unplaced) model.rec_unsure[edge_count & 63] = 1'b1;
      while (model.messages.size() > 0) fail(model.messages.pop_front());
      if (errors > 200) finish_run();
      #(clk_period / 4.0);
      drive_next();
    end
  end

  always @(negedge clk) begin
    sampled_valid = tap_valid;
    sampled_data = tap_data;
  end

  // APB checks in every pclk cycle
  bit apb_checks = 1'b0;
  int presetn_edges = 0;
  int presetn_low_edges = 0;

  always @(posedge pclk) begin
    pclk_rise_time[pclk_rises & 63] = $realtime;
    pclk_rises++;
    if (!presetn) begin
      presetn_edges = 0;
      if (presetn_low_edges < 100) presetn_low_edges++;
    end
    else begin
      presetn_low_edges = 0;
      if (presetn_edges < 100) presetn_edges++;
    end
  end

  always @(negedge pclk) begin
    if (apb_checks) begin
      if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata %h outside the access phase of a read", apb_prdata));
      if (apb_pslverr === 1'b1 && apb_pready !== 1'b1)
        fail("apb_pslverr high while apb_pready is low");
      // In test mode presetn acts at the next pclk edge, without the synchronizer, and one
      // edge later than usual when the synchronizer misses one
      if (((!presetn && presetn_low_edges >= (test_mode ? 1 : missed_edges ? 4 : 3))
           || (presetn && presetn_edges < (test_mode ? 1 : 2)))
          && apb_pready !== 1'b0)
        fail("apb_pready high while presetn holds the APB side in reset");
    end
  end

  // APB master
  config_t shadow = CONFIG_RESET;
  bit [31:0] shadow_rb[6];
  int last_wait_states = 0;
  bit allow_waits = 1'b0;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit aborted,
                            input bit setup_now = 1'b0);
    int waits = 0;
    int access_edges;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    if (!setup_now) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    access_edges = presetn_edges;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        ready_time = pclk_rise_time[(pclk_rises - 1) & 63];
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        // presetn between the sample and the edge ends the transfer unfinished
        if (!presetn) aborted = 1'b1;
        #1;
        break;
      end
      waits++;
      if (waits > 3000) begin
        fail($sformatf("APB transfer to %h never completed", address));
        aborted = 1'b1;
        break;
      end
    end
    last_wait_states = waits;
    if (!aborted && (address & 12'hFFC) != ADDR_COMMAND && waits != 0 && !allow_waits && access_edges > 4)
      fail($sformatf("APB transfer to %h took %0d wait states", address, waits));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = rand32() % 2 == 0;
    apb_paddr = 12'(rand32());
    apb_pwdata = rand32();
  endtask

  function automatic bit write_refused(bit [11:0] address, bit [31:0] data);
    case (address & 12'hFFC)
      ADDR_STEP: return data[3:0] < 4 || data[7:4] < 4 || data[11:8] < 4 || data[15:12] < 4;
      ADDR_INIT_POWER: return data == 0;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit [31:0] expected_read(bit [11:0] address);
    case (address & 12'hFFC)
      ADDR_CTRL: return {31'b0, shadow.enable};
      ADDR_STEP: return {16'b0, shadow.step};
      ADDR_FREEZE: return shadow.freeze;
      ADDR_INIT_POWER: return {12'b0, shadow.init_power};
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034: return shadow_rb[((address & 12'hFFC) - 12'h020) >> 2];
      default: return 32'h0;
    endcase
  endfunction

  task automatic write_reg(bit [11:0] address, bit [31:0] data, bit back_to_back = 1'b0);
    bit [31:0] rdata;
    bit error, aborted;
    int start = edge_count;
    bit refused = write_refused(address, data);
    apb_access(1'b1, address, data, rdata, error, aborted, back_to_back);
    if (aborted) return;
    if (error !== refused)
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, refused));
    if (error || refused) return;
    case (address & 12'hFFC)
      ADDR_CTRL: shadow.enable = data[0];
      ADDR_STEP: shadow.step = data[15:0];
      ADDR_FREEZE: shadow.freeze = data;
      ADDR_INIT_POWER: shadow.init_power = data[19:0];
      default: return;
    endcase
    if (debug) $display("DEBUG write %h to %h from edge %0d to %0d", data, address, start, edge_count);
    model.cfg_write(shadow, start);
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
    bit error, aborted;
    apb_access(1'b0, address, 32'h0, data, error, aborted);
    if (!aborted && error) fail($sformatf("read of %h ended with pslverr", address));
  endtask

  task automatic check_reg(bit [11:0] address);
    bit [31:0] data;
    read_reg(address, data);
    if (data !== expected_read(address))
      fail($sformatf("register %h reads %h, expected %h", address, data, expected_read(address)));
  endtask

  task automatic check_registers();
    bit [11:0] addresses[5] = '{ADDR_CTRL, ADDR_STEP, ADDR_FREEZE, ADDR_INIT_POWER, ADDR_COMMAND};
    for (int i = 0; i < 11; i++) check_reg((i < 5) ? addresses[i] : 12'(ADDR_RB + 4 * (i - 5)));
  endtask

  task automatic read_status(output bit [31:0] status);
    read_reg(ADDR_STATUS, status);
    if (status[31:3] != 0) fail($sformatf("STATUS reads %h", status));
  endtask

  // Wait for the core to take the configuration. Under traffic the model finds the edge of an
  // ENABLE or FREEZE change from the tap stream, and this poll only bounds it. STEP and
  // INIT_POWER are changed with no slot in flight, so their edge does not matter.
  task automatic settle_config();
    bit [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if (!status[1]) begin
        if (debug) $display("DEBUG configuration taken before edge %0d", edge_count);
        model.cfg_taken(edge_count);
        return;
      end
    end
    fail("STATUS.CFG_PENDING never cleared");
  endtask

  // Wait for READY after a core reset
  task automatic wait_ready();
    bit [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if (status[2:0] == 3'b001) begin
        if (debug) $display("DEBUG ready taken at edge %0d", edge_count);
        model.set_ready(shadow);
        return;
      end
    end
    fail("STATUS.READY never rose");
  endtask

  // READY rising under traffic: the model takes the edge from the first tap
  task automatic wait_ready_by_taps();
    bit [31:0] status;
    for (int i = 0; i < 2000 && !model.ready; i++) @(negedge clk);
    if (!model.ready) fail("no tap update after rst_n while traffic streamed");
    for (int i = 0; i < 100; i++) begin
      read_status(status);
      if (status[2:0] == 3'b001) return;
    end
    fail("STATUS.READY never rose");
  endtask

  task automatic core_reset_streaming(int width);
    // Let the tap stream show where the last configuration change took effect
    cycles(25);
    rst_n = 1'b0;
    cycles(reset_width(width));
    rst_n = 1'b1;
    model.ready_from_taps(shadow);
    wait_ready_by_taps();
  endtask

  // The writes share one call of write_reg, because a simulator that inlines tasks builds a
  // copy of the APB transfer for every call in the source
  task automatic configure(bit enable, bit [15:0] step, bit [31:0] freeze, bit [19:0] init_power);
    bit [11:0] addresses[4] = '{ADDR_STEP, ADDR_INIT_POWER, ADDR_FREEZE, ADDR_CTRL};
    bit [31:0] values[4] = '{{16'h0, step}, {12'h0, init_power}, freeze, {31'h0, enable}};
    bit [31:0] held[4] = '{{16'h0, shadow.step}, {12'h0, shadow.init_power}, shadow.freeze, {31'h0, shadow.enable}};
    foreach (addresses[i]) if (values[i] != held[i]) write_reg(addresses[i], values[i]);
    settle_config();
  endtask

  // Commands; the model places the slots from the tap stream or, with no traffic, at completion
  bit last_command_error = 1'b0;
  bit last_command_aborted = 1'b0;

  task automatic command(int op, bit [9:0] context_index, bit back_to_back = 1'b0);
    bit [31:0] rdata;
    bit error, aborted;
    int start = edge_count;
    int resets_before = apb_resets;
    int core_resets_before = core_resets;
    if (op != 0) model.cmd_request(op, context_index, start);
    apb_access(1'b1, ADDR_COMMAND, {14'h0, 2'(op), 6'h0, context_index}, rdata, error, aborted, back_to_back);
    last_command_error = error;
    last_command_aborted = aborted;
    if (debug) $display("DEBUG command op %0d context %h from edge %0d to %0d: pslverr %b aborted %b, first slot %0d",
                        op, context_index, start, edge_count, error, aborted, model.cmd_t0);
    if (aborted) return;
    if (op == 0) begin
      if (!error) fail("COMMAND with OP 0 was accepted");
      return;
    end
    if (error) begin
      if (core_resets == core_resets_before && rst_n)
        fail($sformatf("COMMAND op %0d context %0d ended with pslverr and no core reset", op, context_index));
      model.cmd_abandon();
      return;
    end
    void'(model.cmd_complete(edge_count));
    check_ack_timing(op, model.cmd_ack_edge());
    if (op == 1) begin
      for (int i = 0; i < 80 && !model.rb_valid; i++) @(negedge clk);
      if (!model.rb_valid) fail("readback slot never seen by the model");
      if (apb_resets == resets_before) for (int m = 0; m < 3; m++) begin
        shadow_rb[2*m] = model.rb_word[m][31:0];
        shadow_rb[2*m + 1] = {6'h0, model.rb_word[m][57:32]};
      end
    end
  endtask

  // The core acknowledges at the edge that writes the last initialization word or
  // captures the readback word. apb_pready rises at the third pclk edge after it, or at
  // the fourth when the synchronizer's first flop misses the first edge.
  function automatic void check_ack_timing(int op, int ack_edge);
    int edges = 0;
    if (ack_edge < 0) return;
    if (ack_edge > edge_count || edge_count - ack_edge > 200) begin
      fail($sformatf("COMMAND op %0d completed at edge %0d, acknowledge due at edge %0d", op, edge_count, ack_edge));
      return;
    end
    for (int i = 0; i < 64; i++)
      if (pclk_rise_time[i] > clk_time[ack_edge & LOG_MASK] && pclk_rise_time[i] <= ready_time) edges++;
    if (edges < 3 || edges > 4)
      fail($sformatf("COMMAND op %0d: apb_pready rose %0d pclk edges after the acknowledge at edge %0d, expected 3 or 4",
                     op, edges, ack_edge));
  endfunction

  task automatic expect_command_ok(int op, bit [9:0] context_index);
    command(op, context_index);
    if (last_command_error || last_command_aborted)
      fail($sformatf("COMMAND op %0d context %0d did not complete with OKAY", op, context_index));
  endtask

  task automatic check_rb();
    for (int i = 0; i < 6; i++) check_reg(12'(ADDR_RB + 4 * i));
  endtask

  task automatic readback_check(bit [9:0] context_index);
    expect_command_ok(1, context_index);
    check_rb();
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic quiesce();
    gen_on = 1'b0;
    cycles(30);
  endtask

  task automatic reinit_unknown();
    for (int s = 0; s < 32; s++) if (model.set_unknown(5'(s))) expect_command_ok(2, {5'(s), 5'h0});
  endtask

  task automatic stream(int count);
    gen_on = 1'b1;
    cycles(count);
  endtask

  function automatic void use_sets(int low, int high, int hold);
    gen_sets.delete();
    for (int s = low; s <= high; s++) gen_sets.push_back(5'(s));
    gen_set_hold = hold;
    set_left = 0;
  endfunction

  // Reset pulses, never shorter than the three pclk cycles that both synchronizers need
  function automatic int reset_width(int requested);
    int shortest = $rtoi(3.2 * pclk_period / clk_period) + 1;
    return (requested < shortest) ? shortest : requested;
  endfunction

  task automatic core_reset_pulse(int width, bit deliver_after, bit keep_stream);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(reset_width(width));
    rst_n = 1'b1;
    if (deliver_after) begin
      det_valid = 1'b1;
      det_set = 5'(rand32());
      det_noise = rand32();
      det_nrz = 4'(rand32());
    end
    if (!keep_stream) gen_on = 1'b0;
  endtask

  // STATUS read in the first pclk cycle after rst_n rises. Its bits pass synchronizers, so
  // they are checked only after a pulse long enough for the APB side to have seen it.
  task automatic status_after_core_reset(bit long_pulse);
    bit [31:0] status;
    bit error, aborted;
    apb_access(1'b0, ADDR_STATUS, 32'h0, status, error, aborted, 1'b1);
    if (long_pulse && status[1:0] != 2'b10) fail($sformatf("STATUS %h in the first cycle after rst_n", status));
  endtask

  task automatic apb_reset_pulse(int width);
    bit [31:0] status;
    bit error, aborted;
    if (width < 3) width = 3;
    @(negedge pclk);
    #2;
    presetn = 1'b0;
    model.apb_reset(edge_count);
    shadow = CONFIG_RESET;
    for (int i = 0; i < 6; i++) shadow_rb[i] = '0;
    model.cfg_write(CONFIG_RESET, edge_count);
    apb_resets++;
    repeat (width) @(negedge pclk);
    #2;
    presetn = 1'b1;
    // An access whose setup phase starts together with the release
    allow_waits = 1'b1;
    apb_access(1'b0, ADDR_STATUS, 32'h0, status, error, aborted, 1'b1);
    allow_waits = 1'b0;
    if (!aborted) $display("INFO first access after presetn: %0d wait states", last_wait_states);
    if (test_mode && !aborted && last_wait_states != 0)
      fail($sformatf("%0d wait states after presetn in test mode", last_wait_states));
    if (status[1:0] != 2'b10 || status[2] != !rst_n)
      fail($sformatf("STATUS %h in the first cycle after presetn", status));
  endtask

  // Start: both resets, READY, then every context initialized with no traffic
  task automatic start_up();
    #(0.16 * clk_period);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    check_taps = 1'b1;
    reads_armed = 1'b1;
    reads_first_edge = edge_count + 1;
    apb_checks = 1'b1;
    #2;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    if (!model.ready) finish_run();
    check_registers();
    expect_command_ok(3, 10'h0);
  endtask

  // Tests

  task automatic test_workload();
    int window_start, window_end, taps_start, latency;
    real start_ns;
    configure(1'b1, 16'h6666, 32'h0, 20'h400);
    gen_sets.delete();
    for (int i = 0; i < 5; i++) gen_sets.push_back(5'(rand_range(0, 31)));
    gen_set_hold = 150;
    gen_noise = NOISE_COLORED;
    gen_sigma = 10.0;
    gen_nrz = NRZ_RANDOM;

    // Latency from idle: the second delivery is the first that adapts
    @(negedge clk);
    first_tap_armed = 1'b1;
    first_tap_edge = -1;
    first_delivery_edge = -1;
    start_ns = $realtime;
    gen_on = 1'b1;
    cycles(1000);
    latency = first_tap_edge - (first_delivery_edge + 1);
    if (first_tap_edge < 0) fail("no tap update after 1000 cycles of traffic");
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != LATENCY) fail($sformatf("latency %0d cycles at the ports", latency));

    taps_start = taps_seen;
    window_start = edge_count;
    cycles(4000);
    window_end = edge_count;
    $display("FIGURE adapt_per_kcycle %0d", (taps_seen - taps_start) * 1000 / (window_end - window_start));
    if (taps_seen - taps_start != window_end - window_start)
      fail($sformatf("%0d tap updates in %0d cycles", taps_seen - taps_start, window_end - window_start));
    cycles(500);
    $display("FIGURE traffic_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE traffic_end_ns %0d", $rtoi($realtime));
    quiesce();
    for (int i = 0; i < 3; i++) readback_check({gen_sets[i], 5'(rand_range(0, 31))});
  endtask

  // Hits on one context d slots apart; the other slots come from the pool
  task automatic hit_pairs(int first_distance, int last_distance, int target_low, int stride, int repeats);
    int base;
    for (int r = 0; r < repeats; r++) begin
      for (int d = first_distance; d <= last_distance; d++) begin
        base = edge_count + 4;
        forced_set[base] = target_low + stride * (d % 4);
        forced_set[base + d] = target_low + stride * (d % 4);
        cycles(d + 6);
      end
    end
  endtask

  task automatic test_hazards();
    configure(1'b1, 16'h5555, 32'h0, 20'h400);
    gen_noise = NOISE_WHITE;
    gen_sigma = 20.0;

    // Random hits on a small pool, every distance many times
    gen_nrz = NRZ_RANDOM;
    use_sets(0, 1, 1);
    stream(600);
    gen_nrz = NRZ_ZERO;
    use_sets(0, 2, 1);
    stream(600);

    // Directed pairs d = 1 to 15, the rest of the slots on other sets
    use_sets(8, 15, 1);
    hit_pairs(1, 15, 20, 1, 2);

    // Back-to-back and every slot on one context
    use_sets(3, 3, 1);
    stream(300);
    gen_nrz = NRZ_ONE;
    stream(200);
    gen_nrz = NRZ_ZERO;
    quiesce();
    readback_check({5'd3, 5'd0});
    readback_check({5'd3, 5'd31});

    // Alternate sets frozen: empty slots between the hits
    configure(1'b1, 16'h5555, 32'hAAAA_AAAA, 20'h400);
    use_sets(0, 31, 1);
    gen_sets.delete();
    for (int s = 1; s < 32; s += 2) gen_sets.push_back(5'(s));
    gen_on = 1'b1;
    hit_pairs(1, 15, 24, 2, 2);
    for (int r = 0; r < 4; r++) begin
      int distances[4] = '{2, 12, 13, 14};
      foreach (distances[i]) begin
        int base = edge_count + 4;
        forced_set[base] = 0;
        forced_set[base + distances[i]] = 0;
        for (int j = 1; j < distances[i]; j++) if (rand_range(0, 2) == 0) forced_set[base + j] = 2 * rand_range(1, 15);
        cycles(distances[i] + 6);
      end
    end
    // Frozen and live sets alternating with one context hit in every live slot
    gen_sets.delete();
    for (int i = 0; i < 400; i++) forced_set[edge_count + 4 + i] = (i % 2 == 0) ? 2 : 2 * rand_range(0, 15) + 1;
    cycles(420);
    quiesce();
    readback_check({5'd0, 5'd0});
    readback_check({5'd2, 5'd0});
    configure(1'b1, 16'h5555, 32'h0, 20'h400);
    for (int d = 1; d < 14; d++)
      if (model.distance_count[d] < 10) fail($sformatf("only %0d merges onto a write %0d slots back", model.distance_count[d], d));
    if (model.collision_count < 10) fail("fewer than 10 reads at the edge of a write to the same context");
  endtask

  // Read-to-write distance from the tap stream. Two hits on a fresh context d slots apart:
  // the second hit's taps come from merge(first write, step(read)). If its read holds the
  // first write, the step starts from the first write (prediction B), else from the initial
  // word (prediction A). Both are worked out from the arithmetic alone and matched against
  // the taps seen at the port. The smallest d that matches B is one more than the distance.
  task automatic test_rw_sweep();
    int sees[21];
    int smallest = -1;
    word_t initial_word[3], first_word[3], stale_word[3], fresh_word[3];
    longint x1[4], x2[4];
    bit [45:0] stale_taps, fresh_taps, seen;
    bit [9:0] target;
    int t1, t2, attempts;

    configure(1'b1, 16'h4444, 32'h0, 20'h4000);
    expect_command_ok(3, 10'h0);
    gen_noise = NOISE_WHITE;
    gen_sigma = 40.0;
    gen_nrz = NRZ_ZERO;
    use_sets(24, 31, 1);
    gen_on = 1'b1;
    cycles(40);
    for (int d = 1; d <= 20; d++) begin
      sees[d] = -1;
      attempts = 0;
      while (sees[d] < 0 && attempts < 6) begin
        attempts++;
        target = {5'(d), 5'd0};
        if (attempts > 1) begin
          quiesce();
          expect_command_ok(2, target);
          gen_on = 1'b1;
          cycles(10);
        end
        t1 = edge_count + 4;
        t2 = t1 + d;
        forced_set[t1] = d;
        forced_set[t2] = d;
        while (edge_count < t2 + 1) @(negedge clk);
        for (int j = 0; j < 4; j++) begin
          x1[j] = model.rec_x[t1 & 63][j];
          x2[j] = model.rec_x[t2 & 63][j];
        end
        for (int m = 0; m < 3; m++) initial_word[m] = init_word(shadow.init_power);
        adapt_words(initial_word, initial_word, x1, shadow.step, 1'b0, first_word);
        adapt_words(initial_word, first_word, x2, shadow.step, 1'b0, stale_word);
        adapt_words(first_word, first_word, x2, shadow.step, 1'b0, fresh_word);
        stale_taps = tap_word(stale_word, target);
        fresh_taps = tap_word(fresh_word, target);
        while (edge_count < t2 + LATENCY + 1) @(negedge clk);
        if (!tap_log_valid[(t2 + LATENCY) & LOG_MASK]) begin
          fail($sformatf("rw sweep d=%0d: no tap update for the second hit", d));
          break;
        end
        if (tap_log_data[(t1 + LATENCY) & LOG_MASK] !== tap_word(first_word, target))
          fail($sformatf("rw sweep d=%0d: first hit's taps differ from a step on the initial word", d));
        seen = tap_log_data[(t2 + LATENCY) & LOG_MASK];
        if (stale_taps == fresh_taps) continue;
        if (seen == fresh_taps) sees[d] = 1;
        else if (seen == stale_taps) sees[d] = 0;
        else begin
          fail($sformatf("rw sweep d=%0d: taps %h match neither read", d, seen));
          sees[d] = 2;
        end
      end
      if (sees[d] < 0) fail($sformatf("rw sweep d=%0d undecided", d));
      $display("INFO rw sweep d=%0d second read %s", d, sees[d] == 1 ? "holds the first write" : "predates the first write");
    end
    for (int d = 1; d <= 20; d++) if (sees[d] == 1 && smallest < 0) smallest = d;
    for (int d = 1; d <= 20; d++)
      if (smallest < 0 || (d < smallest && sees[d] != 0) || (d >= smallest && sees[d] != 1))
        fail($sformatf("rw sweep is not a single step at d=%0d", d));
    if (smallest > 0) $display("FIGURE rw_distance %0d", smallest - 1);
    else fail("rw sweep: no distance at which the read holds the first write");
    quiesce();
  endtask

  task automatic check_word(bit [9:0] context_index, int stage, string what, bit ok);
    word_t word = model.store_word(context_index, stage);
    if (!ok) fail($sformatf("%s: context %0d stage %0d holds k %0d Pf %0d Pb %0d", what, context_index, stage + 1,
                            word.k, word.pf, word.pb));
  endtask

  task automatic test_arithmetic();
    word_t word;
    // Low noise for 20,000 slots: powers must follow the input variance
    configure(1'b1, 16'h8666, 32'h0, 20'h400);
    gen_noise = NOISE_WHITE;
    gen_sigma = 3.0;
    gen_nrz = NRZ_RANDOM;
    use_sets(1, 2, 1);
    stream(20000);
    quiesce();
    for (int c = 0; c < 4; c++) begin
      bit [9:0] context_index = {5'd1, 5'(rand_range(0, 31))};
      readback_check(context_index);
      word = model.store_word(context_index, 0);
      check_word(context_index, 0, "low-noise power", word.pf > 72 && word.pf < 1152 && word.pb > 72 && word.pb < 1152);
    end

    // Powers at 1: steps saturate and coefficients run to the rails
    configure(1'b0, 16'h4444, 32'h0, 20'h1);
    for (int s = 10; s <= 12; s++) expect_command_ok(2, {5'(s), 5'h0});
    configure(1'b1, 16'h4444, 32'h0, 20'h1);
    gen_nrz = NRZ_ZERO;
    gen_noise = NOISE_CONST;
    gen_level = 100;
    use_sets(10, 10, 1);
    stream(80);
    gen_noise = NOISE_ALTERNATE;
    use_sets(11, 11, 1);
    stream(80);
    gen_noise = NOISE_ZERO;
    use_sets(12, 12, 1);
    stream(80);
    quiesce();
    readback_check(10'd320);
    readback_check(10'd352);
    readback_check(10'd384);
    check_word(10'd320, 0, "positive rail", model.store_word(10'd320, 0).k == 18'sd131071);
    check_word(10'd352, 0, "negative rail", model.store_word(10'd352, 0).k == -18'sd131072);
    check_word(10'd384, 0, "power floor", model.store_word(10'd384, 0).pf == 1);

    // Powers near 2^20-1 with zero input fall onto their floor through the merge clamp
    configure(1'b0, 16'h4444, 32'h0, 20'hFFFFF);
    expect_command_ok(2, {5'd13, 5'h0});
    configure(1'b1, 16'h4444, 32'h0, 20'hFFFFF);
    use_sets(13, 13, 1);
    gen_noise = NOISE_CONST;
    gen_level = -128;
    stream(3);
    gen_noise = NOISE_ZERO;
    stream(60);
    quiesce();
    readback_check(10'd416);
    check_word(10'd416, 0, "power clamp", model.store_word(10'd416, 0).pf == 1);

    // Taps beyond the fractional range, from strongly colored noise at the largest step
    configure(1'b0, 16'h4444, 32'h0, 20'h40);
    expect_command_ok(2, {5'd14, 5'h0});
    configure(1'b1, 16'h4444, 32'h0, 20'h40);
    gen_noise = NOISE_AR2;
    gen_sigma = 8.0;
    use_sets(14, 14, 1);
    gen_nrz = NRZ_RANDOM;
    max_tap_magnitude = 0;
    stream(3000);
    gen_noise = NOISE_FULL;
    stream(1000);
    quiesce();
    $display("INFO largest tap magnitude %0d", max_tap_magnitude);
    if (max_tap_magnitude <= 512) fail("no tap beyond the fractional range was driven");
    for (int c = 0; c < 3; c++) readback_check({5'd14, 5'(rand_range(0, 31))});

    // One context in every slot at the largest step settles around its reflection coefficient
    // (0.6 for this noise); the mean of ten readbacks taken while it streams is checked
    configure(1'b0, 16'h4444, 32'h0, 20'h400);
    expect_command_ok(2, {5'd15, 5'h0});
    configure(1'b1, 16'h4444, 32'h0, 20'h400);
    gen_noise = NOISE_COLORED;
    gen_sigma = 20.0;
    gen_nrz = NRZ_ZERO;
    use_sets(15, 15, 1);
    stream(2000);
    begin
      longint k_sum = 0;
      for (int i = 0; i < 10; i++) begin
        readback_check(10'd480);
        word = model.store_word(10'd480, 0);
        k_sum += longint'(word.k);
        cycles(100);
      end
      $display("INFO mean stage 1 coefficient at MU 4: %0d / 131072", k_sum / 10);
      if (k_sum / 10 < 45875 || k_sum / 10 > 111411) fail($sformatf("mean coefficient %0d at MU 4", k_sum / 10));
    end
    quiesce();
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit error, aborted;
    // Field widths and unused bits
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    check_reg(ADDR_CTRL);
    write_reg(ADDR_STEP, 32'hFFFF_FFFF);
    check_reg(ADDR_STEP);
    write_reg(ADDR_FREEZE, 32'hFFFF_FFFF);
    check_reg(ADDR_FREEZE);
    write_reg(ADDR_INIT_POWER, 32'hFFFF_FFFF);
    check_reg(ADDR_INIT_POWER);
    write_reg(ADDR_FREEZE, 32'h0);
    write_reg(ADDR_INIT_POWER, 32'h400);
    write_reg(12'h007, 32'h0000_5A74);
    check_reg(ADDR_STEP);
    settle_config();

    // Streaming while refused writes arrive: the core must keep its copy
    configure(1'b1, 16'h5A74, 32'h0, 20'h400);
    gen_noise = NOISE_COLORED;
    gen_sigma = 12.0;
    gen_nrz = NRZ_RANDOM;
    use_sets(4, 7, 20);
    gen_on = 1'b1;
    for (int field = 0; field < 4; field++) begin
      for (int value = 0; value < 4; value++) begin
        bit [15:0] step = 16'h9999;
        step[4*field +: 4] = 4'(value);
        write_reg(ADDR_STEP, {16'h0, step});
        check_reg(ADDR_STEP);
      end
    end
    write_reg(ADDR_INIT_POWER, 32'h0);
    check_reg(ADDR_INIT_POWER);
    write_reg(ADDR_INIT_POWER, 32'h1);
    check_reg(ADDR_INIT_POWER);
    write_reg(ADDR_INIT_POWER, 32'h400);
    settle_config();

    // Read-only and unlisted addresses
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 6; i++) write_reg(12'(ADDR_RB + 4 * i), 32'hFFFF_FFFF);
    foreach (shadow_rb[i]) check_reg(12'(ADDR_RB + 4 * i));
    for (int i = 0; i < 8; i++) begin
      bit [11:0] address = (i < 4) ? 12'h018 + 12'(4 * (i % 2)) + 12'(32 * (i / 2)) : 12'h038 + 12'(rand_range(0, 990) * 4);
      write_reg(address, rand32());
      check_reg(address);
    end
    check_registers();
    read_status(data);
    if (data != 32'h1) fail($sformatf("STATUS %h while idle", data));
    stream(200);

    // OP 0 is refused and takes no slot
    command(0, 10'h3FF);
    stream(100);

    // Step values at the ends of their range
    quiesce();
    configure(1'b0, 16'hF4F4, 32'h0, 20'h400);
    configure(1'b1, 16'hF4F4, 32'h0, 20'h400);
    stream(500);
    quiesce();
    configure(1'b0, 16'h4F4F, 32'h0, 20'h400);
    configure(1'b1, 16'h4F4F, 32'h0, 20'h400);
    stream(500);
    quiesce();

    // A command while the core is held in reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge pclk);
    read_status(data);
    if (data != 32'h6) fail($sformatf("STATUS %h with rst_n held", data));
    command(1, 10'h0);
    if (!last_command_error) fail("COMMAND accepted while the core is in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    check_registers();
    stream(300);
    quiesce();
  endtask

  task automatic test_commands();
    bit [9:0] context_index;
    configure(1'b1, 16'h5555, 32'h0, 20'h400);
    gen_noise = NOISE_COLORED;
    gen_sigma = 12.0;
    gen_nrz = NRZ_RANDOM;
    use_sets(0, 7, 8);
    gen_on = 1'b1;
    cycles(300);

    // Freeze and unfreeze while streaming
    write_reg(ADDR_FREEZE, 32'h0000_0024);
    settle_config();
    cycles(300);
    write_reg(ADDR_FREEZE, 32'h0000_0001);
    settle_config();
    cycles(200);
    write_reg(ADDR_FREEZE, 32'h0);
    settle_config();

    // Readback racing with hits on the same context in every slot
    use_sets(5, 5, 1);
    gen_nrz = NRZ_ONE;
    cycles(50);
    for (int i = 0; i < 3; i++) begin
      readback_check({5'd5, 5'd31});
      cycles(rand_range(3, 40));
    end
    gen_nrz = NRZ_RANDOM;
    use_sets(0, 7, 1);
    for (int i = 0; i < 3; i++) begin
      readback_check({5'(rand_range(0, 7)), 5'(rand_range(0, 31))});
      cycles(rand_range(3, 40));
    end

    // Initialization of one set and of all contexts while streaming
    for (int i = 0; i < 3; i++) begin
      expect_command_ok(2, {5'(rand_range(0, 7)), 5'(rand_range(0, 31))});
      cycles(rand_range(10, 60));
    end
    use_sets(28, 31, 1);
    expect_command_ok(3, 10'h0);
    cycles(200);

    // Initialization, then an adaptation of the same context d slots later
    gen_nrz = NRZ_ONE;
    use_sets(0, 30, 1);
    for (int d = 1; d <= 16; d++) begin
      hook_offset = 31 + d;
      hook_set = 5'd31;
      expect_command_ok(2, {5'd31, 5'd0});
      cycles(60);
      if (hook_offset >= 0) fail($sformatf("LM-4 d=%0d: the adaptation after the initialization was not placed", d));
      hook_offset = -1;
      readback_check(10'h3FF);
    end

    // Configuration write followed at once by a command
    quiesce();
    for (int i = 0; i < 3; i++) begin
      bit [19:0] power = 20'(rand_range(1, 20'hFFFFF));
      bit [57:0] word;
      write_reg(ADDR_INIT_POWER, {12'h0, power});
      command(2, {5'(20 + i), 5'h0}, 1'b1);
      if (last_command_error || last_command_aborted) fail("initialize-set after an INIT_POWER write did not complete");
      readback_check({5'(20 + i), 5'(rand_range(0, 31))});
      for (int m = 0; m < 3; m++) begin
        word = {shadow_rb[2*m + 1][25:0], shadow_rb[2*m]};
        if (word != {power, power, 18'h0})
          fail($sformatf("initialize-set right after INIT_POWER %h left stage %0d word %h", power, m + 1, word));
      end
    end
    configure(1'b1, 16'h5555, 32'h0000_0400, 20'h400);
    use_sets(10, 10, 1);
    gen_nrz = NRZ_RANDOM;
    stream(60);
    for (int i = 0; i < 4; i++) begin
      command_after_config((i % 2 == 0) ? 1 : 2, {5'd10, 5'(rand_range(0, 31))});
      write_reg(ADDR_FREEZE, 32'h0000_0400);
      settle_config();
      cycles(40);
    end
    write_reg(ADDR_FREEZE, 32'h0);
    settle_config();

    // Readbacks and initialization with no traffic
    quiesce();
    for (int i = 0; i < 4; i++) readback_check(10'(rand32()));
    expect_command_ok(2, {5'd3, 5'd0});
    readback_check({5'd3, 5'd17});
    gen_nrz = NRZ_RANDOM;
    use_sets(0, 31, 4);
    stream(300);
    quiesce();
  endtask

  // Unfreeze the streamed set and write a command in the next APB cycle. The first tap marks
  // the edge at which the core took the configuration, and the command's first slot is the
  // first missing tap (readback) or the first zero taps of its first context (initialization).
  // The command request waits until the APB side has seen the acknowledge rise and fall, each
  // through a two-flop synchronizer, which is five pclk edges after the core took the
  // configuration at the earliest.
  task automatic command_after_config(int op, bit [9:0] context_index);
    int start = edge_count;
    int first_tap = -1;
    int first_command = -1;
    int shortest = $rtoi(5.0 * pclk_period / clk_period) - 1;
    write_reg(ADDR_FREEZE, 32'h0);
    command(op, context_index, 1'b1);
    if (last_command_error || last_command_aborted)
      fail($sformatf("COMMAND op %0d right after a FREEZE write did not complete", op));
    cycles(LATENCY + 2);
    if (edge_count - start > LOG_DEPTH - 6) fail("configuration and command took longer than the tap log holds");
    for (int e = start + 1; e <= edge_count && first_command < 0; e++) begin
      if (first_tap < 0) begin
        if (tap_log_valid[e & LOG_MASK]) first_tap = e;
      end
      else if (op == 1 && !tap_log_valid[e & LOG_MASK]) first_command = e;
      else if (op != 1 && tap_log_valid[e & LOG_MASK]
               && tap_log_data[e & LOG_MASK] == {36'h0, context_index[9:5], 5'd0})
        first_command = e;
    end
    if (first_tap < 0 || first_command < 0) fail("configuration or command not seen in the tap stream");
    else begin
      $display("INFO command op %0d: first slot %0d cycles after the configuration", op, first_command - first_tap);
      if (first_command - first_tap < shortest)
        fail($sformatf("command slot %0d cycles after the configuration, before its handshake can have ended",
                       first_command - first_tap));
    end
  endtask

  // Command racing with traffic, with a reset at a chosen delay after the write starts
  task automatic command_with_reset(int op, bit [9:0] context_index, real delay_ns, bit core_side, int width);
    bit [31:0] rb_before[6];
    bit rb_updated;
    rb_before = shadow_rb;
    fork
      command(op, context_index);
      begin
        #(delay_ns);
        if (core_side) core_reset_pulse(width, 1'b0, 1'b0);
        else apb_reset_pulse(width);
      end
    join
    if (core_side) begin
      if (!last_command_error && op == 1) check_rb();
      if (last_command_error) begin
        shadow_rb = rb_before;
        check_rb();
      end
    end
  endtask

  task automatic test_core_reset();
    bit [31:0] status;
    configure(1'b1, 16'h5555, 32'h0, 20'h400);
    gen_noise = NOISE_COLORED;
    gen_sigma = 10.0;
    gen_nrz = NRZ_RANDOM;
    use_sets(16, 23, 4);

    // rst_n alone in mid-traffic, with a delivery and an APB access in the first cycle after
    // it. The deliveries of the next few cycles come before the configuration can have been
    // reloaded, so the core must drop them and keep its phase at 0.
    for (int i = 0; i < 6; i++) begin
      int widths[6] = '{1, 28, 33, 40, 64, 26};
      int bursts[6] = '{7, 5, 6, 1, 7, 3};
      stream(rand_range(50, 300));
      @(negedge clk);
      rst_n = 1'b0;
      cycles(reset_width(widths[i]));
      fork
        begin
          rst_n = 1'b1;
          det_valid = 1'b1;
          cycles(bursts[i] - 1);
          gen_on = 1'b0;
        end
        status_after_core_reset(reset_width(widths[i]) >= 40);
      join
      wait_ready();
      check_registers();
    end
    stream(200);

    // Traffic streaming on through the reset and the rise of READY
    for (int i = 0; i < 4; i++) begin
      stream(rand_range(50, 200));
      core_reset_streaming(rand_range(1, 30));
      stream(100);
    end

    // rst_n across the command handshake: request, acknowledge, release
    for (int i = 0; i < 14; i++) begin
      gen_on = 1'b1;
      cycles(40);
      command_with_reset((i % 2 == 0) ? 1 : 2, {5'd5, 5'(i)}, 6.5 * i + rand_range(0, 10) * 0.25, 1'b1,
                         rand_range(2, 20));
      wait_ready();
      reinit_unknown();
      stream(120);
    end

    // rst_n across the configuration transfer
    for (int i = 0; i < 8; i++) begin
      gen_on = 1'b1;
      cycles(40);
      fork
        write_reg(ADDR_FREEZE, shadow.freeze ^ (32'h1 << (16 + i)));
        begin
          #(3.0 * i);
          core_reset_pulse(rand_range(2, 10), 1'b1, 1'b0);
        end
      join
      wait_ready();
      reinit_unknown();
      stream(100);
    end
    write_reg(ADDR_FREEZE, 32'h0);
    settle_config();

    // Initialize-all racing with traffic and rst_n asserted around its last slot. The core
    // acknowledges at the last write, 17 edges after that slot, and clears two edges after
    // it samples rst_n, so with a lead of -15 or more the write must end with pslverr.
    use_sets(0, 31, 1);
    for (int k = 0; k < 13; k++) begin
      int lead[13] = '{24, 16, 8, 3, 2, 1, 0, -2, -4, -8, -16, -24, -40};
      int reset_edge;
      gen_on = 1'b1;
      cycles(40);
      fork
        command(3, 10'h0);
        begin
          @(negedge clk);
          for (int i = 0; i < 200 && model.cmd_t0 < 0; i++) @(negedge clk);
          if (model.cmd_t0 < 0) fail("initialize-all never started");
          reset_edge = model.cmd_t0 + 1023 - lead[k];
          while (edge_count < reset_edge - 1) @(negedge clk);
          rst_n = 1'b0;
          cycles(reset_width(0));
          rst_n = 1'b1;
          gen_on = 1'b0;
        end
      join
      $display("INFO rst_n %0d edges before the last initialization slot: pslverr %b", lead[k], last_command_error);
      if (lead[k] >= -15 && !last_command_error)
        fail($sformatf("initialize-all completed with OKAY although rst_n came %0d edges before its last slot", lead[k]));
      wait_ready();
      stream(150);
    end
    quiesce();

    // Freeze set 7, stream set 7 through a reset: no tap and no write for set 7
    configure(1'b1, 16'h5555, 32'h0000_0080, 20'h400);
    for (int i = 0; i < 4; i++) readback_check({5'd7, 5'(rand_range(0, 31))});
    use_sets(7, 7, 1);
    gen_nrz = NRZ_RANDOM;
    stream(100);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(reset_width(0));
    rst_n = 1'b1;
    model.lose_selector();
    wait_ready();
    model.lose_selector();
    cycles(200);
    quiesce();
    core_reset_pulse(3, 1'b0, 1'b0);
    wait_ready();
    for (int c = 0; c < 32; c++) readback_check({5'd7, 5'(c)});
    configure(1'b1, 16'h5555, 32'h0, 20'h400);
    use_sets(0, 31, 1);
    stream(200);
    quiesce();
  endtask

  task automatic test_apb_reset();
    configure(1'b1, 16'h6666, 32'h0, 20'h400);
    gen_noise = NOISE_COLORED;
    gen_sigma = 10.0;
    gen_nrz = NRZ_RANDOM;
    use_sets(16, 23, 4);

    // presetn alone in mid-traffic; the defaults turn ENABLE off once they arrive
    for (int i = 0; i < 4; i++) begin
      stream(rand_range(100, 300));
      apb_reset_pulse(rand_range(2, 6));
      check_registers();
      settle_config();
      cycles(40);
      configure(1'b1, 16'h6666, 32'h0, 20'h400);
    end
    stream(100);

    // presetn across the command handshake, with traffic showing which slots were issued
    for (int i = 0; i < 16; i++) begin
      int op = (i % 3 == 0) ? 1 : (i % 3 == 1) ? 2 : 3;
      gen_on = 1'b1;
      cycles(40);
      command_with_reset(op, {5'd5, 5'(i)}, 5.0 * i + rand_range(0, 8) * 0.3, 1'b0, rand_range(3, 6));
      cycles(60);
      model.cmd_abandon();
      settle_config();
      check_registers();
      quiesce();
      reinit_unknown();
      configure(1'b1, 16'h6666, 32'h0, 20'h400);
      stream(100);
    end

    // presetn across the configuration transfer
    for (int i = 0; i < 6; i++) begin
      gen_on = 1'b1;
      cycles(40);
      write_reg(ADDR_FREEZE, 32'h1 << (16 + i));
      #(4.0 * i + 1.0);
      apb_reset_pulse(3);
      cycles(60);
      settle_config();
      configure(1'b1, 16'h6666, 32'h0, 20'h400);
      stream(100);
    end

    // presetn during commands with no traffic
    quiesce();
    for (int i = 0; i < 4; i++) begin
      fork
        command((i % 2) ? 2 : 3, {5'd5, 5'd0});
        begin
          #(20.0 + 30.0 * i);
          apb_reset_pulse(3);
        end
      join
      model.cmd_abandon();
      settle_config();
      reinit_unknown();
    end
    configure(1'b1, 16'h6666, 32'h0, 20'h400);
    stream(300);
    quiesce();
  endtask

  task automatic test_gaps();
    configure(1'b1, 16'h5555, 32'h0, 20'h400);
    gen_noise = NOISE_COLORED;
    gen_sigma = 10.0;
    gen_nrz = NRZ_RANDOM;
    use_sets(0, 3, 1);

    // Gaps of 1 to 5 cycles after deliveries of every phase
    for (int gap = 1; gap <= 5; gap++) begin
      for (int run = 1; run <= 8; run++) begin
        gen_on = 1'b1;
        cycles(run);
        gen_on = 1'b0;
        cycles(gap);
      end
    end
    gen_on = 1'b1;
    cycles(100);

    // Random gaps, single deliveries between gaps, and resets mid-stream
    gen_gap_percent = 15;
    gen_gap_min = 1;
    gen_gap_max = 5;
    stream(2000);
    gen_gap_percent = 50;
    gen_gap_max = 2;
    stream(1000);
    gen_gap_percent = 10;
    for (int i = 0; i < 3; i++) begin
      stream(rand_range(100, 300));
      core_reset_pulse(rand_range(2, 8), 1'b1, 1'b0);
      wait_ready();
      gen_gap_percent = 0;
      stream(rand_range(100, 300));
      core_reset_streaming(rand_range(1, 8));
      gen_gap_percent = 10;
    end
    stream(500);
    gen_gap_percent = 0;
    quiesce();
  endtask

  // A random mix of traffic, configuration, commands and resets
  task automatic test_soak();
    configure(1'b1, 16'h6666, 32'h0, 20'h400);
    gen_nrz = NRZ_RANDOM;
    gen_noise = NOISE_COLORED;
    gen_sigma = 15.0;
    use_sets(0, 31, 8);
    gen_on = 1'b1;
    for (int step = 0; step < 60; step++) begin
      int choice = rand_range(0, 8);
      if (debug) $display("DEBUG soak step %0d: %0d at edge %0d", step, choice, edge_count);
      case (choice)
        0: begin
          gen_gap_percent = rand_range(1, 30);
          gen_gap_max = rand_range(1, 5);
          cycles(rand_range(50, 200));
          gen_gap_percent = 0;
        end
        1: begin
          write_reg(ADDR_FREEZE, rand32() & rand32() & rand32());
          settle_config();
          cycles(rand_range(20, 200));
        end
        2, 3: begin
          // Racing commands need an adaptation in every slot to show where they start
          if (shadow.freeze != 0) begin
            write_reg(ADDR_FREEZE, 32'h0);
            settle_config();
          end
          cycles(5);
          if (rand_range(0, 1) == 0) readback_check(10'(rand32()));
          else expect_command_ok(2, {5'(rand32()), 5'h0});
        end
        4: begin
          if (shadow.freeze != 0) begin
            write_reg(ADDR_FREEZE, 32'h0);
            settle_config();
          end
          core_reset_streaming(rand_range(1, 20));
        end
        5: begin
          gen_noise = rand_range(0, 6);
          gen_sigma = 2.0 + rand_range(0, 30);
          gen_level = rand_range(-128, 127);
          gen_nrz = rand_range(0, 2);
          if (rand_range(0, 1) == 0) use_sets(rand_range(0, 15), rand_range(16, 31), rand_range(1, 40));
          else use_sets(rand_range(0, 31), 31, 1);
          cycles(rand_range(50, 300));
        end
        6: cycles(rand_range(100, 300));
        7: begin
          apb_reset_pulse(rand_range(2, 5));
          settle_config();
          configure(1'b1, 16'h6666, 32'h0, 20'h400);
        end
        default: begin
          gen_on = 1'b0;
          cycles(rand_range(1, 40));
          gen_on = 1'b1;
        end
      endcase
    end
    quiesce();
  endtask

  // Test mode with scan_en low, where both resets bypass their synchronizers
  task automatic test_test_mode();
    bit [31:0] status;
    bit error, aborted;
    configure(1'b1, 16'h6666, 32'h0, 20'h400);
    gen_noise = NOISE_COLORED;
    gen_sigma = 10.0;
    gen_nrz = NRZ_RANDOM;
    use_sets(8, 15, 4);
    stream(400);
    readback_check({5'd9, 5'd3});
    expect_command_ok(2, {5'd12, 5'h0});
    stream(200);

    // presetn alone in mid-traffic. STEP and INIT_POWER are kept at their reset values,
    // because the defaults reach the core while slots are in flight.
    for (int i = 0; i < 3; i++) begin
      stream(rand_range(100, 300));
      apb_reset_pulse(rand_range(3, 5));
      check_registers();
      settle_config();
      cycles(40);
      configure(1'b1, 16'h6666, 32'h0, 20'h400);
    end
    stream(100);

    // rst_n alone in mid-traffic. The APB side sees the release at its next edge, so the
    // STATUS read whose setup starts with it already shows the core out of reset. The core
    // can hold its configuration again three clk cycles after that edge, so only the first
    // one or two deliveries after the release are sure to be dropped.
    for (int i = 0; i < 3; i++) begin
      int burst = rand_range(1, 2);
      stream(rand_range(100, 300));
      @(negedge clk);
      rst_n = 1'b0;
      cycles(reset_width(rand_range(1, 40)));
      fork
        begin
          rst_n = 1'b1;
          det_valid = 1'b1;
          cycles(burst - 1);
          gen_on = 1'b0;
        end
        begin
          apb_access(1'b0, ADDR_STATUS, 32'h0, status, error, aborted, 1'b1);
          if (status != 32'h2) fail($sformatf("STATUS %h in the first cycle after rst_n in test mode", status));
        end
      join
      wait_ready();
      check_registers();
    end

    // Traffic streaming on through rst_n and the rise of READY
    for (int i = 0; i < 3; i++) begin
      stream(rand_range(50, 200));
      core_reset_streaming(rand_range(1, 30));
      stream(100);
    end
    readback_check({5'd12, 5'd7});
    stream(200);
    quiesce();
  endtask

  // Reset edges, command completion, configuration order and frozen initialization

  // Times before a clock edge at which a reset pin changes, as fractions of that clock's
  // period: just before the edge, mid-cycle and just after the previous edge. At 1.25 ns
  // they are 0.002, 0.005, 0.1, 0.45, 0.8 and 1.2 ns, and at 10 ns 0.002, 0.005, 0.7,
  // 3.1, 6.4 and 9.9 ns.
  real clk_fractions[6] = '{0.0016, 0.004, 0.08, 0.36, 0.64, 0.96};
  real pclk_fractions[6] = '{0.0002, 0.0005, 0.07, 0.31, 0.64, 0.99};
  real clk_offsets[6];
  real pclk_offsets[6];

  function automatic realtime edge_time(int edge_number);
    return clk_time[edge_count & LOG_MASK] + (edge_number - edge_count) * clk_period;
  endfunction

  function automatic bit initialized(bit [57:0] word [3], bit [19:0] power);
    for (int m = 0; m < 3; m++) if (word[m] != {power, power, 18'h0}) return 1'b0;
    return 1'b1;
  endfunction

  // RB registers read back to back, checked against the model and returned
  task automatic read_rb(output bit [57:0] word [3]);
    bit [31:0] data;
    bit error, aborted;
    bit [11:0] address;
    for (int i = 0; i < 6; i++) begin
      address = 12'(ADDR_RB + 4 * i);
      apb_access(1'b0, address, 32'h0, data, error, aborted, i > 0);
      if (data !== expected_read(address))
        fail($sformatf("register %h reads %h, expected %h", address, data, expected_read(address)));
      if (i % 2 == 0) word[i / 2][31:0] = data;
      else word[i / 2][57:32] = data[25:0];
    end
  endtask

  task automatic read_context(bit [9:0] context_index, output bit [57:0] word [3]);
    expect_command_ok(1, context_index);
    read_rb(word);
  endtask

  // Readback of a context that the model lost, with no traffic, so that the slot leaves no
  // trace and the model need not place it
  task automatic read_lost_context(bit [9:0] context_index, output bit [57:0] word [3]);
    bit [31:0] data;
    bit error, aborted;
    reads_unplaced = 1'b1;
    apb_access(1'b1, ADDR_COMMAND, {14'h0, 2'd1, 6'h0, context_index}, data, error, aborted);
    reads_unplaced = 1'b0;
    if (error || aborted) fail($sformatf("readback of context %0d did not complete", context_index));
    for (int i = 0; i < 6; i++) begin
      apb_access(1'b0, 12'(ADDR_RB + 4 * i), 32'h0, data, error, aborted, 1'b1);
      shadow_rb[i] = data;
      if (i % 2 == 0) word[i / 2][31:0] = data;
      else word[i / 2][57:32] = data[25:0];
    end
  endtask

  task automatic assert_presetn();
    presetn = 1'b0;
    model.apb_reset(edge_count);
    shadow = CONFIG_RESET;
    for (int i = 0; i < 6; i++) shadow_rb[i] = '0;
    model.cfg_write(CONFIG_RESET, edge_count);
    apb_resets++;
  endtask

  // Reset synchronizer edges. A synchronizer output changes only at a rising edge of its
  // own clock, so the logic behind it reacts at a fixed edge after the pin, whatever the
  // pin's offset from that edge. Each of the four is checked at the ports.
  task automatic reset_edges();
    bit [31:0] status;
    bit [31:0] data;
    bit error, aborted, ready_seen;
    int reset_edge;

    // rst_n in clk: tap updates registered up to edge e+1 still leave, the port clears at e+2
    configure(1'b1, 16'h5555, 32'h0, 20'h400);
    gen_noise = NOISE_COLORED;
    gen_sigma = 10.0;
    gen_nrz = NRZ_RANDOM;
    use_sets(16, 23, 4);
    foreach (clk_offsets[i]) begin
      stream(60);
      @(posedge clk);
      #(clk_period - clk_offsets[i]);
      rst_n = 1'b0;
      reset_edge = edge_count + 1;
      cycles(reset_width(0));
      rst_n = 1'b1;
      gen_on = 1'b0;
      // A synchronizer that misses an edge samples rst_n one edge late
      if (missed_edges && reset_sample_edge == reset_edge + 1) reset_edge++;
      if (tap_log_valid[(reset_edge + 2) & LOG_MASK] !== 1'b1
          || tap_log_valid[(reset_edge + 3) & LOG_MASK] !== 1'b0 || tap_log_data[(reset_edge + 3) & LOG_MASK] !== '0)
        fail($sformatf("rst_n %0.3f ns before edge %0d: tap port valid %b %b after edges %0d and %0d, expected 1 0",
                       clk_offsets[i], reset_edge, tap_log_valid[(reset_edge + 2) & LOG_MASK],
                       tap_log_valid[(reset_edge + 3) & LOG_MASK], reset_edge + 1, reset_edge + 2));
      wait_ready();
    end

    // rst_n in pclk: STATUS.CORE_RESET changes two pclk edges after the pin
    foreach (pclk_offsets[i]) begin
      bit late = 1'(i % 2);
      // With +missed_edges the later read waits one more edge, for a missed one
      int waits = missed_edges ? 2 * late : late;
      @(posedge pclk);
      #(pclk_period - pclk_offsets[i]);
      rst_n = 1'b0;
      @(posedge pclk);
      repeat (waits) @(posedge pclk);
      #1;
      apb_access(1'b0, ADDR_STATUS, 32'h0, status, error, aborted, 1'b1);
      if (status[2] != late)
        fail($sformatf("rst_n %0.3f ns before a pclk edge: CORE_RESET %b in the read registered %0d edges later",
                       pclk_offsets[i], status[2], waits + 1));
      repeat (4) @(posedge pclk);
      #(pclk_period - pclk_offsets[i]);
      rst_n = 1'b1;
      @(posedge pclk);
      repeat (waits) @(posedge pclk);
      #1;
      apb_access(1'b0, ADDR_STATUS, 32'h0, status, error, aborted, 1'b1);
      if (status[2] != !late)
        fail($sformatf("rst_n release %0.3f ns before a pclk edge: CORE_RESET %b in the read registered %0d edges later",
                       pclk_offsets[i], status[2], waits + 1));
      wait_ready();
    end

    // presetn in pclk: a read registered at the first edge after the pin still completes, and
    // an access set up as presetn rises waits exactly one cycle
    foreach (pclk_offsets[i]) begin
      bit [31:0] freeze = 32'h0001_0000 << i;
      write_reg(ADDR_FREEZE, freeze);
      settle_config();
      @(posedge pclk);
      #(pclk_period - pclk_offsets[i]);
      assert_presetn();
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = ADDR_FREEZE;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      @(negedge pclk);
      ready_seen = apb_pready;
      data = apb_prdata;
      @(posedge pclk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (ready_seen !== 1'b1 || data !== freeze)
        fail($sformatf("presetn %0.3f ns before a pclk edge: read of FREEZE at the next edge gave ready %b data %h",
                       pclk_offsets[i], ready_seen, data));
      @(posedge pclk);
      #(pclk_period - pclk_offsets[i]);
      presetn = 1'b1;
      @(posedge pclk);
      #1;
      allow_waits = 1'b1;
      apb_access(1'b0, ADDR_STATUS, 32'h0, status, error, aborted, 1'b1);
      allow_waits = 1'b0;
      if (last_wait_states != 1 && !(missed_edges && last_wait_states == 2))
        fail($sformatf("presetn release %0.3f ns before a pclk edge: %0d wait states, expected 1",
                       pclk_offsets[i], last_wait_states));
      settle_config();
      configure(1'b1, 16'h5555, 32'h0, 20'h400);
    end

    // presetn in clk: the last command slot is the one arbitrated at edge e+1
    for (int i = 0; i < 4; i++) begin
      quiesce();
      fork
        command(3, 10'h0);
        begin
          cycles(150);
          @(posedge clk);
          #(clk_period - clk_offsets[i]);
          assert_presetn();
          reset_edge = edge_count + 1;
          repeat (4) @(negedge pclk);
          #2;
          presetn = 1'b1;
        end
      join
      cycles(60);
      // A missed edge lets one more slot through
      if (missed_edges && tap_log_valid[(reset_edge + 21) & LOG_MASK] === 1'b1) reset_edge++;
      if (tap_log_valid[(reset_edge + 20) & LOG_MASK] !== 1'b1
          || tap_log_valid[(reset_edge + 21) & LOG_MASK] !== 1'b0)
        fail($sformatf("presetn %0.3f ns before edge %0d: initialization taps %b %b at edges %0d and %0d, expected 1 0",
                       clk_offsets[i], reset_edge, tap_log_valid[(reset_edge + 20) & LOG_MASK],
                       tap_log_valid[(reset_edge + 21) & LOG_MASK], reset_edge + 20, reset_edge + 21));
      model.cmd_abandon();
      settle_config();
      reinit_unknown();
      configure(1'b1, 16'h5555, 32'h0, 20'h400);
    end
  endtask

  // Command with rst_n sampled low first at edge (last slot + position). The first slot is
  // predicted from the request, raised at the second pclk edge of the transfer and seen by
  // the core three clk edges later. Once the tap stream shows the slots, the model's
  // placement replaces the prediction.
  task automatic command_reset_trial(int op, bit [9:0] context_index, int position, real before_ns,
                                     output bit okay, output int seen_position, output int first);
    int slots = (op == 1) ? 1 : (op == 2) ? 32 : 1024;
    fork
      command(op, context_index);
      begin
        realtime request_time, fall_time;
        wait (apb_psel === 1'b1);
        request_time = pclk_rise_time[(pclk_rises - 1) & 63] + 2.0 * pclk_period;
        #0.01;
        first = edge_count;
        while (edge_time(first) <= request_time) first++;
        fall_time = edge_time(first + slots - 1 + position) - before_ns;
        if (fall_time > $realtime) #(fall_time - $realtime);
        rst_n = 1'b0;
        cycles(reset_width(0));
        rst_n = 1'b1;
        gen_on = 1'b0;
      end
    join
    okay = !last_command_error && !last_command_aborted;
    if (model.cmd_placed) first = model.cmd_t0;
    seen_position = reset_sample_edge - (first + slots - 1);
    if (debug) $display("DEBUG op %0d position %0d aimed, %0d seen, placed %b: %s", op, position, seen_position,
                        model.cmd_placed, okay ? "OKAY" : "PSLVERR");

    // The core acknowledges at the last write (or the capture) at edge t+17, and rst_n
    // sampled at edge e clears the acknowledge at e+2
    if (okay && model.cmd_placed && seen_position < 16)
      fail($sformatf("COMMAND op %0d completed with OKAY although rst_n was sampled %0d edges after its last slot",
                     op, seen_position));
  endtask

  // rst_n while initialization and adaptation slots pass the merge stage: every context
  // keeps its word or takes the whole new one, in all three stages
  task automatic reset_in_flight();
    bit [19:0] powers[2] = '{20'h01234, 20'h02345};
    int positions[6] = '{-44, -36, -26, -18, -8, 4};
    bit [4:0] target_set = 5'd9;
    bit [57:0] word [3];
    bit okay;
    int seen, first, checked;
    configure(1'b1, 16'h5555, 32'h0, powers[1]);
    quiesce();
    expect_command_ok(2, {target_set, 5'd0});
    use_sets(16, 23, 1);
    foreach (positions[i]) begin
      bit [19:0] power = powers[i % 2];
      bit [19:0] previous = powers[(i + 1) % 2];
      bit [9:0] contexts[$];
      int cut;
      configure(1'b1, 16'h5555, 32'h0, power);
      gen_on = 1'b1;
      cycles(30);
      command_reset_trial(2, {target_set, 5'd0}, positions[i], clk_offsets[i], okay, seen, first);

      // Contexts whose slots were between read and write at the reset
      cut = reset_sample_edge;
      for (int t = cut - 19; t <= cut + 1; t++) begin
        int r = t & 63;
        bit [9:0] c = model.rec_context[r];
        bit listed = 1'b0;
        foreach (contexts[j]) if (contexts[j] == c) listed = 1'b1;
        if (model.rec_edge[r] == t && model.rec_adapt[r] && !model.unknown[c] && !listed) contexts.push_back(c);
      end
      for (int c = 0; c < 32; c++)
        if (c == 0 || c == 31 || (first + c >= cut - 20 && first + c <= cut - 10)) contexts.push_back({target_set, 5'(c)});
      wait_ready();
      checked = 0;
      foreach (contexts[j]) begin
        bit lost = model.unknown[contexts[j]];
        if (lost && contexts[j][9:5] != target_set) continue;
        checked++;
        if (lost) read_lost_context(contexts[j], word);
        else read_context(contexts[j], word);
        if (contexts[j][9:5] == target_set && !initialized(word, power) && !initialized(word, previous))
          fail($sformatf("rst_n at position %0d: context %0d holds %h %h %h, neither initial word whole",
                         seen, contexts[j], word[0], word[1], word[2]));
        if (lost) model.learn(contexts[j], word);
      end
      $display("INFO rst_n at position %0d of initialize-set under traffic: %s, %0d contexts read back",
               seen, okay ? "OKAY" : "pslverr", checked);
      expect_command_ok(2, {target_set, 5'd0});
      reinit_unknown();
    end
  endtask

  // Configuration writes and a command with no idle cycle between the transfers
  task automatic configuration_then_command();
    bit [57:0] first_word [3], second_word [3];
    bit [9:0] target = {5'd5, 5'd31};
    int step_edge;
    configure(1'b1, 16'h5555, 32'h0, 20'h400);
    gen_noise = NOISE_COLORED;
    gen_sigma = 15.0;
    gen_nrz = NRZ_ONE;
    use_sets(5, 5, 1);
    stream(200);

    // A new MU reaches slots in flight in some stages only, so the noise is zero around the
    // edge that loads it: every coefficient step is then 0 whatever MU is, and LAMBDA stays.
    // From 20 edges after the STEP write the core surely holds it.
    gen_noise = NOISE_ZERO;
    cycles(4);
    write_reg(ADDR_STEP, 32'h0000_5444);
    step_edge = edge_count;
    model.cfg_taken(step_edge + 22);
    fork
      begin
        while (edge_count < step_edge + 20) @(negedge clk);
        gen_noise = NOISE_COLORED;
      end
      begin
        write_reg(ADDR_FREEZE, 32'h0000_0020, 1'b1);
        command(1, target, 1'b1);
      end
    join
    if (last_command_error || last_command_aborted) fail("readback after STEP and FREEZE did not complete");
    read_rb(first_word);
    stream(400);
    read_context(target, second_word);
    if (first_word != second_word)
      fail($sformatf("set 5 frozen before the readback, yet context %0d changed from %h %h %h to %h %h %h", target,
                     first_word[0], first_word[1], first_word[2], second_word[0], second_word[1], second_word[2]));
    write_reg(ADDR_FREEZE, 32'h0);
    settle_config();

    // INIT_POWER, then an initialize-set at once
    use_sets(6, 6, 1);
    gen_nrz = NRZ_RANDOM;
    stream(50);
    for (int i = 0; i < 2; i++) begin
      bit [19:0] power = 20'h0ABCD + 20'(i * 20'h11111);
      write_reg(ADDR_INIT_POWER, {12'h0, power});
      command(2, {5'd7, 5'd0}, 1'b1);
      if (last_command_error || last_command_aborted) fail("initialize-set after INIT_POWER did not complete");
      for (int c = 0; c < 32; c += 31) begin
        read_context({5'd7, 5'(c)}, second_word);
        if (!initialized(second_word, power))
          fail($sformatf("initialize-set right after INIT_POWER %h: context %0d holds %h %h %h", power, {5'd7, 5'(c)},
                         second_word[0], second_word[1], second_word[2]));
      end
    end
    quiesce();
  endtask

  // rst_n across the end of each command: OKAY means the command finished
  task automatic reset_during_commands();
    bit [19:0] powers[2] = '{20'h03456, 20'h04567};
    bit [4:0] target_set = 5'd11;
    bit [57:0] word [3], target_word [3], rb_word [3];
    bit okay;
    int seen, first, trials, okay_count, okay_from, okay_to;

    // Initialize-set, every edge from 40 before its last slot to 26 after, then every other
    // edge until the transfer has ended
    trials = 0;
    okay_count = 0;
    okay_from = 1000;
    okay_to = -1000;
    configure(1'b1, 16'h5555, 32'h0, powers[1]);
    quiesce();
    expect_command_ok(2, {target_set, 5'd0});
    use_sets(16, 23, 1);
    for (int position = -40; position <= 44; position += (position < 26) ? 1 : 2) begin
      bit [19:0] power = powers[trials % 2];
      configure(1'b1, 16'h5555, 32'h0, power);
      gen_on = 1'b1;
      cycles(20);
      command_reset_trial(2, {target_set, 5'd0}, position, clk_offsets[trials % 6], okay, seen, first);
      trials++;
      wait_ready();
      if (okay) begin
        okay_count++;
        if (seen < okay_from) okay_from = seen;
        if (seen > okay_to) okay_to = seen;
        for (int c = 0; c < 32; c++) begin
          read_context({target_set, 5'(c)}, word);
          if (!initialized(word, power))
            fail($sformatf("initialize-set OKAY with rst_n at position %0d, but context %0d holds %h %h %h", seen,
                           {target_set, 5'(c)}, word[0], word[1], word[2]));
        end
      end
      else expect_command_ok(2, {target_set, 5'd0});
      reinit_unknown();
    end
    $display("INFO rst_n across initialize-set: %0d trials, %0d OKAY (positions %0d to %0d), %0d pslverr",
             trials, okay_count, okay_from, okay_to, trials - okay_count);

    // Initialize-all at a few positions, with no traffic so that every context keeps its word
    // after the command. The contexts written last and a sample of the others are read back.
    trials = 0;
    okay_count = 0;
    for (int i = 0; i < 5; i++) begin
      int positions[5] = '{-20, 0, 15, 18, 24};
      bit [19:0] power = powers[i % 2];
      configure(1'b1, 16'h5555, 32'h0, powers[(i + 1) % 2]);
      expect_command_ok(3, 10'h0);
      configure(1'b1, 16'h5555, 32'h0, power);
      command_reset_trial(3, 10'h0, positions[i], clk_offsets[i], okay, seen, first);
      trials++;
      wait_ready();
      $display("INFO rst_n at position %0d of initialize-all: %s", seen, okay ? "OKAY" : "pslverr");
      if (okay) begin
        okay_count++;
        for (int j = 0; j < 40; j++) begin
          bit [9:0] c = (j < 32) ? 10'(1023 - j) : 10'(rand32());
          read_context(c, word);
          if (!initialized(word, power))
            fail($sformatf("initialize-all OKAY with rst_n at position %0d, but context %0d holds %h %h %h", seen, c,
                           word[0], word[1], word[2]));
        end
      end
    end
    $display("INFO rst_n across initialize-all: %0d trials, %0d OKAY, %0d pslverr", trials, okay_count,
             trials - okay_count);

    // Readback of a context whose word differs from the one in RB: OKAY means RB holds it,
    // pslverr means RB kept its old value
    for (int i = 1; i >= 0; i--) begin
      configure(1'b1, 16'h5555, 32'h0, powers[i]);
      expect_command_ok(2, {5'(12 + i), 5'd0});
    end
    read_context({5'd12, 5'd7}, target_word);
    rb_word = target_word;
    trials = 0;
    okay_count = 0;
    okay_from = 1000;
    okay_to = -1000;
    for (int position = -12; position <= 44; position += (position < 26) ? 1 : 2) begin
      if (rb_word == target_word) begin
        read_context({5'd13, 5'd8}, word);
        rb_word = word;
      end
      gen_on = 1'b1;
      cycles(20);
      command_reset_trial(1, {5'd12, 5'd7}, position, clk_offsets[trials % 6], okay, seen, first);
      trials++;
      wait_ready();
      read_rb(word);
      if (okay) begin
        okay_count++;
        if (seen < okay_from) okay_from = seen;
        if (seen > okay_to) okay_to = seen;
        if (word != target_word) fail($sformatf("readback OKAY with rst_n at position %0d, but RB hold %h %h %h",
                                                seen, word[0], word[1], word[2]));
      end
      else if (word != rb_word)
        fail($sformatf("readback ended with pslverr at position %0d, but RB changed to %h %h %h", seen, word[0],
                       word[1], word[2]));
      rb_word = word;
      reinit_unknown();
    end
    $display("INFO rst_n across readback: %0d trials, %0d OKAY (positions %0d to %0d), %0d pslverr",
             trials, okay_count, okay_from, okay_to, trials - okay_count);
  endtask

  // Initialization of a frozen set: zero taps for every context, and none for a readback
  task automatic frozen_initialization();
    bit [57:0] word [3];
    bit [35:0] taps;
    int start, updates, gaps, nonzero, last;
    configure(1'b1, 16'h5555, 32'h0, 20'h400);
    gen_noise = NOISE_COLORED;
    gen_sigma = 15.0;
    gen_nrz = NRZ_RANDOM;
    use_sets(3, 3, 1);
    stream(400);
    nonzero = 0;
    for (int c = 0; c < 32; c++) if (tap_table[{5'd3, 5'(c)}] != '0) nonzero++;
    if (nonzero < 16) fail($sformatf("only %0d contexts of set 3 have nonzero taps after adaptation", nonzero));
    write_reg(ADDR_FREEZE, 32'h0000_0008);
    settle_config();

    // Set 4 adapts in every slot, so the stream has no gap unless a slot sends nothing
    use_sets(4, 4, 1);
    cycles(40);
    start = edge_count;
    expect_command_ok(2, {5'd3, 5'd0});
    cycles(LATENCY + 4);
    updates = 0;
    gaps = 0;
    last = -1;
    for (int e = start + 1; e <= edge_count; e++) begin
      bit [45:0] data = tap_log_data[e & LOG_MASK];
      if (!tap_log_valid[e & LOG_MASK]) gaps++;
      else if (data[9:5] == 5'd3) begin
        if (data[45:10] != '0 || data[4:0] != 5'(updates) || (updates > 0 && e != last + 1))
          fail($sformatf("tap update %h at edge %0d during the initialization of frozen set 3", data, e));
        updates++;
        last = e;
      end
    end
    if (updates != 32 || gaps != 0)
      fail($sformatf("initialization of frozen set 3: %0d tap updates for set 3 and %0d missing updates", updates, gaps));
    for (int c = 0; c < 32; c++) begin
      start = edge_count;
      read_context({5'd3, 5'(c)}, word);
      taps = step_up(longint'($signed(word[0][17:0])), longint'($signed(word[1][17:0])),
                     longint'($signed(word[2][17:0])));
      if (tap_table[{5'd3, 5'(c)}] != taps || taps != '0)
        fail($sformatf("context %0d: detector table holds %h, its coefficients give %h", {5'd3, 5'(c)},
                       tap_table[{5'd3, 5'(c)}], taps));

      // The readback slot took one adaptation's place and sent nothing
      if (c == 0) begin
        cycles(LATENCY + 4);
        gaps = 0;
        for (int e = start + 1; e <= edge_count; e++) begin
          bit [45:0] data = tap_log_data[e & LOG_MASK];
          if (!tap_log_valid[e & LOG_MASK]) gaps++;
          else if (data[9:5] != 5'd4) fail($sformatf("tap update %h at edge %0d during a readback", data, e));
        end
        if (gaps != 1) fail($sformatf("%0d missing tap updates around one readback slot", gaps));
      end
    end
    write_reg(ADDR_FREEZE, 32'h0);
    settle_config();
    quiesce();
  endtask

  // Adaptations of context {8, 0} on zero noise send the zero taps that the first slot of
  // an initialization of set 8 sends, so only the next slot shows where the command began
  task automatic initialization_among_zero_taps();
    configure(1'b1, 16'h5555, 32'h0, 20'h400);
    quiesce();
    expect_command_ok(2, {5'd8, 5'd0});
    gen_noise = NOISE_ZERO;
    gen_nrz = NRZ_ZERO;
    use_sets(8, 8, 1);
    stream(40);
    for (int i = 0; i < 3; i++) begin
      expect_command_ok(2, {5'd8, 5'd0});
      cycles(rand_range(20, 40));
    end
    quiesce();
    readback_check({5'd8, 5'd0});
    readback_check({5'd8, 5'd1});
  endtask

  task automatic test_review();
    initialization_among_zero_taps();
    reset_edges();
    configuration_then_command();
    frozen_initialization();
    reset_in_flight();
    reset_during_commands();
  endtask

  // Watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin : main
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    debug = $test$plusargs("debug");
    missed_edges = $test$plusargs("missed_edges");
    model.debug = debug;
    if ($value$plusargs("period_ns=%f", clk_period)) ;
    if (clk_period < CLK_PERIOD_MIN || clk_period > CLK_PERIOD_MAX) begin
      $display("BENCH FAIL clk period %0.3f ns is outside the %0.3f to %0.3f ns that this bench serves", clk_period,
               CLK_PERIOD_MIN, CLK_PERIOD_MAX);
      $finish;
      // A simulator may run on to the end of the time step after $finish
      wait (1'b0);
    end
    rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < 8; i++) void'(rand32());
    if (test_name != "workload") pclk_period = 10.0 + 0.01 * (seed % 7 - 3);
    pclk_offset = 0.37 + 0.53 * (seed % 5);
    foreach (clk_offsets[i]) clk_offsets[i] = clk_fractions[i] * clk_period;
    foreach (pclk_offsets[i]) pclk_offsets[i] = pclk_fractions[i] * pclk_period;
    for (int i = 0; i < 6; i++) shadow_rb[i] = '0;
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      model.reset_delay = 0;
    end
    $display("INFO test %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_period, pclk_period);
    if (self_test() != 0) fail("reference model fails its hand-worked cases");

    // Delays round to 1 ps, so the low phase takes the rounded half period and the high phase
    // the rest, which keeps every rising edge on the exact period (1.111 ns, for example)
    clk_low_phase = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(clk_low_phase) clk = 1'b1;
        #(clk_period - clk_low_phase) clk = 1'b0;
      end
      begin
        #(pclk_offset);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none

    start_up();
    case (test_name)
      "workload": test_workload();
      "hazards": test_hazards();
      "rw_sweep": test_rw_sweep();
      "arithmetic": test_arithmetic();
      "registers": test_registers();
      "commands": test_commands();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "gaps": test_gaps();
      "soak": test_soak();
      "test_mode": test_test_mode();
      "review": test_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(40);
    finish_run();
  end

endmodule
