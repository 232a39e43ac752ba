diff -ruN a/rtl/gilia_apb_regs.sv b/rtl/gilia_apb_regs.sv
--- a/rtl/gilia_apb_regs.sv	2026-12-25 02:47:01.251064287 +0000
+++ b/rtl/gilia_apb_regs.sv	2026-12-25 02:47:01.256212919 +0000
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
@@ -36,11 +36,12 @@
   input  logic             read_ready,
   output logic             read_valid,
   output logic [2:0]       read_index,
-  input  logic [16:0]      read_answer,
+  input  logic [15:0]      read_answer,
+  input  logic             read_answered,
 
   // event crossing
   input  logic             event_valid,
-  input  logic [4:0]       event_data
+  input  logic [3:0]       event_data
 );
 
   localparam logic [2:0] ID          = 3'd0;
@@ -79,6 +80,8 @@
   logic             read_request;
   logic             read_waiting;
   logic             answer_arrived;
+  logic             answer_check;
+  logic             answer_flag;
   logic             read_abandon;
 
   // core reset seen from the APB side
@@ -131,13 +134,13 @@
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
@@ -146,16 +149,28 @@
     .gated_clk   (gated_clk)
   );
 
+  // The core's answer flag is taken one cycle before it is judged, since a
+  // core reset may clear it at any time.
+  always_ff @(posedge gated_clk or negedge presetn) begin
+    if (!presetn) begin
+      answer_check <= 1'b0;
+      answer_flag  <= 1'b0;
+    end else begin
+      answer_check <= answer_arrived;
+      answer_flag  <= read_answered;
+    end
+  end
+
   // response
   always_ff @(posedge gated_clk or negedge presetn) begin
     if (!presetn) begin
       pready  <= 1'b0;
       pslverr <= 1'b0;
       prdata  <= 32'd0;
-    end else if (answer_arrived) begin
+    end else if (answer_check) begin
       pready  <= 1'b1;
-      pslverr <= !read_answer[16];
-      prdata  <= {16'd0, read_answer[15:0]};
+      pslverr <= !answer_flag;
+      prdata  <= answer_flag ? {16'd0, read_answer} : 32'd0;
     end else if (read_abandon) begin
       pready  <= 1'b1;
       pslverr <= 1'b1;
@@ -215,26 +230,24 @@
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
--- a/rtl/gilia_cdc_handshake.sv	2026-12-25 02:47:01.251252450 +0000
+++ b/rtl/gilia_cdc_handshake.sv	2026-12-25 02:47:01.257742834 +0000
@@ -1,15 +1,24 @@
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
+// arrives during that reset waits for its end, unless destination_keep is
+// low: then the copy is all that the destination needs, and the word is
+// acknowledged at once so that a later one can follow during the reset.
 module gilia_cdc_handshake #(
   parameter int               WIDTH       = 8,
   parameter logic [WIDTH-1:0] RESET_VALUE = '0
 ) (
+  input  logic             link_rst_n,
+
   input  logic             source_clk,
   input  logic             source_rst_n,
   input  logic             source_valid,
@@ -18,78 +27,73 @@
 
   input  logic             destination_clk,
   input  logic             destination_rst_n,
+  input  logic             destination_keep,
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
+  logic             destination_running;
+  logic             copied;
 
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
@@ -98,23 +102,35 @@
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
   always_ff @(posedge destination_clk or negedge destination_rst_n) begin
     if (!destination_rst_n) begin
+      destination_running <= 1'b0;
+    end else begin
+      destination_running <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge destination_clk or negedge link_rst_n) begin
+    if (!link_rst_n) begin
+      copied <= 1'b0;
+    end else begin
+      copied <= new_request;
+    end
+  end
+
+  always_ff @(posedge destination_clk or negedge link_rst_n) begin
+    if (!link_rst_n) begin
       acknowledge <= 1'b0;
-    end else if (!settled) begin
+    end else if (destination_valid || (copied && !destination_running && !destination_keep)) begin
       acknowledge <= request_sync;
-    end else if (destination_done) begin
-      acknowledge <= request_seen;
     end
   end
 
diff -ruN a/rtl/gilia_core_regs.sv b/rtl/gilia_core_regs.sv
--- a/rtl/gilia_core_regs.sv	2026-12-25 02:47:01.251437106 +0000
+++ b/rtl/gilia_core_regs.sv	2026-12-25 02:47:01.256502802 +0000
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
 
@@ -22,8 +22,8 @@
   // register read
   input  logic             read_valid,
   input  logic [2:0]       read_index,
-  output logic             read_done,
-  output logic [16:0]      read_answer,
+  output logic [15:0]      read_answer,
+  output logic             read_answered,
 
   // counted events
   input  logic             die_closed_event,
@@ -47,7 +47,7 @@
   // interrupt events to the APB side
   input  logic             event_ready,
   output logic             event_valid,
-  output logic [4:0]       event_data
+  output logic [3:0]       event_data
 );
 
   localparam logic [2:0] STATUS          = 3'd0;
@@ -64,8 +64,8 @@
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
@@ -114,8 +114,8 @@
     end
   end
 
-  assign new_events     = {1'b0, bist_refused_event, dropped_record, protocol_error, bist_done_event};
-  assign event_send     = event_ready && (pending_events != 5'd0);
+  assign new_events     = {bist_refused_event, dropped_record, protocol_error, bist_done_event};
+  assign event_send     = event_ready && (pending_events != 4'd0);
   assign event_valid    = event_send;
   assign event_data     = pending_events;
 
@@ -124,7 +124,7 @@
                 | report_valid | preempt_event
                 | closed | protocol_error | overflow | dropped_record | reported | preempted
                 | bist_done_event | bist_refused_event | read_valid
-                | (pending_events != 5'd0);
+                | (pending_events != 4'd0);
 
   gilia_clock_gate u_clock_gate (
     .clk         (clk),
@@ -133,10 +133,10 @@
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
@@ -196,16 +196,25 @@
     endcase
   end
 
-  // The top bit marks an answer made by a read. It is 0 after a core reset,
-  // which the APB side turns into an error response.
+  // The APB side loads the answer once the acknowledge of its read has
+  // crossed, so the answer takes the crossings' reset and not the core's,
+  // which must not change it under that load. The flag beside it is the
+  // core's: a core reset that meets a read clears it, and the APB side then
+  // ends the read with an error.
+  always_ff @(posedge gated_clk or negedge link_rst_n) begin
+    if (!link_rst_n) begin
+      read_answer <= 16'd0;
+    end else if (read_valid) begin
+      read_answer <= read_value;
+    end
+  end
+
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_answer <= 17'd0;
+      read_answered <= 1'b0;
     end else if (read_valid) begin
-      read_answer <= {1'b1, read_value};
+      read_answered <= 1'b1;
     end
   end
 
-  assign read_done = read_valid;
-
 endmodule
diff -ruN a/rtl/gilia_ras.sv b/rtl/gilia_ras.sv
--- a/rtl/gilia_ras.sv	2026-12-25 02:47:01.251716930 +0000
+++ b/rtl/gilia_ras.sv	2026-12-25 02:47:01.256738814 +0000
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
@@ -366,13 +373,13 @@
   logic [2:0]               read_index;
   logic                     read_delivered;
   logic [2:0]               read_index_core;
-  logic                     read_done;
-  logic [16:0]              read_answer;
+  logic [15:0]              read_answer;
+  logic                     read_answered;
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
@@ -402,16 +409,19 @@
     .read_valid    (read_valid),
     .read_index    (read_index),
     .read_answer   (read_answer),
+    .read_answered (read_answered),
     .event_valid   (event_delivered),
     .event_data    (event_word)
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
@@ -419,14 +429,15 @@
     .source_ready      (command_ready),
     .destination_clk   (clk),
     .destination_rst_n (core_rst_n),
+    .destination_keep  (command_word[COMMAND_WIDTH-1]),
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
@@ -434,14 +445,15 @@
     .source_ready      (read_ready),
     .destination_clk   (clk),
     .destination_rst_n (core_rst_n),
+    .destination_keep  (1'b1),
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
@@ -449,9 +461,9 @@
     .source_ready      (event_ready),
     .destination_clk   (pclk),
     .destination_rst_n (apb_rst_n),
+    .destination_keep  (1'b1),
     .destination_valid (event_delivered),
-    .destination_data  (event_word),
-    .destination_done  (event_delivered)
+    .destination_data  (event_word)
   );
 
   gilia_core_regs #(
@@ -459,6 +471,7 @@
   ) u_core_regs (
     .clk                  (clk),
     .rst_n                (core_rst_n),
+    .link_rst_n           (link_rst_n),
     .test_mode            (test_mode),
     .core_alive           (core_alive),
     .command_valid        (command_delivered),
@@ -468,8 +481,8 @@
     .control_start        (control_start),
     .read_valid           (read_delivered),
     .read_index           (read_index_core),
-    .read_done            (read_done),
     .read_answer          (read_answer),
+    .read_answered        (read_answered),
     .die_closed_event     (die_closed_event),
     .protocol_error_event (protocol_error_event),
     .overflow_event       (overflow_event),
diff -ruN a/tb/gilia_apb_master.sv b/tb/gilia_apb_master.sv
--- a/tb/gilia_apb_master.sv	2026-12-25 02:47:01.252858197 +0000
+++ b/tb/gilia_apb_master.sv	2026-12-25 02:47:01.257893596 +0000
@@ -45,11 +45,15 @@
     paddr = address;
     pwdata = data;
 
-    @(posedge pclk);
-    #1;
-    penable = 1'b1;
+    // A reset in the setup phase ends the transfer there.
+    @(posedge pclk or negedge presetn);
+    if (!presetn)
+      abandoned = 1'b1;
+    else
+      #1;
+    penable = !abandoned;
 
-    forever begin
+    while (!abandoned) begin
       @(posedge pclk or negedge presetn);
       if (!presetn) begin
         abandoned = 1'b1;
diff -ruN a/tb/gilia_ras_tb.sv b/tb/gilia_ras_tb.sv
--- a/tb/gilia_ras_tb.sv	2026-12-25 02:47:01.252752298 +0000
+++ b/tb/gilia_ras_tb.sv	2026-12-25 02:47:01.258382692 +0000
@@ -162,6 +162,7 @@
   int capture_pass;
   word_t capture[2][256][$];
   longint header_cycle[256][16];
+  longint search_cycles;
 
   // hold rule
   bit held_valid;
@@ -172,8 +173,10 @@
   bit [31:0] value;
 
   // clocks, pclk with its own phase
-  // The shift run stops both and drives them itself, in step.
+  // The shift run stops both and drives them itself, in step. The reset run
+  // changes pclk's half period for a while and then sets it back to 10 ns.
   real clk_period_ns;
+  real pclk_half_period_ns;
   bit tester_clocks;
 
   initial begin
@@ -186,9 +189,10 @@
 
   initial begin
     pclk = 1'b0;
+    pclk_half_period_ns = 10.0;
     #3.7;
     while (!tester_clocks)
-      #10.0 pclk = ~pclk;
+      #(pclk_half_period_ns) pclk = ~pclk;
   end
 
   // The design runs from an unknown state until the first reset, so its
@@ -406,9 +410,10 @@
   end
 
   // Core reset drops every die and partly sent packet
+  bit sram_reset_due;
   always @(negedge rst_n) begin
     model.core_reset();
-    sram.core_reset();
+    sram_reset_due = 1'b1;
     packet_open = 1'b0;
     packet_expected.delete();
     held_valid = 1'b0;
@@ -416,17 +421,27 @@
   end
 
   // SRAM accesses of each cycle, judged between clock edges, once the
-  // first reset has acted
+  // first reset has acted. The memories take their accesses on the rising
+  // edge, so the accesses of a cycle in which a core reset falls after that
+  // edge are judged as valid, and the SRAM checks forget their state only
+  // after them.
   initial begin : sram_monitor
+    bit reset_at_edge;
     forever begin
+      @(posedge clk);
+      reset_at_edge = !rst_n;
       @(negedge clk);
       if (armed) begin
-        sram.step(bist_done, !rst_n);
+        sram.step(bist_done, reset_at_edge);
         while (sram.errors.size() != 0)
           fail(sram.errors.pop_front(), 1'b1);
       end else begin
         sram_activity::accesses.delete();
       end
+      if (sram_reset_due) begin
+        sram.core_reset();
+        sram_reset_due = 1'b0;
+      end
     end
   end
 
@@ -1056,6 +1071,359 @@
 
     wait_drained(100000, "traffic through the APB reset");
     expect_counters("after the APB reset");
+
+    events_across_core_reset();
+    dies_after_core_reset();
+    reads_across_apb_reset();
+    settings_in_core_reset();
+    control_then_settings_in_core_reset();
+  endtask
+
+  // Core events around short core resets at the rated clocks. Each step
+  // makes an event, resets the core 0 to 130 ns later for 0.3 to 25 ns, and
+  // at once after the release offers a die cut by the next die's first
+  // record, a record without a die, and a die that BUDGET 0 must preempt
+  // three times. The event before the reset is a drop in even steps and a
+  // protocol error in odd ones, so that each flag is also seen set by the
+  // post-reset event alone.
+  task automatic events_across_core_reset();
+    localparam int STEPS = 128;
+    real delay;
+    real width;
+    string first_event;
+    string what;
+    int taken;
+    bit [31:0] data;
+
+    watchdog_cycles += STEPS * 2000;
+    apb_write(SLOT_ENABLE, 1);
+    apb_write(BUDGET, 0);
+    wait_cycles(100);
+
+    for (int step = 0; step < STEPS; step++) begin
+      // Neither reset edge falls on a clock edge.
+      delay = 0.03 + 0.1 * ((37 * step) % 1301);
+      width = 0.31 + 0.1 * ((59 * step) % 248);
+      apb_write(IRQ_STATUS, 32'hf);
+
+      // event, then the reset
+      taken = accepted;
+      if (step % 2 == 0) begin
+        first_event = "drop";
+        send_queue.push_back(make_record(8'h60, 0, step, 0, CELL, 1'b0, 1'b0));
+        wait_accepted(taken + 1);
+      end else begin
+        first_event = "protocol error";
+        send_queue.push_back(make_record(8'h61, 0, step, 0, CELL, 1'b1, 1'b0));
+        send_queue.push_back(make_record(8'h62, 0, step, 1, NO_FAIL, 1'b1, 1'b1));
+        wait_accepted(taken + 2);
+      end
+      #(delay);
+      rst_n = 1'b0;
+      #(width);
+      rst_n = 1'b1;
+      what = $sformatf("step %0d, core reset %0.2f ns after a %s for %0.2f ns", step, delay, first_event, width);
+
+      // protocol error, drop and a searched die
+      send_queue.push_back(make_record(8'h63, 1, step, 1, CELL, 1'b1, 1'b0));
+      send_queue.push_back(make_record(8'h64, 1, step, 2, NO_FAIL, 1'b1, 1'b1));
+      send_queue.push_back(make_record(8'h65, 1, step, 3, CELL, 1'b0, 1'b0));
+      builder.start(8'h66);
+      builder.cluster(2, 8, 3, 3);
+      builder.frame();
+      send_die();
+      wait_drained(20000, what);
+
+      apb_read(IRQ_STATUS, data);
+      if (data != ((32'd1 << IRQ_PROTOCOL_ERROR) | (32'd1 << IRQ_DROPPED)))
+        fail($sformatf("%s: IRQ_STATUS reads %08h after a protocol error and a drop, expected %08h", what, data,
+                       (32'd1 << IRQ_PROTOCOL_ERROR) | (32'd1 << IRQ_DROPPED)));
+      apb_read(PREEMPTIONS, data);
+      if (data[15:0] != 3)
+        fail($sformatf("%s: die with fail records preempted %0d times under BUDGET 0, expected 3", what,
+                       data[15:0]));
+      expect_counters(what);
+    end
+    apb_write(IRQ_STATUS, 32'hf);
+  endtask
+
+  // Dies offered two cycles after a two-cycle core reset, with slot 0
+  // alone under BUDGET 0 and then under BUDGET 255, each for two resets in
+  // a row. Slot 0 finishes one die before it starts the last run of the
+  // next, so every result must follow the one before by about the search
+  // of a die, which two dies sent back to back give beforehand. An eighth
+  // of it is left as margin.
+  task automatic dies_after_core_reset();
+    localparam int DIES = 4;
+    int budgets[2] = '{0, 255};
+    int first;
+    string what;
+
+    // eight cells on a diagonal of region 2, twice on slot 0
+    apb_write(SLOT_ENABLE, 1);
+    apb_write(BUDGET, 255);
+    first = retire_cycle.size();
+    for (int i = 0; i < 2; i++) begin
+      builder.start(8'h70 + i);
+      builder.diagonal(2, 8);
+      builder.frame();
+      send_die();
+    end
+    wait_drained(20000, "two dies on slot 0 alone");
+    search_cycles = retire_cycle[first + 1] - retire_cycle[first];
+    $display("dies of eight diagonal cells on one slot: %0d cycles apart", search_cycles);
+
+    foreach (budgets[part]) begin
+      apb_write(BUDGET, budgets[part]);
+      wait_cycles(100);
+
+      for (int round = 0; round < 2; round++) begin
+        what = $sformatf("%0d dies after core reset %0d with slot 0 alone and BUDGET %0d", DIES, round + 1,
+                         budgets[part]);
+        core_reset_assert();
+        wait_cycles(2);
+        @(negedge clk);
+        #1;
+        rst_n = 1'b1;
+        wait_cycles(2);
+
+        first = retire_cycle.size();
+        send_diagonal_dies(DIES);
+        check_slot_zero_dies(first, DIES, budgets[part] == 0 ? 3 * DIES : 0, what);
+      end
+    end
+  endtask
+
+  task automatic send_diagonal_dies(input int dies);
+    for (int i = 0; i < dies; i++) begin
+      builder.start(8'h70 + i);
+      builder.diagonal(2, 8);
+      builder.frame();
+      send_die();
+    end
+  endtask
+
+  // A die of one cell leads, since it is the first that the core can start
+  // after a reset.
+  task automatic send_one_cell_then_diagonals(input int dies);
+    builder.start(8'h6f);
+    builder.diagonal(2, 1);
+    builder.frame();
+    send_die();
+    send_diagonal_dies(dies - 1);
+  endtask
+
+  // Dies since a core reset, which must run on slot 0 alone, each result
+  // following the one before by most of a search. A die is preempted at
+  // most three times, so a count of three per die under BUDGET 0 shows that
+  // every one of them ran under it.
+  task automatic check_slot_zero_dies(input int first, input int dies, input int preemptions,
+                                      input string what);
+    longint spacing;
+    bit [31:0] data;
+
+    if (search_cycles == 0)
+      fail($sformatf("%s: no search time measured to space the results against", what));
+    wait_drained(40000, what);
+    if (retire_cycle.size() != first + dies) begin
+      fail($sformatf("%s: %0d dies retired, expected %0d", what, retire_cycle.size() - first, dies));
+    end else begin
+      for (int i = first + 1; i < first + dies; i++) begin
+        spacing = retire_cycle[i] - retire_cycle[i - 1];
+        if (spacing < search_cycles - search_cycles / 8)
+          fail($sformatf("%s: die %0d retired %0d cycles after die %0d, expected at least %0d for one search",
+                         what, retire_die[i], spacing, retire_die[i - 1], search_cycles - search_cycles / 8));
+      end
+    end
+    apb_read(PREEMPTIONS, data);
+    if (data[15:0] != preemptions)
+      fail($sformatf("%s: %0d preemptions, expected %0d", what, data[15:0], preemptions));
+    expect_counters(what);
+  endtask
+
+  // Core register reads cut by an APB reset of 4.5 ns, with pclk at least
+  // as fast as clk. A read completes, the next one is cut from 1 to 20 ns
+  // after it starts, and a read of DIES_OUT right after the reset must
+  // return its own value, not an answer left over from the cut read. DIES_OUT
+  // differs from the other counters and from STATUS.
+  task automatic reads_across_apb_reset();
+    real periods[3] = '{2.5, 3.2, 5.5};
+    real delay;
+    bit [31:0] data;
+    bit access_error;
+    bit abandoned;
+    string what;
+
+    // three dies out since a core reset
+    core_reset_assert();
+    wait_cycles(2);
+    @(negedge clk);
+    #1;
+    rst_n = 1'b1;
+    wait_cycles(8);
+    for (int i = 0; i < 3; i++) begin
+      builder.typical(8'h78 + i);
+      send_die();
+    end
+    wait_drained(20000, "three dies before the APB resets");
+    expect_register(DIES_OUT, 3, '1, "three dies before the APB resets");
+
+    foreach (periods[p]) begin
+      pclk_half_period_ns = periods[p] / 2.0;
+      repeat (4) @(posedge pclk);
+
+      // Neither reset edge falls on a clock edge.
+      for (int step = 0; step < 39; step++) begin
+        delay = 1.03 + 0.5 * step;
+        what = $sformatf("pclk period %0.1f ns, APB reset %0.2f ns into an OVERFLOWS read", periods[p], delay);
+
+        apb_read(PROTOCOL_ERRORS, data);
+        if (data != model.protocol_errors)
+          fail($sformatf("%s: PROTOCOL_ERRORS reads %08h before it, expected %08h", what, data,
+                         model.protocol_errors));
+
+        @(posedge pclk);
+        #1;
+        fork
+          u_apb.transfer(1'b0, OVERFLOWS, '0, data, access_error, abandoned);
+          begin
+            #(delay);
+            presetn = 1'b0;
+            #4.5;
+            presetn = 1'b1;
+          end
+        join
+        if (!abandoned && data != model.overflows)
+          fail($sformatf("%s: the read completed before the reset with %08h, expected %08h", what, data,
+                         model.overflows));
+
+        u_apb.transfer(1'b0, DIES_OUT, '0, data, access_error, abandoned);
+        if (access_error || abandoned || data != dies_out)
+          fail($sformatf("%s: DIES_OUT read right after the reset gives %08h, pslverr %0d, abandoned %0d, expected %08h without pslverr",
+                         what, data, access_error, abandoned, dies_out));
+      end
+    end
+
+    pclk_half_period_ns = 10.0;
+    repeat (4) @(posedge pclk);
+    expect_register(SLOT_ENABLE, all_slots, '1, "after the APB resets");
+    expect_register(BUDGET, 8, '1, "after the APB resets");
+    expect_counters("after the APB resets");
+  endtask
+
+  // SLOT_ENABLE and BUDGET written while the core is held in reset for
+  // about 2 us, in both orders and then three writes deep, over every slot
+  // enabled and BUDGET 255. The crossing holds one word at a time, so the
+  // later words have to reach the core before the reset ends. The dies are
+  // offered through the reset and must run on slot 0 alone under BUDGET 0.
+  task automatic settings_in_core_reset();
+    localparam int DIES = 4;
+    int first;
+    string what;
+
+    watchdog_cycles += 3 * 41000;
+    for (int variant = 0; variant < 3; variant++) begin
+      apb_write(SLOT_ENABLE, all_slots);
+      apb_write(BUDGET, 255);
+      wait_cycles(100);
+      core_reset_assert();
+      wait_cycles(16);
+
+      case (variant)
+        0: begin
+          what = "SLOT_ENABLE and then BUDGET written during a core reset";
+          apb_write(SLOT_ENABLE, 1);
+          apb_write(BUDGET, 0);
+        end
+        1: begin
+          what = "BUDGET and then SLOT_ENABLE written during a core reset";
+          apb_write(BUDGET, 0);
+          apb_write(SLOT_ENABLE, 1);
+        end
+        default: begin
+          what = "BUDGET 128, SLOT_ENABLE and BUDGET 0 written during a core reset";
+          apb_write(BUDGET, 128);
+          apb_write(SLOT_ENABLE, 1);
+          apb_write(BUDGET, 0);
+        end
+      endcase
+      expect_register(SLOT_ENABLE, 1, '1, what);
+      expect_register(BUDGET, 0, '1, what);
+
+      first = retire_cycle.size();
+      send_one_cell_then_diagonals(DIES);
+      wait_cycles(280);
+      @(negedge clk);
+      #1;
+      rst_n = 1'b1;
+      check_slot_zero_dies(first, DIES, 3 * DIES, what);
+    end
+  endtask
+
+  // A CONTROL write of 1 and then settings written while the core is held
+  // in reset. The test must run once the reset ends, with rec_ready low
+  // until bist_done, and the dies offered during it must then run on slot 0
+  // alone under BUDGET 0. The later words carry no second request, so
+  // STATUS still shows the one test once the dies have left.
+  task automatic control_then_settings_in_core_reset();
+    localparam int DIES = 4;
+    // The request waits in the crossing until the reset synchronizer lets
+    // the core go, 3 cycles after rst_n rises at most, and the core takes
+    // it within 3 more.
+    localparam int START_LIMIT = 6;
+    int first;
+    longint released;
+    longint first_ready;
+    string what;
+
+    what = "CONTROL and then SLOT_ENABLE and BUDGET written during a core reset";
+    watchdog_cycles += MBIST_CYCLES + 41000;
+    apb_write(SLOT_ENABLE, all_slots);
+    apb_write(BUDGET, 255);
+    apb_write(IRQ_STATUS, 32'hf);
+    wait_cycles(100);
+    core_reset_assert();
+    wait_cycles(16);
+
+    sram.expect_mbist();
+    apb_write(CONTROL, 1);
+    apb_write(SLOT_ENABLE, 1);
+    apb_write(BUDGET, 0);
+    wait_cycles(300);
+    @(negedge clk);
+    #1;
+    rst_n = 1'b1;
+    released = cycle;
+
+    // test running, then dies offered against it
+    // The dies wait until the test is seen running, because a record taken
+    // before the core decides the request would have it refused. Eight
+    // cycles on, a core register read is past the pslverr window of a core
+    // reset.
+    wait_cycles(8);
+    expect_register(STATUS, 32'd1 << BIST_ACTIVE, 32'hf, {what, ", soon after the reset"});
+    first = retire_cycle.size();
+    send_one_cell_then_diagonals(DIES);
+    first_ready = 0;
+    while (!bist_done && cycle - released < MBIST_CYCLES + START_LIMIT) begin
+      @(posedge clk);
+      if (rec_ready && first_ready == 0)
+        first_ready = cycle;
+    end
+    if (!bist_done)
+      fail($sformatf("%s: bist_done not seen within %0d cycles of the reset", what, MBIST_CYCLES + START_LIMIT));
+    else
+      $display("bist_done %0d cycles after the core reset that a CONTROL write waited in", cycle - released);
+    if (first_ready != 0 && first_ready + 2 < cycle)
+      fail($sformatf("%s: rec_ready high %0d cycles after the reset, %0d before the test ended", what,
+                     first_ready - released, cycle - first_ready));
+    if (bist_fail)
+      fail($sformatf("%s: bist_fail with no fault", what));
+
+    check_slot_zero_dies(first, DIES, 3 * DIES, what);
+    expect_register(STATUS, 32'd1 << BIST_DONE, 32'hf, {what, ", after the dies"});
+    expect_register(IRQ_STATUS, 32'd1 << IRQ_BIST_DONE, '1, {what, ", after the dies"});
+    apb_write(IRQ_STATUS, 32'hf);
   endtask
 
   // Stream errors: the same stream under two budget factors
@@ -1557,6 +1925,7 @@
     expect_register(STATUS, 32'h10, '1, "after a core reset that bist_start fell in");
 
     start_across_reset();
+    control_across_reset();
   endtask
 
   // Two more tests from CONTROL without the stuck bit. In each, the
@@ -1652,6 +2021,71 @@
     $display("bist_start across the core reset: tests from a rise %0d half cycles after it", first_start);
   endtask
 
+  // A CONTROL write of 1 with the core idle and in reset, the reset ending
+  // from two pclk cycles before the write starts to well after it has
+  // ended. The write must complete without pslverr, and the request must
+  // then end in a test or in a refusal.
+  task automatic control_across_reset();
+    real releases[10] = '{-40.0, -20.0, -14.0, -6.0, 0.0, 15.0, 30.0, 45.0, 70.0, 120.0};
+    bit write_error;
+    bit abandoned;
+    bit [31:0] data;
+    int waited;
+    string what;
+
+    watchdog_cycles += $size(releases) * (MBIST_CYCLES + 600);
+    foreach (releases[i]) begin
+      if (releases[i] < 0)
+        what = $sformatf("CONTROL write starting %0.0f ns after the core reset ends", -releases[i]);
+      else
+        what = $sformatf("CONTROL write starting %0.0f ns before the core reset ends", releases[i]);
+      core_reset_assert();
+      wait_cycles(2);
+      sram.expect_mbist();
+      apb_write(IRQ_STATUS, 32'hf);
+
+      // The write starts three pclk cycles on, and the reset ends off every
+      // clock edge.
+      @(posedge pclk);
+      #1;
+      fork
+        begin
+          repeat (3) @(posedge pclk);
+          #1;
+          u_apb.transfer(1'b1, CONTROL, 32'd1, data, write_error, abandoned);
+        end
+        begin
+          #(60.03 + releases[i]);
+          rst_n = 1'b1;
+        end
+      join
+      if (write_error || abandoned)
+        fail($sformatf("%s: completed with pslverr %0d, abandoned %0d", what, write_error, abandoned));
+
+      waited = 0;
+      while (!bist_done && waited < MBIST_CYCLES + 200) begin
+        @(posedge clk);
+        waited++;
+      end
+      wait_cycles(4);
+      apb_read(STATUS, data);
+      if (bist_done) begin
+        if (bist_fail)
+          fail($sformatf("%s: bist_fail with no fault", what));
+        if (data[3:0] != (32'd1 << BIST_DONE))
+          fail($sformatf("%s: STATUS reads %08h after bist_done, expected bit %0d alone of bits 3:0", what,
+                         data, BIST_DONE));
+        expect_register(IRQ_STATUS, 32'd1 << IRQ_BIST_DONE, '1, what);
+      end else if (data[BIST_REFUSED]) begin
+        expect_register(IRQ_STATUS, 32'd1 << IRQ_BIST_REFUSED, '1, what);
+      end else begin
+        fail($sformatf("%s: no bist_done within %0d cycles and no refusal, STATUS reads %08h", what,
+                       MBIST_CYCLES + 200, data));
+      end
+    end
+    apb_write(IRQ_STATUS, 32'hf);
+  endtask
+
   // Random res_ready and record gaps with settings changed under traffic
   task automatic test_backpressure();
     int dies;
