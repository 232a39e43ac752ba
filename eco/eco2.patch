diff -ruN a/rtl/gilia_apb_regs.sv b/rtl/gilia_apb_regs.sv
--- a/rtl/gilia_apb_regs.sv	2026-12-25 01:59:29.372869461 +0000
+++ b/rtl/gilia_apb_regs.sv	2026-12-25 01:59:29.382928599 +0000
@@ -2,8 +2,8 @@
 // A transfer is decoded in its first cycle with psel, and a local register
 // answers with no wait state, while a core register read goes through the
 // read crossing with pready low until the answer comes or the core is seen in
-// reset. Settings and MBIST requests go to the core as one command word, and
-// the settings go again each time the core reports that it has left reset.
+// reset. Settings and MBIST requests go to the core as one command word,
+// which waits in the crossing while the core is in reset.
 module gilia_apb_regs #(
   parameter int SLOTS = 8
 ) (
@@ -36,11 +36,11 @@
   input  logic             read_ready,
   output logic             read_valid,
   output logic [2:0]       read_index,
-  input  logic [16:0]      read_answer,
+  input  logic [15:0]      read_answer,
 
   // event crossing
   input  logic             event_valid,
-  input  logic [4:0]       event_data
+  input  logic [3:0]       event_data
 );
 
   localparam logic [2:0] ID          = 3'd0;
@@ -131,13 +131,13 @@
   assign read_abandon   = (read_request || read_waiting) && !answer_arrived && !core_running;
 
   // settings and bist request
-  assign command_send  = command_ready && core_running && (settings_dirty || bist_pending);
+  assign command_send  = command_ready && (settings_dirty || bist_pending);
   assign command_valid = command_send;
   assign command_data  = {bist_pending, budget, slot_enable};
 
   // clock gate
   assign enable = psel | command_send | read_request | read_waiting | event_valid
-                | (!core_running && bist_pending) | (running_settle != 2'd3);
+                | (running_settle != 2'd3);
 
   gilia_clock_gate u_clock_gate (
     .clk         (pclk),
@@ -154,8 +154,8 @@
       prdata  <= 32'd0;
     end else if (answer_arrived) begin
       pready  <= 1'b1;
-      pslverr <= !read_answer[16];
-      prdata  <= {16'd0, read_answer[15:0]};
+      pslverr <= 1'b0;
+      prdata  <= {16'd0, read_answer};
     end else if (read_abandon) begin
       pready  <= 1'b1;
       pslverr <= 1'b1;
@@ -215,26 +215,24 @@
       irq_status <= 4'd0;
     end else begin
       irq_status <= (irq_status & ~((write_accept && (paddr[4:2] == IRQ_STATUS)) ? pwdata[3:0] : 4'd0))
-                  | (event_valid ? event_data[3:0] : 4'd0);
+                  | (event_valid ? event_data : 4'd0);
     end
   end
 
   assign irq = |(irq_status & irq_enable);
 
-  // Settings are sent after an APB reset, after each write and after each
-  // restart event of the core. A bist request made while the core is in
-  // reset is dropped.
+  // Settings are sent after an APB reset and after each write. A bist
+  // request made while the core is in reset waits in the crossing, and the
+  // core runs or refuses it once it leaves reset.
   always_ff @(posedge gated_clk or negedge presetn) begin
     if (!presetn) begin
       settings_dirty <= 1'b1;
       bist_pending   <= 1'b0;
     end else begin
       settings_dirty <= (settings_dirty && !command_send)
-                     || (event_valid && event_data[4])
                      || (write_accept && ((paddr[4:2] == SLOT_ENABLE) || (paddr[4:2] == BUDGET)));
-      bist_pending   <= ((bist_pending && !command_send)
-                     || (write_accept && (paddr[4:2] == CONTROL) && pwdata[0]))
-                     && core_running;
+      bist_pending   <= (bist_pending && !command_send)
+                     || (write_accept && (paddr[4:2] == CONTROL) && pwdata[0]);
     end
   end
 
diff -ruN a/rtl/gilia_cdc_handshake.sv b/rtl/gilia_cdc_handshake.sv
--- a/rtl/gilia_cdc_handshake.sv	2026-12-25 01:59:29.373565995 +0000
+++ b/rtl/gilia_cdc_handshake.sv	2026-12-25 01:59:29.384586593 +0000
@@ -1,15 +1,22 @@
 // Request/acknowledge crossing of one data word between two clock domains.
-// The source loads the word into a holding register and toggles the request,
-// and the word stays there until the acknowledge toggle has come back through
-// a synchronizer. The destination sees the request through a synchronizer,
-// copies the held word and toggles the acknowledge once its consumer reports
-// done. After a reset, each side waits for its synchronizer to settle, and the
-// destination takes the request phase it then finds as already served, so no
-// word is delivered twice.
+// The source loads the word into a holding register, toggles the request in
+// the next cycle, and keeps the word until the acknowledge toggle has come
+// back through a synchronizer. The destination sees the request through a
+// synchronizer, copies the held word, and toggles the acknowledge in the
+// cycle that it presents the word.
+//
+// The toggles and the words are reset only while both domains are in reset
+// (link_rst_n), so a reset of one side alone never changes them: a word in
+// flight is still delivered once, and every acknowledge answers the last
+// toggle. Each side's own reset only stops it taking part. The destination
+// presents a word only while its domain is out of reset, so a word that
+// arrives during that reset waits for its end.
 module gilia_cdc_handshake #(
   parameter int               WIDTH       = 8,
   parameter logic [WIDTH-1:0] RESET_VALUE = '0
 ) (
+  input  logic             link_rst_n,
+
   input  logic             source_clk,
   input  logic             source_rst_n,
   input  logic             source_valid,
@@ -19,77 +26,69 @@
   input  logic             destination_clk,
   input  logic             destination_rst_n,
   output logic             destination_valid,
-  output logic [WIDTH-1:0] destination_data,
-  input  logic             destination_done
+  output logic [WIDTH-1:0] destination_data
 );
 
+  logic             loaded;
   logic             request;
   logic [WIDTH-1:0] held_data;
   logic             acknowledge;
   logic             acknowledge_sync;
-  logic [1:0]       source_settle;
 
   logic             request_sync;
-  logic             request_seen;
-  logic [1:0]       destination_settle;
-  logic             settled;
   logic             new_request;
 
   // source side
   gilia_sync u_acknowledge_sync (
     .clk      (source_clk),
-    .rst_n    (source_rst_n),
+    .rst_n    (link_rst_n),
     .async_in (acknowledge),
     .sync_out (acknowledge_sync)
   );
 
-  always_ff @(posedge source_clk or negedge source_rst_n) begin
-    if (!source_rst_n) begin
-      source_settle <= 2'd0;
-    end else if (source_settle != 2'd3) begin
-      source_settle <= source_settle + 2'd1;
+  assign source_ready = (request == acknowledge_sync) && !loaded;
+
+  always_ff @(posedge source_clk or negedge link_rst_n) begin
+    if (!link_rst_n) begin
+      held_data <= RESET_VALUE;
+    end else if (source_valid && source_ready) begin
+      held_data <= source_data;
     end
   end
 
-  assign source_ready = (source_settle == 2'd3) && (request == acknowledge_sync);
-
+  // The request toggles one cycle after the load, and only if the source
+  // domain is still out of reset then. A source reset that falls on the load
+  // edge may leave the held word torn, and it clears this flag, so that word
+  // is never sent.
   always_ff @(posedge source_clk or negedge source_rst_n) begin
     if (!source_rst_n) begin
-      request   <= 1'b0;
-      held_data <= RESET_VALUE;
-    end else if (source_valid && source_ready) begin
-      request   <= ~request;
-      held_data <= source_data;
+      loaded <= 1'b0;
+    end else begin
+      loaded <= source_valid && source_ready;
+    end
+  end
+
+  always_ff @(posedge source_clk or negedge link_rst_n) begin
+    if (!link_rst_n) begin
+      request <= 1'b0;
+    end else if (loaded) begin
+      request <= ~request;
     end
   end
 
   // destination side
   gilia_sync u_request_sync (
     .clk      (destination_clk),
-    .rst_n    (destination_rst_n),
+    .rst_n    (link_rst_n),
     .async_in (request),
     .sync_out (request_sync)
   );
 
-  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
-    if (!destination_rst_n) begin
-      destination_settle <= 2'd0;
-    end else if (destination_settle != 2'd3) begin
-      destination_settle <= destination_settle + 2'd1;
-    end
-  end
-
-  assign settled     = destination_settle == 2'd3;
-  assign new_request = settled && (request_sync != request_seen);
-
-  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
-    if (!destination_rst_n) begin
-      request_seen <= 1'b0;
-    end else begin
-      request_seen <= request_sync;
-    end
-  end
+  assign new_request = (request_sync != acknowledge) && !destination_valid;
 
+  // The valid flag is the destination domain's own, so its reset holds a
+  // word back. The word itself may be copied during that reset, since the
+  // source keeps it until the acknowledge.
   always_ff @(posedge destination_clk or negedge destination_rst_n) begin
     if (!destination_rst_n) begin
       destination_valid <= 1'b0;
@@ -98,23 +97,19 @@
     end
   end
 
-  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
-    if (!destination_rst_n) begin
+  always_ff @(posedge destination_clk or negedge link_rst_n) begin
+    if (!link_rst_n) begin
       destination_data <= RESET_VALUE;
     end else if (new_request) begin
       destination_data <= held_data;
     end
   end
 
-  // Until settled, the acknowledge follows the request, so a request left
-  // over from before this side's reset is answered without being delivered.
-  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
-    if (!destination_rst_n) begin
+  always_ff @(posedge destination_clk or negedge link_rst_n) begin
+    if (!link_rst_n) begin
       acknowledge <= 1'b0;
-    end else if (!settled) begin
+    end else if (destination_valid) begin
       acknowledge <= request_sync;
-    end else if (destination_done) begin
-      acknowledge <= request_seen;
     end
   end
 
diff -ruN a/rtl/gilia_core_regs.sv b/rtl/gilia_core_regs.sv
--- a/rtl/gilia_core_regs.sv	2026-12-25 01:59:29.374063707 +0000
+++ b/rtl/gilia_core_regs.sv	2026-12-25 01:59:29.383249960 +0000
@@ -1,14 +1,14 @@
 // Core-domain side of the register file.
 // It holds the event counters, answers register reads that arrive through the
 // read crossing, unpacks the settings word from the APB side and collects
-// interrupt events until the event crossing can take them. The first event
-// word after a core reset also tells the APB side to send the settings again,
-// since the core copy has returned to its reset values.
+// interrupt events until the event crossing can take them. The settings word
+// is the command crossing's copy, which a core reset leaves as it is.
 module gilia_core_regs #(
   parameter int SLOTS = 8
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             link_rst_n,
   input  logic             test_mode,
   output logic             core_alive,
 
@@ -22,8 +22,7 @@
   // register read
   input  logic             read_valid,
   input  logic [2:0]       read_index,
-  output logic             read_done,
-  output logic [16:0]      read_answer,
+  output logic [15:0]      read_answer,
 
   // counted events
   input  logic             die_closed_event,
@@ -47,7 +46,7 @@
   // interrupt events to the APB side
   input  logic             event_ready,
   output logic             event_valid,
-  output logic [4:0]       event_data
+  output logic [3:0]       event_data
 );
 
   localparam logic [2:0] STATUS          = 3'd0;
@@ -64,8 +63,8 @@
   logic        dropped_record;
   logic        reported;
   logic        preempted;
-  logic [4:0]  new_events;
-  logic [4:0]  pending_events;
+  logic [3:0]  new_events;
+  logic [3:0]  pending_events;
   logic        event_send;
   logic        enable;
   logic        gated_clk;
@@ -114,8 +113,8 @@
     end
   end
 
-  assign new_events     = {1'b0, bist_refused_event, dropped_record, protocol_error, bist_done_event};
-  assign event_send     = event_ready && (pending_events != 5'd0);
+  assign new_events     = {bist_refused_event, dropped_record, protocol_error, bist_done_event};
+  assign event_send     = event_ready && (pending_events != 4'd0);
   assign event_valid    = event_send;
   assign event_data     = pending_events;
 
@@ -124,7 +123,7 @@
                 | report_valid | preempt_event
                 | closed | protocol_error | overflow | dropped_record | reported | preempted
                 | bist_done_event | bist_refused_event | read_valid
-                | (pending_events != 5'd0);
+                | (pending_events != 4'd0);
 
   gilia_clock_gate u_clock_gate (
     .clk         (clk),
@@ -133,10 +132,10 @@
     .gated_clk   (gated_clk)
   );
 
-  // interrupt events, and the restart flag on top
+  // interrupt events
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
-      pending_events <= 5'b10000;
+      pending_events <= 4'd0;
     end else if (event_send) begin
       pending_events <= new_events;
     end else begin
@@ -196,16 +195,15 @@
     endcase
   end
 
-  // The top bit marks an answer made by a read. It is 0 after a core reset,
-  // which the APB side turns into an error response.
-  always_ff @(posedge gated_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      read_answer <= 17'd0;
+  // The APB side loads the answer once the acknowledge of its read has
+  // crossed, so the answer takes the crossings' reset and not the core's,
+  // which must not change it under that load.
+  always_ff @(posedge gated_clk or negedge link_rst_n) begin
+    if (!link_rst_n) begin
+      read_answer <= 16'd0;
     end else if (read_valid) begin
-      read_answer <= {1'b1, read_value};
+      read_answer <= read_value;
     end
   end
 
-  assign read_done = read_valid;
-
 endmodule
diff -ruN a/rtl/gilia_ras.sv b/rtl/gilia_ras.sv
--- a/rtl/gilia_ras.sv	2026-12-25 01:59:29.374834631 +0000
+++ b/rtl/gilia_ras.sv	2026-12-25 01:59:29.383622678 +0000
@@ -69,6 +69,13 @@
     .rst_n       (apb_rst_n)
   );
 
+  // The crossings' toggles and held words are reset only while both domains
+  // are in reset, as at power-up, so that a reset of one domain alone leaves
+  // no stale toggle for the other side.
+  logic link_rst_n;
+
+  assign link_rst_n = core_rst_n | apb_rst_n;
+
   assign scan_out = 16'd0;
 
   // MBIST bus
@@ -366,13 +373,12 @@
   logic [2:0]               read_index;
   logic                     read_delivered;
   logic [2:0]               read_index_core;
-  logic                     read_done;
-  logic [16:0]              read_answer;
+  logic [15:0]              read_answer;
   logic                     event_ready;
   logic                     event_valid;
-  logic [4:0]               event_data;
+  logic [3:0]               event_data;
   logic                     event_delivered;
-  logic [4:0]               event_word;
+  logic [3:0]               event_word;
   logic                     control_start;
   logic                     bist_refused;
   logic                     bist_done_event;
@@ -407,11 +413,13 @@
   );
 
   // The core copy of the settings is the destination register of this
-  // crossing, so it takes the reset values of the APB registers.
+  // crossing. It starts from the reset values of the APB registers, and a
+  // core reset leaves it as it is.
   gilia_cdc_handshake #(
     .WIDTH       (COMMAND_WIDTH),
     .RESET_VALUE ({1'b0, 8'd8, {SLOTS{1'b1}}})
   ) u_command_crossing (
+    .link_rst_n        (link_rst_n),
     .source_clk        (pclk),
     .source_rst_n      (apb_rst_n),
     .source_valid      (command_valid),
@@ -420,13 +428,13 @@
     .destination_clk   (clk),
     .destination_rst_n (core_rst_n),
     .destination_valid (command_delivered),
-    .destination_data  (command_word),
-    .destination_done  (command_delivered)
+    .destination_data  (command_word)
   );
 
   gilia_cdc_handshake #(
     .WIDTH (3)
   ) u_read_crossing (
+    .link_rst_n        (link_rst_n),
     .source_clk        (pclk),
     .source_rst_n      (apb_rst_n),
     .source_valid      (read_valid),
@@ -435,13 +443,13 @@
     .destination_clk   (clk),
     .destination_rst_n (core_rst_n),
     .destination_valid (read_delivered),
-    .destination_data  (read_index_core),
-    .destination_done  (read_done)
+    .destination_data  (read_index_core)
   );
 
   gilia_cdc_handshake #(
-    .WIDTH (5)
+    .WIDTH (4)
   ) u_event_crossing (
+    .link_rst_n        (link_rst_n),
     .source_clk        (clk),
     .source_rst_n      (core_rst_n),
     .source_valid      (event_valid),
@@ -450,8 +458,7 @@
     .destination_clk   (pclk),
     .destination_rst_n (apb_rst_n),
     .destination_valid (event_delivered),
-    .destination_data  (event_word),
-    .destination_done  (event_delivered)
+    .destination_data  (event_word)
   );
 
   gilia_core_regs #(
@@ -459,6 +466,7 @@
   ) u_core_regs (
     .clk                  (clk),
     .rst_n                (core_rst_n),
+    .link_rst_n           (link_rst_n),
     .test_mode            (test_mode),
     .core_alive           (core_alive),
     .command_valid        (command_delivered),
@@ -468,7 +476,6 @@
     .control_start        (control_start),
     .read_valid           (read_delivered),
     .read_index           (read_index_core),
-    .read_done            (read_done),
     .read_answer          (read_answer),
     .die_closed_event     (die_closed_event),
     .protocol_error_event (protocol_error_event),
