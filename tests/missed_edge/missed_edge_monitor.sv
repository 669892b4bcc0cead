// Counting monitors of the missed-edge check, bound into the design

// Last stage-1 macro write, for the command monitor
package missed_edge_pkg;

  realtime write_time = -1.0;
  bit [9:0] write_context = '0;
  bit [63:0] write_data = '0;

  // Bank of a stage-1 macro from its instance path, or -1 for the other stages
  function automatic int stage1_bank(string path);
    string key = "g_stage[0].g_bank[";
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) return path[i + key.len()] - "0";
    return -1;
  endfunction

endpackage

// Latency of one synchronizer in destination edges, from a change of d to q taking it.
// A reset synchronizer in test mode passes the pin at once (latency 0).
module missed_edge_sync_monitor (
  input logic clk,
  input logic d,
  input logic q,
  input logic bypass
);

  int bypassed = 0;
  int two = 0;
  int three = 0;
  int other = 0;
  int short_pulses = 0;
  bit pending = 1'b0;
  bit pending_bypass = 1'b0;
  logic target = 1'bx;
  int edges = 0;

  always @(posedge clk) if (pending) edges++;

  // A pulse that ends before q has followed it is counted as short, and q staying where it
  // was is no latency
  always @(d or q) begin
    if (d !== target) begin
      if (pending) short_pulses++;
      pending = !$isunknown(d) && !$isunknown(target) && !(pending && q === d);
      pending_bypass = bypass;
      target = d;
      edges = 0;
    end
    if (pending && q === target) begin
      pending = 1'b0;
      if (pending_bypass && edges == 0) bypassed++;
      else if (!pending_bypass && edges == 2) two++;
      else if (!pending_bypass && edges == 3) three++;
      else begin
        other++;
        $display("MISSED-EDGE odd %m latency=%0d bypass=%0d t=%0t", edges, pending_bypass, $time);
      end
    end
  end

  final $display("MISSED-EDGE sync %m bypass=%0d two=%0d three=%0d other=%0d short=%0d", bypassed, two, three,
                 other, short_pulses);

endmodule

// Stage-1 macro writes into the package
module missed_edge_write_monitor (
  input logic        wclk,
  input logic        wen_in,
  input logic [6:0]  waddr_in,
  input logic [63:0] wdata_in
);

  int bank;

  initial bank = missed_edge_pkg::stage1_bank($sformatf("%m"));

  always @(posedge wclk) begin
    if (bank >= 0 && wen_in === 1'b1) begin
      missed_edge_pkg::write_time = $realtime;
      missed_edge_pkg::write_context = {3'(bank), waddr_in};
      missed_edge_pkg::write_data = wdata_in;
    end
  end

endmodule

// COMMAND writes at the ports. A command has finished when its readback word passed the
// merge stage or its last initialization word reached the stage-1 macro, while the write
// waited. A command whose write ended with pslverr must not finish later either. For a
// write across a fall of rst_n the pclk edges count from the fall (P1 is the first), and
// the monitor reports the edge that ended the write, its response and the first edge at
// which the APB side saw the core reset.
module missed_edge_command_monitor (
  input logic        clk,
  input logic        pclk,
  input logic        rst_n,
  input logic        presetn,
  input logic        test_mode,
  input logic        apb_reset_n,
  input logic        core_reset_n,
  input logic        core_reset_pclk_n,
  input logic        apb_psel,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic        mrg_valid,
  input logic [1:0]  mrg_kind,
  input logic [9:0]  mrg_context,
  input logic [19:0] cfg_init_power
);

  localparam bit [9:0] COMMAND_WORD = 10'h004;

  // Write in progress
  bit waiting = 1'b0;
  bit [1:0] op;
  bit [9:0] last_context;
  bit finished;
  bit across = 1'b0;
  bit setup_fall = 1'b0;

  // Write across a fall of rst_n
  bit record_open = 1'b0;
  bit record_bound;
  bit record_ended;
  bit record_test;
  bit [1:0] record_op;
  bit record_okay;
  bit record_finished;
  int edges;
  int seen_edge;
  int accept_edge;
  int end_edge;

  // Command of the last write that ended with pslverr, until the next write is taken. A core
  // reset clears the command's slots long before the error.
  bit late_watch = 1'b0;
  bit [1:0] late_op;
  bit [9:0] late_context;

  // Writes without a reset across them
  int plain_okay = 0;
  int plain_error = 0;
  int plain_wrong = 0;
  int aborted = 0;

  // Core-side edge sample
  realtime clk_edge_time = -1.0;
  bit [19:0] init_power;

  // The bench places the core reset by the synchronizer's output
  always @(core_reset_n) npa_tb.core_reset_passed_n = core_reset_n;

  function automatic string response_name(bit okay);
    return okay ? "OKAY" : "pslverr";
  endfunction

  function automatic void report();
    string margin = record_okay ? $sformatf("%0d", seen_edge + 4 - end_edge) : "-";
    $display("MISSED-EDGE command op=%0d mode=%s response=%s finished=%0d refused=%0d end=%0d seen=%0d margin=%s",
             record_op, record_test ? "test" : "func", response_name(record_okay), record_finished,
             end_edge == accept_edge, end_edge, seen_edge, margin);
    record_open = 1'b0;
  endfunction

  always @(negedge rst_n) begin
    if (!record_open && apb_pready !== 1'b1
        && (waiting || (apb_psel && apb_pwrite && apb_paddr[11:2] == COMMAND_WORD))) begin
      record_open = 1'b1;
      record_bound = waiting;
      record_ended = 1'b0;
      record_test = test_mode;
      edges = 0;
      seen_edge = -1;
      accept_edge = -1;
      end_edge = -1;
      across = waiting;
      setup_fall = !waiting;
    end
  end

  always @(posedge pclk) begin
    if (record_open) begin
      edges++;
      if (seen_edge < 0 && !core_reset_pclk_n) seen_edge = edges;
      if (record_ended && seen_edge >= 0) report();
      else if (edges > 16) begin
        if (record_bound) $display("MISSED-EDGE lost op=%0d: no end or no CORE_RESET in 16 pclk edges after rst_n fell", op);
        record_open = 1'b0;
        across = 1'b0;
      end
    end

    // The APB side takes a write in its setup phase
    if (!waiting && apb_reset_n && apb_psel && apb_pwrite && apb_paddr[11:2] == COMMAND_WORD && !apb_pready) begin
      waiting = 1'b1;
      op = apb_pwdata[17:16];
      case (op)
        2'd2: last_context = {apb_pwdata[9:5], 5'd31};
        2'd3: last_context = 10'h3FF;
        default: last_context = apb_pwdata[9:0];
      endcase
      finished = 1'b0;
      late_watch = 1'b0;
      across = record_open && setup_fall;
      if (across) begin
        record_bound = 1'b1;
        accept_edge = edges;
      end
      setup_fall = 1'b0;
    end
  end

  always @(negedge pclk) begin
    if (!presetn) late_watch = 1'b0;
    if (waiting && !presetn) begin
      waiting = 1'b0;
      if (across) record_open = 1'b0;
      across = 1'b0;
      aborted++;
    end
    else if (waiting && apb_pready === 1'b1) begin
      automatic bit okay = apb_pslverr !== 1'b1;
      waiting = 1'b0;
      late_watch = !okay && !finished && op != 2'd0;
      late_op = op;
      late_context = last_context;
      if (across) begin
        across = 1'b0;
        record_op = op;
        record_okay = okay;
        record_finished = finished;
        record_ended = 1'b1;
        end_edge = edges;
        if (seen_edge >= 0) report();
      end
      else if (okay != finished) begin
        plain_wrong++;
        $display("MISSED-EDGE wrong op=%0d response=%s finished=%0d t=%0t", op, response_name(okay), finished, $time);
      end
      else if (okay) plain_okay++;
      else plain_error++;
    end
  end

  function automatic void finished_late();
    $display("MISSED-EDGE wrong op=%0d finished after its write ended with pslverr t=%0t", late_op, $time);
    late_watch = 1'b0;
  endfunction

  // Readback capture and last initialization write
  always @(posedge clk) begin
    clk_edge_time = $realtime;
    init_power = cfg_init_power;
    if (mrg_valid && mrg_kind == 2'd1) begin
      if (waiting && op == 2'd1 && mrg_context == last_context) finished = 1'b1;
      if (late_watch && late_op == 2'd1 && mrg_context == late_context) finished_late();
    end
  end

  always @(negedge clk) begin
    automatic bit initial_word = missed_edge_pkg::write_data == {6'h0, init_power, init_power, 18'h0};
    if (missed_edge_pkg::write_time == clk_edge_time && initial_word) begin
      if (waiting && op >= 2'd2 && missed_edge_pkg::write_context == last_context) finished = 1'b1;
      if (late_watch && late_op >= 2'd2 && missed_edge_pkg::write_context == late_context) finished_late();
    end
  end

  final begin
    if (waiting || (record_open && record_bound))
      $display("MISSED-EDGE lost op=%0d: the write was still open at the end of the run", op);
    $display("MISSED-EDGE commands without reset: okay=%0d pslverr=%0d wrong=%0d aborted=%0d", plain_okay,
             plain_error, plain_wrong, aborted);
  end

endmodule

bind npa_sync missed_edge_sync_monitor u_missed_edge_monitor (
  .clk    (clk),
  .d      (d),
  .q      (q),
  .bypass (1'b0)
);

bind npa_reset_sync missed_edge_sync_monitor u_missed_edge_monitor (
  .clk    (clk),
  .d      (rst_n),
  .q      (rst_n_sync),
  .bypass (test_mode)
);

bind fakeregfile_128x64 missed_edge_write_monitor u_missed_edge_monitor (
  .wclk     (wclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in),
  .wdata_in (wdata_in)
);

bind npa missed_edge_command_monitor u_missed_edge_monitor (
  .clk               (clk),
  .pclk              (pclk),
  .rst_n             (rst_n),
  .presetn           (presetn),
  .test_mode         (test_mode),
  .apb_reset_n       (apb_rst_n),
  .core_reset_n      (core_rst_n),
  .core_reset_pclk_n (core_rst_pclk_n),
  .apb_psel          (apb_psel),
  .apb_pwrite        (apb_pwrite),
  .apb_paddr         (apb_paddr),
  .apb_pwdata        (apb_pwdata),
  .apb_pready        (apb_pready),
  .apb_pslverr       (apb_pslverr),
  .mrg_valid         (mrg_valid),
  .mrg_kind          (mrg_kind),
  .mrg_context       (mrg_context),
  .cfg_init_power    (cfg_init_power)
);
