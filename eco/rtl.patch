diff -ruN a/rtl/npa_apb_regs.sv b/rtl/npa_apb_regs.sv
--- a/rtl/npa_apb_regs.sv
+++ b/rtl/npa_apb_regs.sv
@@ -2,7 +2,8 @@
 // Responses are registered in the setup phase, so that every transfer but a
 // command write completes without wait states. A command write waits until the
 // configuration has reached the core and then runs its own request. A core reset
-// seen before the acknowledge ends it with an error.
+// seen during a command write starts a wait of four edges, after which a missing
+// acknowledge ends the write with an error.
 module npa_apb_regs (
   input  logic        pclk,
   input  logic        rst_n_sync,
@@ -114,32 +115,44 @@
   assign command_refused = apb_pwdata[17:16] == 2'd0 || core_reset;
 
   // Transfer response
-  logic cmd_busy;
-  logic cmd_done;
-  logic write_done;
+  logic       cmd_busy;
+  logic       cmd_done;
+  logic       write_done;
+  logic [2:0] reset_wait;
+  logic       reset_waiting;
+  logic       reset_timeout;
 
   assign cmd_done = cmd_req && cmd_ack_sync;
 
+  // An acknowledge raised before the core reset acted is through its synchronizer
+  // at most four edges after the reset is seen here
+  assign reset_waiting = core_reset || reset_wait != 3'd0;
+  assign reset_timeout = reset_wait == 3'd4;
+
   always_ff @(posedge pclk) begin
     if (!rst_n_sync) begin
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
       apb_prdata <= '0;
       cmd_busy <= 1'b0;
+      reset_wait <= '0;
     end else if (apb_pready) begin
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
       apb_prdata <= '0;
     end else if (cmd_busy) begin
-      // An acknowledge that is already through its synchronizer wins over a core
-      // reset seen at the same edge, because the core finished before the reset
+      // The acknowledge wins over the end of the wait at the same edge
       if (cmd_done) begin
         apb_pready <= 1'b1;
         cmd_busy <= 1'b0;
-      end else if (core_reset) begin
+        reset_wait <= '0;
+      end else if (reset_timeout) begin
         apb_pready <= 1'b1;
         apb_pslverr <= 1'b1;
         cmd_busy <= 1'b0;
+        reset_wait <= '0;
+      end else if (reset_waiting) begin
+        reset_wait <= reset_wait + 3'd1;
       end
     end else if (apb_psel) begin
       if (command_write && !command_refused) begin
@@ -175,7 +188,7 @@
     end
   end
 
-  // Handshakes, cleared by either reset
+  // Configuration handshake, cleared by either reset
   logic handshake_rst_n;
   logic cfg_start;
   logic cmd_start;
@@ -190,7 +203,6 @@
       cfg_dirty <= 1'b1;
       cfg_req <= 1'b0;
       core_ready <= 1'b0;
-      cmd_req <= 1'b0;
     end else begin
       if (cfg_write) cfg_dirty <= 1'b1;
       else if (cfg_start) cfg_dirty <= 1'b0;
@@ -201,12 +213,16 @@
       end else if (cfg_start) begin
         cfg_req <= 1'b1;
       end
-
-      if (cmd_done) cmd_req <= 1'b0;
-      else if (cmd_start) cmd_req <= 1'b1;
     end
   end
 
+  // Command request, which a core reset keeps so that its four phases complete
+  always_ff @(posedge pclk) begin
+    if (!rst_n_sync) cmd_req <= 1'b0;
+    else if (cmd_done || reset_timeout) cmd_req <= 1'b0;
+    else if (cmd_start && !reset_waiting) cmd_req <= 1'b1;
+  end
+
   // Held request data
   always_ff @(posedge pclk) begin
     if (cfg_start) begin
diff -ruN a/rtl/npa_core_ctrl.sv b/rtl/npa_core_ctrl.sv
--- a/rtl/npa_core_ctrl.sv
+++ b/rtl/npa_core_ctrl.sv
@@ -4,7 +4,8 @@
 // that cycle's adaptation. A command is acknowledged only once its last slot has
 // passed the merge stage: the readback word is captured, or the last initialization
 // word is written. After either reset the handshakes first wait for a low request,
-// so that a request left high from before the reset is never served.
+// so that a request left high from before the reset is never served. Only the APB
+// reset clears the command acknowledge.
 module npa_core_ctrl
   import npa_pkg::*;
 (
@@ -159,32 +160,32 @@
   assign init_written = cmd_state == CMD_DRAIN && mrg_valid && mrg_kind == SLOT_INIT
                      && (cmd_all ? &mrg_context : &mrg_context[4:0]);
 
-  // The acknowledge is a flop of its own because it crosses to pclk
   always_ff @(posedge clk) begin
     if (!handshake_rst_n) begin
       cmd_state <= CMD_WAIT_LOW;
-      cmd_ack <= 1'b0;
     end else begin
       case (cmd_state)
         CMD_WAIT_LOW:
           if (!cmd_req_sync) cmd_state <= CMD_IDLE;
         CMD_IDLE:
-          if (cmd_ack) begin
-            if (!cmd_req_sync) cmd_ack <= 1'b0;
-          end else if (cmd_start) begin
-            cmd_state <= cmd_op == 2'd1 ? CMD_DRAIN : CMD_ISSUE;
-          end
+          if (!cmd_ack && cmd_start) cmd_state <= cmd_op == 2'd1 ? CMD_DRAIN : CMD_ISSUE;
         CMD_ISSUE:
           if (cmd_last) cmd_state <= CMD_DRAIN;
         default:
-          if (rb_capture || init_written) begin
-            cmd_state <= CMD_IDLE;
-            cmd_ack <= 1'b1;
-          end
+          if (rb_capture || init_written) cmd_state <= CMD_IDLE;
       endcase
     end
   end
 
+  // The acknowledge is a flop of its own because it crosses to pclk. A core reset
+  // keeps it, and a command that finishes at the reset's edge still raises it, so that
+  // the APB side learns of every finished command however short the reset.
+  always_ff @(posedge clk) begin
+    if (!apb_rst_n_sync) cmd_ack <= 1'b0;
+    else if (rb_capture || init_written) cmd_ack <= 1'b1;
+    else if (cmd_state == CMD_IDLE && !cmd_req_sync) cmd_ack <= 1'b0;
+  end
+
   always_ff @(posedge clk) begin
     if (cmd_start) cmd_all <= cmd_op == 2'd3;
     if (cmd_slot) cmd_next <= cmd_slot_context + 10'd1;
