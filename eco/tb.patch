diff --git a/tb/models/fakeregfile_128x64.sv b/tb/models/fakeregfile_128x64.sv
index 4ae517e..065080d 100644
--- a/tb/models/fakeregfile_128x64.sv
+++ b/tb/models/fakeregfile_128x64.sv
@@ -2,12 +2,16 @@
 /* verilator lint_off BLKSEQ */
 /* verilator lint_off PROCASSINIT */
 
-// Reads and read-write collisions of all instances, for the testbench. They are kept
-// in a package because the instance names differ between the RTL and the netlists.
+// Reads, writes and read-write collisions of all instances, for the testbench. They are
+// kept in a package because the instance names differ between the RTL and the netlists.
+// The data of the last eight writes sit in a ring indexed by the write count.
 package fakeregfile_128x64_pkg;
   int unsigned reads = 0;
   bit [127:0]  words_read = '0;
   int unsigned collisions = 0;
+  int unsigned writes = 0;
+  bit [127:0]  words_written = '0;
+  bit [63:0]   data_written [8];
 endpackage
 
 module fakeregfile_128x64 (
@@ -51,6 +55,9 @@ module fakeregfile_128x64 (
   always @(posedge wclk) begin
     if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
       memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+      fakeregfile_128x64_pkg::data_written[fakeregfile_128x64_pkg::writes % 8] = wdata_in;
+      fakeregfile_128x64_pkg::writes++;
+      fakeregfile_128x64_pkg::words_written[waddr_in] = 1'b1;
       write_done = 1'b1;
       write_time = $time;
       write_word = waddr_in;
diff --git a/tb/npa_model.sv b/tb/npa_model.sv
index a8e2f74..2d0c631 100644
--- a/tb/npa_model.sv
+++ b/tb/npa_model.sv
@@ -260,7 +260,7 @@ package npa_model_pkg;
     int cmd_cut_edge;
     bit cmd_blind;
     bit cmd_placed;
-    bit cmd_cut_by_reset;
+    int cmd_reset_edge;
     int cmd_maybe_start;
     int cmd_config_mark;
     word_t rb_word[3];
@@ -341,7 +341,7 @@ package npa_model_pkg;
       cmd_cut_edge = -1;
       cmd_blind = 1'b0;
       cmd_placed = 1'b0;
-      cmd_cut_by_reset = 1'b0;
+      cmd_reset_edge = -1;
       cmd_maybe_start = -1;
       for (int m = 0; m < 3; m++) rb_word[m] = '0;
       rb_valid = 1'b0;
@@ -782,7 +782,7 @@ package npa_model_pkg;
         rb_valid = 1'b1;
       end
       if (cmd_pending) doubt_command();
-      if (cmd_active) cmd_cut_by_reset = 1'b1;
+      if (cmd_reset_edge < 0) cmd_reset_edge = e;
       cmd_pending = 1'b0;
       cmd_active = 1'b0;
 
@@ -848,7 +848,7 @@ package npa_model_pkg;
       cmd_cut_edge = -1;
       cmd_blind = 1'b0;
       cmd_placed = 1'b0;
-      cmd_cut_by_reset = 1'b0;
+      cmd_reset_edge = -1;
       cmd_maybe_start = -1;
       cmd_config_mark = cfg_written;
       rb_valid = 1'b0;
@@ -861,13 +861,21 @@ package npa_model_pkg;
       return cmd_t0 + cmd_total - 1 + WRITE_EDGE;
     endfunction
 
+    // A placed command has finished when its last write or the readback capture comes no
+    // later than the edge at which a core reset clears the core: 1 finished, 0 cut, -1 unknown
+    function int cmd_finished();
+      if (!cmd_placed) return -1;
+      return (cmd_reset_edge < 0 || cmd_ack_edge() <= cmd_reset_edge) ? 1 : 0;
+    endfunction
+
     // APB completion of a command at edge e; returns 0 when the model cannot place it
     function bit cmd_complete(int e);
       if (cmd_placed) begin
         if (cmd_active)
           fail($sformatf("edge %0d: command completed with OKAY after %0d of its %0d slots", e, cmd_count, cmd_total));
-        if (cmd_cut_by_reset)
-          fail($sformatf("edge %0d: command completed with OKAY although rst_n dropped some of its writes", e));
+        if (cmd_finished() == 0)
+          fail($sformatf("edge %0d: command completed with OKAY, but rst_n cleared the core at edge %0d, before its end at %0d",
+                         e, cmd_reset_edge, cmd_ack_edge()));
         while (cfg_queue.size() > 0) take_config();
         return 1'b1;
       end
@@ -912,6 +920,13 @@ package npa_model_pkg;
       return 1'b1;
     endfunction
 
+    // APB completion with pslverr at edge e, which a core reset gives only to a command that
+    // it kept from finishing
+    function void cmd_error(int e);
+      if (cmd_finished() == 1)
+        fail($sformatf("edge %0d: command ended with pslverr although it finished at edge %0d", e, cmd_ack_edge()));
+    endfunction
+
     // Initialization slots the model could not place: targets not already holding the
     // initial word become unknown, together with any write of theirs still in flight
     function void doubt_command();
diff --git a/tb/npa_request_rule.sv b/tb/npa_request_rule.sv
new file mode 100644
index 0000000..7872d40
--- /dev/null
+++ b/tb/npa_request_rule.sv
@@ -0,0 +1,36 @@
+// Command request rule of the APB half: no request while CORE_RESET is high or the count runs
+`timescale 1ns/1ps
+
+module npa_request_rule (
+  input logic       pclk,
+  input logic       core_rst_n_sync,
+  input logic       cmd_req,
+  input logic [2:0] reset_wait
+);
+
+  // Values just before the previous pclk edge
+  logic       request_before = 1'b0;
+  logic       core_reset_before = 1'b0;
+  logic [2:0] wait_before = '0;
+  realtime    edge_before = 0.0;
+
+  // The flops of npa_apb_regs change after this block has read them, so cmd_req here holds
+  // what the previous edge gave it
+  always @(posedge pclk) begin
+    if (cmd_req === 1'b1 && request_before === 1'b0 && (core_reset_before === 1'b1 || wait_before != 3'd0))
+      $error("cmd_req rose at the pclk edge at %0.3f ns with CORE_RESET %b and reset_wait %0d just before it",
+             edge_before, core_reset_before, wait_before);
+    request_before <= cmd_req;
+    core_reset_before <= !core_rst_n_sync;
+    wait_before <= reset_wait;
+    edge_before <= $realtime;
+  end
+
+endmodule
+
+bind npa_apb_regs npa_request_rule u_request_rule (
+  .pclk           (pclk),
+  .core_rst_n_sync(core_rst_n_sync),
+  .cmd_req        (cmd_req),
+  .reset_wait     (reset_wait)
+);
diff --git a/tb/npa_tb.sv b/tb/npa_tb.sv
index f384027..de0cdd8 100644
--- a/tb/npa_tb.sv
+++ b/tb/npa_tb.sv
@@ -140,6 +140,14 @@ module npa_tb;
     if (errors <= 40) $display("BENCH FAIL t=%0t edge=%0d %s", $time, edge_count, text);
   endfunction
 
+  function automatic string response_name(bit okay);
+    return okay ? "OKAY" : "pslverr";
+  endfunction
+
+  function automatic string end_name(bit finished);
+    return finished ? "finished" : "cut";
+  endfunction
+
   task automatic finish_run();
     while (model.messages.size() > 0) fail(model.messages.pop_front());
     $display("INFO taps checked %0d, adaptation slots %0d, command slots %0d, no-step merges %0d, model errors %0d",
@@ -258,7 +266,7 @@ module npa_tb;
     det_valid = valid;
   endfunction
 
-  // Macro reads at each clk edge, from the counts that the SRAM model keeps
+  // Macro reads and writes at each clk edge, from the counts that the SRAM model keeps
   bit reads_armed = 1'b0;
   int reads_first_edge = 0;
   bit reads_unplaced = 1'b0;
@@ -269,10 +277,16 @@ module npa_tb;
   bit [6:0] read_log_word[LOG_DEPTH];
   int slots_read_checked = 0;
   int slots_read_skipped = 0;
+  int unsigned writes_before = 0;
+  int write_log_count[LOG_DEPTH];
+  bit [6:0] write_log_word[LOG_DEPTH];
+  bit [63:0] write_log_data[LOG_DEPTH];
+  bit write_log_mixed[LOG_DEPTH];
 
   always @(negedge clk) begin
     int count;
     bit [127:0] words;
+    bit [63:0] data;
     count = int'(fakeregfile_128x64_pkg::reads - reads_before);
     words = fakeregfile_128x64_pkg::words_read;
     read_log_count[edge_count & LOG_MASK] = count;
@@ -288,6 +302,24 @@ module npa_tb;
     reads_before = fakeregfile_128x64_pkg::reads;
     collisions_before = fakeregfile_128x64_pkg::collisions;
     fakeregfile_128x64_pkg::words_read = '0;
+
+    // Writes of one slot, the same word in each stage
+    count = int'(fakeregfile_128x64_pkg::writes - writes_before);
+    words = fakeregfile_128x64_pkg::words_written;
+    write_log_count[edge_count & LOG_MASK] = count;
+    write_log_word[edge_count & LOG_MASK] = '0;
+    write_log_data[edge_count & LOG_MASK] = '0;
+    write_log_mixed[edge_count & LOG_MASK] = count > 8;
+    if (count != 0) for (int w = 0; w < 128; w++) if (words[w]) write_log_word[edge_count & LOG_MASK] = 7'(w);
+    for (int i = 0; i < count && i < 8; i++) begin
+      data = fakeregfile_128x64_pkg::data_written[(fakeregfile_128x64_pkg::writes - 1 - i) % 8];
+      if (i == 0) write_log_data[edge_count & LOG_MASK] = data;
+      else if (data != write_log_data[edge_count & LOG_MASK]) write_log_mixed[edge_count & LOG_MASK] = 1'b1;
+    end
+    if (reads_armed && $countones(words) > 1)
+      fail($sformatf("macro writes of %0d different words at edge %0d", $countones(words), edge_count));
+    writes_before = fakeregfile_128x64_pkg::writes;
+    fakeregfile_128x64_pkg::words_written = '0;
   end
 
   // A slot that reads the store reads one macro in each stage at edge t+4, at its word.
@@ -405,6 +437,7 @@ module npa_tb;
   config_t shadow = CONFIG_RESET;
   bit [31:0] shadow_rb[6];
   int last_wait_states = 0;
+  realtime last_setup_time = 0.0;
   bit allow_waits = 1'b0;
 
   task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
@@ -425,6 +458,7 @@ module npa_tb;
     apb_paddr = address;
     apb_pwdata = wdata;
     @(posedge pclk);
+    last_setup_time = $realtime;
     #1;
     apb_penable = 1'b1;
     access_edges = presetn_edges;
@@ -590,6 +624,20 @@ module npa_tb;
   bit last_command_error = 1'b0;
   bit last_command_aborted = 1'b0;
 
+  // First fall of rst_n while a COMMAND write waits
+  bit command_waiting = 1'b0;
+  realtime command_reset_fall = -1.0;
+  int longest_reset_wait = 0;
+
+  always @(negedge rst_n) if (command_waiting && command_reset_fall < 0.0) command_reset_fall = $realtime;
+
+  // CORE_RESET falls at the second pclk edge after rst_n rises, or at the third when the
+  // synchronizer misses the first, so a COMMAND write set up by then may be refused
+  realtime core_release_time = -1.0;
+  bit last_command_refusable = 1'b0;
+
+  always @(posedge rst_n) core_release_time = $realtime;
+
   task automatic command(int op, bit [9:0] context_index, bit back_to_back = 1'b0);
     bit [31:0] rdata;
     bit error, aborted;
@@ -597,19 +645,26 @@ module npa_tb;
     int resets_before = apb_resets;
     int core_resets_before = core_resets;
     if (op != 0) model.cmd_request(op, context_index, start);
+    command_waiting = 1'b1;
+    command_reset_fall = -1.0;
     apb_access(1'b1, ADDR_COMMAND, {14'h0, 2'(op), 6'h0, context_index}, rdata, error, aborted, back_to_back);
+    command_waiting = 1'b0;
     last_command_error = error;
     last_command_aborted = aborted;
+    last_command_refusable = !rst_n
+                             || (core_release_time >= 0.0 && last_setup_time <= core_release_time + 3.0 * pclk_period);
     if (debug) $display("DEBUG command op %0d context %h from edge %0d to %0d: pslverr %b aborted %b, first slot %0d",
                         op, context_index, start, edge_count, error, aborted, model.cmd_t0);
     if (aborted) return;
+    check_reset_wait(op);
     if (op == 0) begin
       if (!error) fail("COMMAND with OP 0 was accepted");
       return;
     end
     if (error) begin
-      if (core_resets == core_resets_before && rst_n)
+      if (core_resets == core_resets_before && !last_command_refusable)
         fail($sformatf("COMMAND op %0d context %0d ended with pslverr and no core reset", op, context_index));
+      model.cmd_error(edge_count);
       model.cmd_abandon();
       return;
     end
@@ -642,6 +697,19 @@ module npa_tb;
                      op, edges, ack_edge));
   endfunction
 
+  // A core reset ends a waiting COMMAND write by the eighth pclk edge after rst_n falls. The
+  // error is registered at the seventh, or at the eighth when the reset synchronizer misses
+  // the first one.
+  function automatic void check_reset_wait(int op);
+    int edges = 0;
+    if (command_reset_fall < 0.0 || ready_time < command_reset_fall) return;
+    for (int i = 0; i < 64; i++)
+      if (pclk_rise_time[i] > command_reset_fall && pclk_rise_time[i] <= ready_time) edges++;
+    if (edges > longest_reset_wait) longest_reset_wait = edges;
+    if (edges > 8)
+      fail($sformatf("COMMAND op %0d: apb_pready rose %0d pclk edges after rst_n fell, expected at most 8", op, edges));
+  endfunction
+
   task automatic expect_command_ok(int op, bit [9:0] context_index);
     command(op, context_index);
     if (last_command_error || last_command_aborted)
@@ -1351,12 +1419,13 @@ module npa_tb;
     write_reg(ADDR_FREEZE, 32'h0);
     settle_config();
 
-    // Initialize-all racing with traffic and rst_n asserted around its last slot. The core
-    // acknowledges at the last write, 17 edges after that slot, and clears two edges after
-    // it samples rst_n, so with a lead of -15 or more the write must end with pslverr.
+    // Initialize-all racing with traffic and rst_n asserted around its last slot. The last
+    // write comes 17 edges after that slot, and the core clears two edges after it samples
+    // rst_n, still writing at that edge, so the write ends with OKAY exactly when the lead
+    // is -15 or less.
     use_sets(0, 31, 1);
-    for (int k = 0; k < 13; k++) begin
-      int lead[13] = '{24, 16, 8, 3, 2, 1, 0, -2, -4, -8, -16, -24, -40};
+    for (int k = 0; k < 15; k++) begin
+      int lead[15] = '{24, 16, 8, 3, 2, 1, 0, -2, -4, -8, -14, -15, -16, -24, -40};
       int reset_edge;
       gen_on = 1'b1;
       cycles(40);
@@ -1375,8 +1444,9 @@ module npa_tb;
         end
       join
       $display("INFO rst_n %0d edges before the last initialization slot: pslverr %b", lead[k], last_command_error);
-      if (lead[k] >= -15 && !last_command_error)
-        fail($sformatf("initialize-all completed with OKAY although rst_n came %0d edges before its last slot", lead[k]));
+      if (last_command_error != (lead[k] > -15))
+        fail($sformatf("initialize-all ended with %s although rst_n came %0d edges before its last slot",
+                       response_name(!last_command_error), lead[k]));
       wait_ready();
       stream(150);
     end
@@ -1639,6 +1709,22 @@ module npa_tb;
     end
     readback_check({5'd12, 5'd7});
     stream(200);
+
+    // rst_n across the end of an initialize-set. The core clears at the edge that samples
+    // rst_n, so the command finishes from position 17 on.
+    sweep_start();
+    for (int position = 10; position <= 26; position++) begin
+      bit okay, finished;
+      int seen, first;
+      gen_on = 1'b1;
+      cycles(20);
+      command_reset_trial(2, {5'd20, 5'd0}, position, clk_offsets[sweep_trials % 6], okay, finished, seen, first);
+      sweep_count(okay, finished, seen);
+      wait_ready();
+      if (!okay) expect_command_ok(2, {5'd20, 5'd0});
+      reinit_unknown();
+    end
+    sweep_report("initialize-set in test mode");
     quiesce();
   endtask
 
@@ -1838,13 +1924,72 @@ module npa_tb;
     end
   endtask
 
+  // First macro read of a word from edge from on, or -1
+  function automatic int store_read_edge(bit [6:0] word, int from);
+    for (int e = (from > edge_count - LOG_MASK) ? from : edge_count - LOG_MASK; e <= edge_count; e++)
+      if (read_log_count[e & LOG_MASK] != 0 && read_log_word[e & LOG_MASK] == word) return e;
+    return -1;
+  endfunction
+
+  // One slot's write of a word with the same data in every stage at edge e
+  function automatic bit store_written(int e, bit [6:0] word, bit [63:0] data);
+    return e > edge_count - LOG_DEPTH && e <= edge_count && write_log_count[e & LOG_MASK] == 3
+           && !write_log_mixed[e & LOG_MASK] && write_log_word[e & LOG_MASK] == word
+           && write_log_data[e & LOG_MASK] == data;
+  endfunction
+
+  // Distance from a time to the nearest rising edge of pclk
+  function automatic real pclk_distance(realtime at);
+    realtime last = pclk_rise_time[(pclk_rises - 1) & 63];
+    real phase = (at - last) - pclk_period * $floor((at - last) / pclk_period);
+    return (phase < pclk_period - phase) ? phase : pclk_period - phase;
+  endfunction
+
+  // Time before clk edge clk_edge at which a reset pin changes, before_ns where it can. In
+  // test mode the pins reach the flops of both domains without a synchronizer, so they change
+  // as a tester drives them: mid-cycle in clk and clear of the rising edges of pclk.
+  function automatic realtime reset_change_time(realtime clk_edge, real before_ns);
+    real candidates[4] = '{before_ns, 0.5 * clk_period, 0.3 * clk_period, 0.7 * clk_period};
+    if (!test_mode) return clk_edge - before_ns;
+    foreach (candidates[i])
+      if (candidates[i] >= 0.3 * clk_period && candidates[i] <= 0.7 * clk_period
+          && pclk_distance(clk_edge - candidates[i]) >= 0.15 * clk_period)
+        return clk_edge - candidates[i];
+    fail($sformatf("no time before the clk edge at %0t clear of pclk", clk_edge));
+    return clk_edge - 0.5 * clk_period;
+  endfunction
+
+  task automatic release_rst_n();
+    realtime at;
+    if (test_mode) begin
+      at = reset_change_time(edge_time(edge_count + 1), 0.5 * clk_period);
+      if (at < $realtime) at = reset_change_time(edge_time(edge_count + 2), 0.5 * clk_period);
+      #(at - $realtime);
+    end
+    rst_n = 1'b1;
+  endtask
+
   // Command with rst_n sampled low first at edge (last slot + position). The first slot is
   // predicted from the request, raised at the second pclk edge of the transfer and seen by
   // the core three clk edges later. Once the tap stream shows the slots, the model's
-  // placement replaces the prediction.
+  // placement replaces the prediction. A readback slot that the stream cannot show is placed
+  // by its macro read at edge t+4, so no other slot may read that word during the trial.
+  //
+  // The command has finished when the macros took its last initialization word at edge t+17
+  // of the last slot, or when the merge stage captured the readback word at that edge. rst_n
+  // sampled at edge e clears the core at e+2, an edge that still writes and captures, so a
+  // command finishes from position 15 on. A low_ns above 0 sets the pulse width in place of
+  // the default.
   task automatic command_reset_trial(int op, bit [9:0] context_index, int position, real before_ns,
-                                     output bit okay, output int seen_position, output int first);
+                                     output bit okay, output bit finished, output int seen_position,
+                                     output int first, input real low_ns = 0.0);
     int slots = (op == 1) ? 1 : (op == 2) ? 32 : 1024;
+    int request = edge_count;
+    int last_position = WRITE_EDGE - model.reset_delay;
+    bit [9:0] last_context = (op == 1) ? context_index : (op == 2) ? {context_index[9:5], 5'd31} : 10'h3FF;
+    bit [63:0] initial_data = {6'h0, shadow.init_power, shadow.init_power, 18'h0};
+    int read_edge = -1;
+    int write_edge = -1;
     fork
       command(op, context_index);
       begin
@@ -1854,25 +1999,50 @@ module npa_tb;
         #0.01;
         first = edge_count;
         while (edge_time(first) <= request_time) first++;
-        fall_time = edge_time(first + slots - 1 + position) - before_ns;
+        fall_time = reset_change_time(edge_time(first + slots - 1 + position), before_ns);
         if (fall_time > $realtime) #(fall_time - $realtime);
         rst_n = 1'b0;
-        cycles(reset_width(0));
-        rst_n = 1'b1;
+        if (low_ns > 0.0) #(low_ns);
+        else cycles(reset_width(0));
+        release_rst_n();
         gen_on = 1'b0;
       end
     join
     okay = !last_command_error && !last_command_aborted;
-    if (model.cmd_placed) first = model.cmd_t0;
+    if (op == 1) read_edge = store_read_edge(last_context[6:0], request);
+    if (model.cmd_placed) begin
+      first = model.cmd_t0;
+      if (op == 1 && read_edge != first + 4)
+        fail($sformatf("readback slot %0d of context %0d, but the first macro read of its word is at edge %0d",
+                       first, last_context, read_edge));
+    end
+    else if (read_edge >= 0) first = read_edge - 4;
     seen_position = reset_sample_edge - (first + slots - 1);
-    if (debug) $display("DEBUG op %0d position %0d aimed, %0d seen, placed %b: %s", op, position, seen_position,
-                        model.cmd_placed, okay ? "OKAY" : "PSLVERR");
-
-    // The core acknowledges at the last write (or the capture) at edge t+17, and rst_n
-    // sampled at edge e clears the acknowledge at e+2
-    if (okay && model.cmd_placed && seen_position < 16)
-      fail($sformatf("COMMAND op %0d completed with OKAY although rst_n was sampled %0d edges after its last slot",
-                     op, seen_position));
+
+    // Finished or not, from the macros and the slot's place
+    if (op == 1) finished = read_edge >= 0 && seen_position >= last_position;
+    else begin
+      if (model.cmd_placed) begin
+        if (store_written(model.cmd_ack_edge(), last_context[6:0], initial_data)) write_edge = model.cmd_ack_edge();
+        if ((write_edge >= 0) != (seen_position >= last_position))
+          fail($sformatf("rst_n sampled %0d edges after the last initialization slot, but its write at edge %0d %s",
+                         seen_position, model.cmd_ack_edge(), (write_edge >= 0) ? "landed" : "was dropped"));
+      end
+      else begin
+        for (int e = edge_count; e >= request && e > edge_count - LOG_DEPTH && write_edge < 0; e--)
+          if (store_written(e, last_context[6:0], initial_data)) write_edge = e;
+      end
+      finished = write_edge >= 0;
+    end
+    if (debug) $display("DEBUG op %0d position %0d aimed, %0d seen, placed %b: %s, %s", op, position, seen_position,
+                        model.cmd_placed, response_name(okay), end_name(finished));
+    if (okay != finished && !last_command_aborted) begin
+      string what;
+      if (op == 1) what = finished ? "its word was captured" : "its word was not captured";
+      else what = finished ? "its last write landed" : "its last write did not land";
+      fail($sformatf("COMMAND op %0d ended with %s, but with rst_n at position %0d %s", op, response_name(okay),
+                     seen_position, what));
+    end
   endtask
 
   // rst_n while initialization and adaptation slots pass the merge stage: every context
@@ -1882,7 +2052,7 @@ module npa_tb;
     int positions[6] = '{-44, -36, -26, -18, -8, 4};
     bit [4:0] target_set = 5'd9;
     bit [57:0] word [3];
-    bit okay;
+    bit okay, finished;
     int seen, first, checked;
     configure(1'b1, 16'h5555, 32'h0, powers[1]);
     quiesce();
@@ -1896,7 +2066,7 @@ module npa_tb;
       configure(1'b1, 16'h5555, 32'h0, power);
       gen_on = 1'b1;
       cycles(30);
-      command_reset_trial(2, {target_set, 5'd0}, positions[i], clk_offsets[i], okay, seen, first);
+      command_reset_trial(2, {target_set, 5'd0}, positions[i], clk_offsets[i], okay, finished, seen, first);
 
       // Contexts whose slots were between read and write at the reset
       cut = reset_sample_edge;
@@ -1988,36 +2158,71 @@ module npa_tb;
     quiesce();
   endtask
 
-  // rst_n across the end of each command: OKAY means the command finished
+  // Sweep counts
+  int sweep_trials, sweep_okay, sweep_finished, sweep_wrong;
+  int sweep_okay_from, sweep_okay_to, sweep_finished_from, sweep_finished_to;
+
+  function automatic void sweep_start();
+    sweep_trials = 0;
+    sweep_okay = 0;
+    sweep_finished = 0;
+    sweep_wrong = 0;
+    sweep_okay_from = 1000;
+    sweep_okay_to = -1000;
+    sweep_finished_from = 1000;
+    sweep_finished_to = -1000;
+  endfunction
+
+  function automatic void sweep_count(bit okay, bit finished, int position);
+    sweep_trials++;
+    if (okay != finished) sweep_wrong++;
+    if (okay) begin
+      sweep_okay++;
+      if (position < sweep_okay_from) sweep_okay_from = position;
+      if (position > sweep_okay_to) sweep_okay_to = position;
+    end
+    if (finished) begin
+      sweep_finished++;
+      if (position < sweep_finished_from) sweep_finished_from = position;
+      if (position > sweep_finished_to) sweep_finished_to = position;
+    end
+  endfunction
+
+  function automatic string position_range(int from, int to);
+    return (from > to) ? "no position" : $sformatf("positions %0d to %0d", from, to);
+  endfunction
+
+  function automatic void sweep_report(string what);
+    $display("INFO rst_n across %s: %0d trials, %0d OKAY (%s), %0d pslverr, %0d finished (%s), %0d responses wrong",
+             what, sweep_trials, sweep_okay, position_range(sweep_okay_from, sweep_okay_to), sweep_trials - sweep_okay,
+             sweep_finished, position_range(sweep_finished_from, sweep_finished_to), sweep_wrong);
+  endfunction
+
+  // rst_n across the end of each command: OKAY exactly when the command finished
   task automatic reset_during_commands();
     bit [19:0] powers[2] = '{20'h03456, 20'h04567};
     bit [4:0] target_set = 5'd11;
     bit [57:0] word [3], target_word [3], rb_word [3];
-    bit okay;
-    int seen, first, trials, okay_count, okay_from, okay_to;
+    bit okay, finished;
+    int seen, first;
+    longest_reset_wait = 0;
 
     // Initialize-set, every edge from 40 before its last slot to 26 after, then every other
     // edge until the transfer has ended
-    trials = 0;
-    okay_count = 0;
-    okay_from = 1000;
-    okay_to = -1000;
+    sweep_start();
     configure(1'b1, 16'h5555, 32'h0, powers[1]);
     quiesce();
     expect_command_ok(2, {target_set, 5'd0});
     use_sets(16, 23, 1);
     for (int position = -40; position <= 44; position += (position < 26) ? 1 : 2) begin
-      bit [19:0] power = powers[trials % 2];
+      bit [19:0] power = powers[sweep_trials % 2];
       configure(1'b1, 16'h5555, 32'h0, power);
       gen_on = 1'b1;
       cycles(20);
-      command_reset_trial(2, {target_set, 5'd0}, position, clk_offsets[trials % 6], okay, seen, first);
-      trials++;
+      command_reset_trial(2, {target_set, 5'd0}, position, clk_offsets[sweep_trials % 6], okay, finished, seen, first);
+      sweep_count(okay, finished, seen);
       wait_ready();
       if (okay) begin
-        okay_count++;
-        if (seen < okay_from) okay_from = seen;
-        if (seen > okay_to) okay_to = seen;
         for (int c = 0; c < 32; c++) begin
           read_context({target_set, 5'(c)}, word);
           if (!initialized(word, power))
@@ -2028,25 +2233,22 @@ module npa_tb;
       else expect_command_ok(2, {target_set, 5'd0});
       reinit_unknown();
     end
-    $display("INFO rst_n across initialize-set: %0d trials, %0d OKAY (positions %0d to %0d), %0d pslverr",
-             trials, okay_count, okay_from, okay_to, trials - okay_count);
+    sweep_report("initialize-set");
 
     // Initialize-all at a few positions, with no traffic so that every context keeps its word
     // after the command. The contexts written last and a sample of the others are read back.
-    trials = 0;
-    okay_count = 0;
+    sweep_start();
     for (int i = 0; i < 5; i++) begin
       int positions[5] = '{-20, 0, 15, 18, 24};
       bit [19:0] power = powers[i % 2];
       configure(1'b1, 16'h5555, 32'h0, powers[(i + 1) % 2]);
       expect_command_ok(3, 10'h0);
       configure(1'b1, 16'h5555, 32'h0, power);
-      command_reset_trial(3, 10'h0, positions[i], clk_offsets[i], okay, seen, first);
-      trials++;
+      command_reset_trial(3, 10'h0, positions[i], clk_offsets[i], okay, finished, seen, first);
+      sweep_count(okay, finished, seen);
       wait_ready();
-      $display("INFO rst_n at position %0d of initialize-all: %s", seen, okay ? "OKAY" : "pslverr");
+      $display("INFO rst_n at position %0d of initialize-all: %s, %s", seen, response_name(okay), end_name(finished));
       if (okay) begin
-        okay_count++;
         for (int j = 0; j < 40; j++) begin
           bit [9:0] c = (j < 32) ? 10'(1023 - j) : 10'(rand32());
           read_context(c, word);
@@ -2056,21 +2258,19 @@ module npa_tb;
         end
       end
     end
-    $display("INFO rst_n across initialize-all: %0d trials, %0d OKAY, %0d pslverr", trials, okay_count,
-             trials - okay_count);
+    sweep_report("initialize-all");
 
     // Readback of a context whose word differs from the one in RB: OKAY means RB holds it,
-    // pslverr means RB kept its old value
+    // pslverr means RB kept its old value. The traffic adapts condition 31 only, so that
+    // the readback slot is the only one that reads word 7.
     for (int i = 1; i >= 0; i--) begin
       configure(1'b1, 16'h5555, 32'h0, powers[i]);
       expect_command_ok(2, {5'(12 + i), 5'd0});
     end
     read_context({5'd12, 5'd7}, target_word);
     rb_word = target_word;
-    trials = 0;
-    okay_count = 0;
-    okay_from = 1000;
-    okay_to = -1000;
+    gen_nrz = NRZ_ONE;
+    sweep_start();
     for (int position = -12; position <= 44; position += (position < 26) ? 1 : 2) begin
       if (rb_word == target_word) begin
         read_context({5'd13, 5'd8}, word);
@@ -2078,14 +2278,11 @@ module npa_tb;
       end
       gen_on = 1'b1;
       cycles(20);
-      command_reset_trial(1, {5'd12, 5'd7}, position, clk_offsets[trials % 6], okay, seen, first);
-      trials++;
+      command_reset_trial(1, {5'd12, 5'd7}, position, clk_offsets[sweep_trials % 6], okay, finished, seen, first);
+      sweep_count(okay, finished, seen);
       wait_ready();
       read_rb(word);
       if (okay) begin
-        okay_count++;
-        if (seen < okay_from) okay_from = seen;
-        if (seen > okay_to) okay_to = seen;
         if (word != target_word) fail($sformatf("readback OKAY with rst_n at position %0d, but RB hold %h %h %h",
                                                 seen, word[0], word[1], word[2]));
       end
@@ -2095,8 +2292,266 @@ module npa_tb;
       rb_word = word;
       reinit_unknown();
     end
-    $display("INFO rst_n across readback: %0d trials, %0d OKAY (positions %0d to %0d), %0d pslverr",
-             trials, okay_count, okay_from, okay_to, trials - okay_count);
+    gen_nrz = NRZ_RANDOM;
+    sweep_report("readback");
+    $display("INFO longest COMMAND wait after rst_n fell: %0d pclk edges", longest_reset_wait);
+  endtask
+
+  // Tap port and macros from edge from on: no tap update and no write, and from edge read_from
+  // on only the reads of one readback of word (reads_expected 1) or none (0)
+  function automatic void check_store_quiet(int from, int read_from, bit [6:0] word, int reads_expected, string what);
+    int read_edges = 0;
+    if (edge_count - from > LOG_DEPTH - 6) begin
+      fail($sformatf("%s: %0d edges to check, more than the logs hold", what, edge_count - from));
+      return;
+    end
+    for (int e = from; e < edge_count; e++) begin
+      int i = e & LOG_MASK;
+      if (tap_log_valid[i]) fail($sformatf("%s: tap update %h at edge %0d", what, tap_log_data[i], e));
+      if (write_log_count[i] != 0)
+        fail($sformatf("%s: %0d macro writes of word %0d at edge %0d", what, write_log_count[i], write_log_word[i], e));
+      if (e >= read_from && read_log_count[i] != 0) begin
+        read_edges++;
+        if (read_edges > reads_expected || read_log_word[i] != word || read_log_count[i] != 3)
+          fail($sformatf("%s: %0d macro reads of word %0d at edge %0d", what, read_log_count[i], read_log_word[i], e));
+      end
+    end
+    if (read_edges < reads_expected) fail($sformatf("%s: no macro read of word %0d", what, word));
+  endfunction
+
+  function automatic int pclk_edges_between(realtime from, realtime to);
+    int edges = 0;
+    for (int i = 0; i < 64; i++) if (pclk_rise_time[i] > from && pclk_rise_time[i] <= to) edges++;
+    return edges;
+  endfunction
+
+  // RB as the bench expects it
+  function automatic void rb_expected(output bit [57:0] word [3]);
+    for (int m = 0; m < 3; m++) word[m] = {shadow_rb[2*m + 1][25:0], shadow_rb[2*m]};
+  endfunction
+
+  // COMMAND write as soon as the APB side takes it after a core reset. A write refused because
+  // CORE_RESET may still have been 1 at its start is repeated at once.
+  task automatic command_after_reset(int op, bit [9:0] context_index, output int refused);
+    refused = 0;
+    command(op, context_index, 1'b1);
+    while (last_command_error && !last_command_aborted && last_command_refusable && refused < 6) begin
+      refused++;
+      command(op, context_index, 1'b1);
+    end
+    if (last_command_error || last_command_aborted)
+      fail($sformatf("COMMAND op %0d context %0d after a core reset did not complete with OKAY", op, context_index));
+  endtask
+
+  // Readback targets of the short-reset cases, initialized with powers of their own so that
+  // their words differ from each other and from the initialize-set target (set 23)
+  bit [9:0] probe_contexts[3] = '{{5'd12, 5'd7}, {5'd13, 5'd8}, {5'd14, 5'd9}};
+  bit [19:0] probe_powers[3] = '{20'h01111, 20'h02222, 20'h03333};
+  localparam bit [4:0] SHORT_RESET_SET = 5'd23;
+
+  task automatic prepare_probe_contexts();
+    configure(1'b1, 16'h5555, 32'h0, 20'h04444);
+    quiesce();
+    for (int i = 0; i < 3; i++) begin
+      configure(1'b1, 16'h5555, 32'h0, probe_powers[i]);
+      expect_command_ok(2, {probe_contexts[i][9:5], 5'd0});
+    end
+    configure(1'b1, 16'h5555, 32'h0, 20'h04444);
+    expect_command_ok(2, {SHORT_RESET_SET, 5'd0});
+  endtask
+
+  // Probe context whose word is neither in RB nor that of the context just read back
+  function automatic int other_probe(int avoid);
+    bit [57:0] word [3];
+    rb_expected(word);
+    for (int i = 0; i < 3; i++) if (i != avoid && !initialized(word, probe_powers[i])) return i;
+    return -1;
+  endfunction
+
+  // One command across a minimum-length rst_n pulse (three pclk cycles), then at once a
+  // readback of another probe context. After the reset has acted the only slot allowed is that
+  // readback: a request still high at the release must not be served again.
+  task automatic short_reset_trial(int op, bit [9:0] context_index, int position, int trial, bit expect_finished,
+                                   string what, output bit okay, output int edges);
+    bit [57:0] word [3];
+    bit finished;
+    int seen, first, refused, second, cut;
+    use_sets(16, 18, 1);
+    gen_nrz = NRZ_ONE;
+    gen_on = 1'b1;
+    cycles(20);
+    command_reset_trial(op, context_index, position, clk_offsets[trial % 6], okay, finished, seen, first,
+                        3.0 * pclk_period);
+    edges = pclk_edges_between(command_reset_fall, ready_time);
+    cut = reset_sample_edge;
+    if (finished != expect_finished)
+      fail($sformatf("%s: rst_n at position %0d left the command %s, aimed otherwise", what, seen, end_name(finished)));
+    second = -1;
+    for (int i = 0; i < 3; i++) if (op == 1 && probe_contexts[i] == context_index) second = i;
+    second = other_probe(second);
+    command_after_reset(1, probe_contexts[second], refused);
+    read_rb(word);
+    if (!initialized(word, probe_powers[second]))
+      fail($sformatf("%s: readback of context %0d after the reset left RB %h %h %h", what, probe_contexts[second],
+                     word[0], word[1], word[2]));
+    cycles(2);
+    check_store_quiet(cut + model.reset_delay + 1, cut + model.reset_delay + 3, probe_contexts[second][6:0], 1, what);
+    $display("INFO %s: rst_n at position %0d, %s and %s after %0d pclk edges; readback of context %0d: %0d refused, %s",
+             what, seen, end_name(finished), response_name(okay), edges,
+             probe_contexts[second], refused, response_name(!last_command_error));
+    gen_nrz = NRZ_RANDOM;
+    wait_ready();
+    reinit_unknown();
+  endtask
+
+  task automatic short_reset_then_readback();
+    bit okay;
+    int edges;
+    bit [57:0] word [3];
+    int finish = WRITE_EDGE - model.reset_delay;
+    prepare_probe_contexts();
+    for (int i = 0; i < 4; i++) begin
+      int positions[4] = '{finish - 11, finish, finish - 21, finish};
+      bit readback = i < 2;
+      if (readback) begin
+        read_context(probe_contexts[1], word);
+        short_reset_trial(1, probe_contexts[0], positions[i], i, positions[i] >= finish, "short rst_n across readback",
+                          okay, edges);
+      end
+      else
+        short_reset_trial(2, {SHORT_RESET_SET, 5'd0}, positions[i], i, positions[i] >= finish,
+                          "short rst_n across initialize-set", okay, edges);
+    end
+  endtask
+
+  // A second COMMAND write right after one that ended with OKAY across a minimum-length
+  // rst_n pulse. The core keeps its acknowledge through the reset until it sees the request
+  // low, and the APB side must neither take that acknowledge for the second write nor leave
+  // the reset count running into it. The count starts at the third pclk edge after the fall
+  // (the first in test mode), so a trial whose apb_pready rose after that edge ended while the
+  // count ran. That takes an acknowledge arriving after the first pclk edge, so in functional
+  // mode only clock periods that put a pclk edge within about three clk cycles before the
+  // command's last write can reach it. Test mode reaches it in every trial.
+  task automatic command_after_okay_across_reset();
+    int finish = WRITE_EDGE - model.reset_delay;
+    int count_start = test_mode ? 1 : 3;
+    int counted = 0;
+    for (int i = 0; i < 6; i++) begin
+      int positions[6] = '{finish, finish + 1, finish + 3, finish, finish + 1, finish + 2};
+      bit okay;
+      int edges;
+      bit readback = i < 3;
+      bit [9:0] target = readback ? probe_contexts[1] : {SHORT_RESET_SET, 5'd0};
+      short_reset_trial(readback ? 1 : 2, target, positions[i], i + 2, 1'b1, "second command after OKAY", okay, edges);
+      if (!okay) fail($sformatf("first command at position %0d ended with pslverr", positions[i]));
+      if (edges > count_start) counted++;
+    end
+    $display("INFO second command after OKAY across rst_n: %0d of 6 first writes ended while the reset count ran",
+             counted);
+    if (counted == 0 && test_mode) fail("no first command ended with OKAY while the reset count ran");
+    else if (counted == 0)
+      $display("INFO every acknowledge passed its synchronizer before the reset count started at these clock periods");
+  endtask
+
+  // rst_n while a COMMAND write still waits for the configuration transfer of the INIT_POWER
+  // write just before it, back to back. The write ends with pslverr within eight pclk edges of
+  // the fall, and none of its slots is issued.
+  task automatic reset_while_command_waits();
+    configure(1'b1, 16'h5555, 32'h0, 20'h04444);
+    quiesce();
+    for (int i = 0; i < 4; i++) begin
+      int op = (i % 2 == 0) ? 1 : 2;
+      bit [9:0] target = (op == 1) ? probe_contexts[0] : {SHORT_RESET_SET, 5'd0};
+      real delay = 4.0 + 11.0 * i;
+      int start = edge_count;
+      int edges;
+      fork
+        begin
+          write_reg(ADDR_INIT_POWER, {12'h0, 20'h05000 + 20'(i)});
+          command(op, target, 1'b1);
+        end
+        begin
+          wait (apb_psel === 1'b1 && apb_paddr == ADDR_COMMAND);
+          @(posedge pclk);
+          #(delay);
+          rst_n = 1'b0;
+          #(3.0 * pclk_period);
+          rst_n = 1'b1;
+        end
+      join
+      edges = pclk_edges_between(command_reset_fall, ready_time);
+      if (command_reset_fall < 0.0) fail("rst_n fell before the COMMAND write started");
+      else if (!last_command_error || last_command_aborted || edges > 8)
+        fail($sformatf("COMMAND op %0d waiting for the configuration: %s %0d pclk edges after rst_n fell", op,
+                       last_command_aborted ? "aborted" : response_name(!last_command_error), edges));
+      cycles(40);
+      check_store_quiet(start, start, '0, 0, "rst_n while a command waits for the configuration");
+      $display("INFO rst_n %0.1f ns into a COMMAND op %0d waiting for the configuration: %s after %0d pclk edges",
+               delay, op, response_name(!last_command_error), edges);
+      wait_ready();
+      reinit_unknown();
+    end
+  endtask
+
+  // A COMMAND write set up so that CORE_RESET first reads 1 at the pclk edge that accepts it.
+  // rst_n falls at six points of each of the three pclk cycles before that edge: two cycles
+  // before it, CORE_RESET is already 1 there and refuses the write; one cycle before, it rises
+  // at that very edge, and the write is taken but no request may follow; in the last cycle
+  // the request rises just before CORE_RESET, after the core has gone into reset. Every write
+  // ends with pslverr within eight pclk edges of the fall, issues no slot and leaves RB, and a
+  // readback right after READY completes.
+  task automatic command_at_reset_edge();
+    bit [57:0] word [3];
+    int trials = 0;
+    int errors_seen = 0;
+    int refused = 0;
+    int longest = 0;
+    prepare_probe_contexts();
+    read_context(probe_contexts[1], word);
+    for (int cycle = 2; cycle >= 0; cycle--) begin
+      foreach (pclk_offsets[i]) begin
+        int target = other_probe(-1);
+        int start = edge_count;
+        int edges;
+        realtime setup_edge, fall;
+        @(posedge pclk);
+        setup_edge = $realtime + 3.0 * pclk_period;
+        fall = setup_edge - cycle * pclk_period - pclk_offsets[i];
+        fork
+          begin
+            repeat (2) @(posedge pclk);
+            #1;
+            command(1, probe_contexts[target], 1'b1);
+          end
+          begin
+            #(fall - $realtime);
+            rst_n = 1'b0;
+            cycles(reset_width(0));
+            rst_n = 1'b1;
+          end
+        join
+        trials++;
+        edges = pclk_edges_between(fall, ready_time);
+        if (edges > longest) longest = edges;
+        if (last_command_error) errors_seen++;
+        if (last_wait_states == 0) refused++;
+        if (last_command_aborted || !last_command_error || edges > 8
+            || (last_wait_states == 0) != (cycle == 2))
+          fail($sformatf("COMMAND set up %0.3f ns after rst_n fell: %s after %0d pclk edges, %0d wait states",
+                         setup_edge - fall, last_command_aborted ? "aborted" : response_name(!last_command_error),
+                         edges, last_wait_states));
+        check_rb();
+        cycles(2);
+        check_store_quiet(start, start, '0, 0, "COMMAND write at the rise of CORE_RESET");
+        wait_ready();
+        read_context(probe_contexts[target], word);
+        if (!initialized(word, probe_powers[target]))
+          fail($sformatf("readback of context %0d after the reset left RB %h %h %h", probe_contexts[target], word[0],
+                         word[1], word[2]));
+      end
+    end
+    $display("INFO COMMAND at the rise of CORE_RESET: %0d trials, %0d pslverr, %0d refused, up to %0d pclk edges",
+             trials, errors_seen, refused, longest);
   endtask
 
   // Initialization of a frozen set: zero taps for every context, and none for a readback
@@ -2191,6 +2646,14 @@ module npa_tb;
     reset_during_commands();
   endtask
 
+  // Minimum-length rst_n pulses across the end of a command, each followed at once by another
+  // command
+  task automatic short_reset_cases(bit waiting_command);
+    short_reset_then_readback();
+    if (waiting_command) reset_while_command_waits();
+    command_after_okay_across_reset();
+  endtask
+
   // Watchdog
   initial begin
     #(400_000.0);
@@ -2253,8 +2716,15 @@ module npa_tb;
       "soak": test_soak();
       "test_mode": test_test_mode();
       "review": test_review();
+      "command_at_reset": ;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // Cases that several tests share are called from here only, because a simulator that
+    // inlines tasks builds a copy of them for every call in the source
+    if (test_name == "review" || test_name == "core_reset" || test_name == "test_mode")
+      short_reset_cases(test_name == "review");
+    if (test_name == "review" || test_name == "command_at_reset") command_at_reset_edge();
     cycles(40);
     finish_run();
   end
