diff -ruN a/rtl/gilia_bank.sv b/rtl/gilia_bank.sv
--- a/rtl/gilia_bank.sv	2026-12-23 03:45:43.606729407 +0000
+++ b/rtl/gilia_bank.sv	2026-12-23 03:47:35.112689170 +0000
@@ -23,6 +23,7 @@
   output logic [3:0]            grant_slot,
 
   input  logic                  bist_active,
+  input  logic                  bist_clock,
   input  logic                  bist_read,
   input  logic                  bist_write,
   input  logic [7:0]            bist_address,
@@ -54,12 +55,12 @@
                       | memory_write
                       | pending_valid
                       | grant_valid
-                      | bist_active;
+                      | bist_clock;
 
   gilia_clock_gate u_clock_gate (
     .clk         (clk),
     .enable      (clock_enable),
-    .test_enable (test_mode | bist_active),
+    .test_enable (test_mode | bist_clock),
     .gated_clk   (gated_clk)
   );
 
diff -ruN a/rtl/gilia_fail_store.sv b/rtl/gilia_fail_store.sv
--- a/rtl/gilia_fail_store.sv	2026-12-23 03:45:43.607102485 +0000
+++ b/rtl/gilia_fail_store.sv	2026-12-23 03:47:43.389071087 +0000
@@ -2,7 +2,8 @@
 // Record i of the die at resident index p lives in bank i % 8 at entry
 // 8 * p + i / 8. Slot requests arrive decoded to their bank from the
 // crossbar, the ingest write is decoded here, and every bank returns its read
-// data with the slot it granted.
+// data with the slot it granted. In MBIST the even banks belong to memory
+// group 0 and the odd banks to group 1.
 module gilia_fail_store #(
   parameter int SLOTS = 8
 ) (
@@ -23,8 +24,9 @@
   output logic [7:0][3:0]       bank_grant_slot,
 
   input  logic                  bist_active,
-  input  logic                  bist_read,
-  input  logic                  bist_write,
+  input  logic [1:0]            bist_clock,
+  input  logic [1:0]            bist_read,
+  input  logic [1:0]            bist_write,
   input  logic [7:0]            bist_address,
   input  logic                  bist_data,
   input  logic                  bist_expect,
@@ -55,8 +57,9 @@
       .grant_valid   (bank_grant_valid[b]),
       .grant_slot    (bank_grant_slot[b]),
       .bist_active   (bist_active),
-      .bist_read     (bist_read),
-      .bist_write    (bist_write),
+      .bist_clock    (bist_clock[b % 2]),
+      .bist_read     (bist_read[b % 2]),
+      .bist_write    (bist_write[b % 2]),
       .bist_address  (bist_address),
       .bist_data     (bist_data),
       .bist_expect   (bist_expect),
diff -ruN a/rtl/gilia_mbist.sv b/rtl/gilia_mbist.sv
--- a/rtl/gilia_mbist.sv	2026-12-23 03:45:43.607229363 +0000
+++ b/rtl/gilia_mbist.sv	2026-12-23 03:47:35.111147735 +0000
@@ -1,10 +1,11 @@
-// March C- controller for every SRAM of the block, all run in parallel.
-// A request (rising edge of the bist_start pin or a CONTROL write) first
+// March C- controller for every SRAM of the block, run in two groups of
+// eight memories, one group after the other. A request (rising edge of the bist_start pin or a CONTROL write) first
 // raises bist_hold for two cycles and then starts the test only if the core
 // was idle in both of them, else it is refused. The controller only issues
 // the operations with the expected read value, since the collar in each SRAM
 // wrapper compares by itself, and it reads the combined fail flag once the
-// last read has left the wrappers' pipelines.
+// last read has left the wrappers' pipelines. Only the units of the group
+// under test take the clock, to hold MBIST power near half.
 module gilia_mbist (
   input  logic       clk,
   input  logic       rst_n,
@@ -29,6 +30,8 @@
   output logic       bist_data,
   output logic       bist_expect,
   output logic       bist_clear,
+  output logic       bist_group,
+  output logic [1:0] bist_clock,
   input  logic       memory_fail,
 
   // result
@@ -45,15 +48,21 @@
     CHECK,
     CLEAR,
     MARCH,
-    DRAIN
+    DRAIN,
+    GROUP_SWITCH,
+    SECOND_MARCH
   } state_t;
 
   // Clearing lasts three cycles, so that a compare armed by the last
   // functional read before the start is also cleared. Draining lasts eight
   // cycles: the bus register, the three collar stages and the fail register
   // here take five, and three are left for a unit that registers its fail.
+  // The switch between the groups lasts as long, with the first group still
+  // clocked, so that its last compare sets its fail flag before its clock
+  // stops.
   localparam logic [2:0] CLEAR_LAST = 3'd2;
   localparam logic [2:0] DRAIN_LAST = 3'd7;
+  localparam logic [2:0] SWITCH_LAST = 3'd7;
 
   state_t     state;
   logic [2:0] element;
@@ -159,7 +168,7 @@
             state <= MARCH;
           end
         end
-        MARCH: begin
+        MARCH, SECOND_MARCH: begin
           wait_count <= 3'd0;
           if (!element_single && !second_op) begin
             second_op <= 1'b1;
@@ -169,11 +178,20 @@
             if (element_end) begin
               element <= element + 3'd1;
               if (element == 3'd5) begin
-                state <= DRAIN;
+                state <= (state == MARCH) ? GROUP_SWITCH : DRAIN;
               end
             end
           end
         end
+        GROUP_SWITCH: begin
+          wait_count <= wait_count + 3'd1;
+          element    <= 3'd0;
+          step       <= 8'd0;
+          second_op  <= 1'b0;
+          if (wait_count == SWITCH_LAST) begin
+            state <= SECOND_MARCH;
+          end
+        end
         DRAIN: begin
           wait_count <= wait_count + 3'd1;
           if (wait_count == DRAIN_LAST) begin
@@ -200,10 +218,11 @@
     end else begin
       bist_hold    <= (state == IDLE && start) || (state == HOLD);
       bist_active  <= (state == CHECK && idle_seen && idle_now) || (state == CLEAR) || (state == MARCH)
+                   || (state == GROUP_SWITCH) || (state == SECOND_MARCH)
                    || (state == DRAIN && wait_count != DRAIN_LAST);
       bist_clear   <= (state == CHECK && idle_seen && idle_now) || (state == CLEAR && wait_count != CLEAR_LAST);
-      bist_read    <= (state == MARCH) && op_read;
-      bist_write   <= (state == MARCH) && op_write;
+      bist_read    <= (state == MARCH || state == SECOND_MARCH) && op_read;
+      bist_write   <= (state == MARCH || state == SECOND_MARCH) && op_write;
       bist_address <= element_down ? ~step : step;
       bist_data    <= op_value;
     end
@@ -212,6 +231,17 @@
   // One register serves as write data and as the value expected by a read.
   assign bist_expect = bist_data;
 
+  // memory groups
+  // An operation leaves the bus register one cycle after its state, so the
+  // group that the bus addresses follows the state with that delay: the
+  // last operation of the first march goes out in the switch, and that of
+  // the second in the drain. Group 0 takes the clock from the clear to the
+  // end of the switch, group 1 from the switch to the end of the drain, and
+  // both while the fail flags are cleared.
+  assign bist_group    = (state == SECOND_MARCH) || (state == DRAIN);
+  assign bist_clock[0] = bist_active && !bist_group;
+  assign bist_clock[1] = bist_active && (state != MARCH);
+
   // result
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/gilia_ras.sv b/rtl/gilia_ras.sv
--- a/rtl/gilia_ras.sv	2026-12-23 03:45:43.607286429 +0000
+++ b/rtl/gilia_ras.sv	2026-12-23 03:47:46.970076774 +0000
@@ -80,11 +80,22 @@
   logic       bist_expect;
   logic       bist_clear;
   logic       bist_hold;
+  logic       bist_group;
+  logic [1:0] bist_clock;
+  logic [1:0] group_read;
+  logic [1:0] group_write;
   logic       store_fail;
   logic       scheduler_fail;
   logic       buffer_fail;
   logic [SLOTS-1:0] slot_fail;
 
+  // MBIST groups
+  // Group 0 holds the even banks, the even slots' stacks and the context
+  // table, group 1 the odd banks, the odd slots' stacks and the result
+  // buffer. Each group's memories see the bus only in their own march.
+  assign group_read  = {bist_read & bist_group, bist_read & ~bist_group};
+  assign group_write = {bist_write & bist_group, bist_write & ~bist_group};
+
   // ingest
   logic        store_write_valid;
   logic [2:0]  store_write_bank;
@@ -170,8 +181,9 @@
     .bank_grant_valid  (bank_grant_valid),
     .bank_grant_slot   (bank_grant_slot),
     .bist_active       (bist_active),
-    .bist_read         (bist_read),
-    .bist_write        (bist_write),
+    .bist_clock        (bist_clock),
+    .bist_read         (group_read),
+    .bist_write        (group_write),
     .bist_address      (bist_address),
     .bist_data         (bist_data),
     .bist_expect       (bist_expect),
@@ -249,8 +261,9 @@
       .result_word        (result_word[i]),
       .result_last        (result_last[i]),
       .bist_active        (bist_active),
-      .bist_read          (bist_read),
-      .bist_write         (bist_write),
+      .bist_clock         (bist_clock[i % 2]),
+      .bist_read          (group_read[i % 2]),
+      .bist_write         (group_write[i % 2]),
       .bist_address       (bist_address),
       .bist_data          (bist_data),
       .bist_expect        (bist_expect),
@@ -302,8 +315,8 @@
     .resident_any   (resident_any),
     .preempt_event  (preempt_event),
     .bist_active    (bist_active),
-    .bist_read      (bist_read),
-    .bist_write     (bist_write),
+    .bist_read      (group_read[0]),
+    .bist_write     (group_write[0]),
     .bist_address   (bist_address),
     .bist_data      (bist_data),
     .bist_expect    (bist_expect),
@@ -333,8 +346,8 @@
     .report_die     (report_die),
     .buffer_empty   (buffer_empty),
     .bist_active    (bist_active),
-    .bist_read      (bist_read),
-    .bist_write     (bist_write),
+    .bist_read      (group_read[1]),
+    .bist_write     (group_write[1]),
     .bist_address   (bist_address),
     .bist_data      (bist_data),
     .bist_expect    (bist_expect),
@@ -496,6 +509,8 @@
     .bist_data     (bist_data),
     .bist_expect   (bist_expect),
     .bist_clear    (bist_clear),
+    .bist_group    (bist_group),
+    .bist_clock    (bist_clock),
     .memory_fail   (store_fail | scheduler_fail | buffer_fail | (slot_fail != '0)),
     .bist_done     (bist_done),
     .bist_fail     (bist_fail),
diff -ruN a/rtl/gilia_slot.sv b/rtl/gilia_slot.sv
--- a/rtl/gilia_slot.sv	2026-12-23 03:45:43.607643678 +0000
+++ b/rtl/gilia_slot.sv	2026-12-23 03:47:35.111775059 +0000
@@ -40,6 +40,7 @@
   output logic        result_last,
 
   input  logic        bist_active,
+  input  logic        bist_clock,
   input  logic        bist_read,
   input  logic        bist_write,
   input  logic [7:0]  bist_address,
@@ -68,8 +69,8 @@
 
   gilia_clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (busy | start_valid | bist_active),
-    .test_enable (test_mode | bist_active),
+    .enable      (busy | start_valid | bist_clock),
+    .test_enable (test_mode | bist_clock),
     .gated_clk   (slot_clk)
   );
 
