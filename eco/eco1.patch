diff -ruN a/rtl/gilia_bank.sv b/rtl/gilia_bank.sv
--- a/rtl/gilia_bank.sv	2026-12-23 05:01:50.616219365 +0000
+++ b/rtl/gilia_bank.sv	2026-12-23 05:01:50.626295786 +0000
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
--- a/rtl/gilia_fail_store.sv	2026-12-23 05:01:50.616464915 +0000
+++ b/rtl/gilia_fail_store.sv	2026-12-23 05:01:50.626546866 +0000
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
--- a/rtl/gilia_mbist.sv	2026-12-23 05:01:50.616833345 +0000
+++ b/rtl/gilia_mbist.sv	2026-12-23 05:01:50.768255715 +0000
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
@@ -212,6 +231,19 @@
   // One register serves as write data and as the value expected by a read.
   assign bist_expect = bist_data;
 
+  // memory groups
+  // An operation leaves the bus register one cycle after its state, so the
+  // group that the bus addresses follows the state with that delay: the
+  // last operation of the first march goes out in the first cycle of the
+  // switch, and that of the second in the drain. Group 0 takes the clock
+  // from the clear to the end of the switch, group 1 from the second cycle
+  // of the switch to the end of the drain, and both while the fail flags
+  // are cleared.
+  assign bist_group    = (state == SECOND_MARCH) || (state == DRAIN);
+  assign bist_clock[0] = bist_active && !bist_group;
+  assign bist_clock[1] = bist_active && (state != MARCH)
+                      && !(state == GROUP_SWITCH && wait_count == 3'd0);
+
   // result
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/gilia_ras.sv b/rtl/gilia_ras.sv
--- a/rtl/gilia_ras.sv	2026-12-23 05:01:50.616886324 +0000
+++ b/rtl/gilia_ras.sv	2026-12-23 05:01:50.627043596 +0000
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
--- a/rtl/gilia_slot.sv	2026-12-23 05:01:50.617211973 +0000
+++ b/rtl/gilia_slot.sv	2026-12-23 05:01:50.627300206 +0000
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
 
diff -ruN a/tb/gilia_ras_tb.sv b/tb/gilia_ras_tb.sv
--- a/tb/gilia_ras_tb.sv	2026-12-23 05:01:50.618170217 +0000
+++ b/tb/gilia_ras_tb.sv	2026-12-23 05:01:50.627618833 +0000
@@ -35,7 +35,8 @@
   localparam int IRQ_DROPPED = 2;
   localparam int IRQ_BIST_REFUSED = 3;
 
-  localparam int MBIST_CYCLES = 10 * 256 + 20;
+  // March C- of two groups of memories, one after the other
+  localparam int MBIST_CYCLES = 2 * 10 * 256 + 40;
   localparam int FETCH_LATENCY = 4;
   // forced-path regions: region start and end, eight nodes, three column
   // branches
@@ -1422,6 +1423,9 @@
     end
     wait_bist_done("MBIST at idle", cycles);
     $display("FIGURE mbist_cycles %0d", cycle - started);
+    if (cycle - started > MBIST_CYCLES)
+      fail($sformatf("MBIST took %0d cycles from the bist_start rise to bist_done, at most %0d allowed",
+                     cycle - started, MBIST_CYCLES));
     $display("FIGURE mbist_start_ns %0.0f", mbist_start);
     $display("FIGURE mbist_end_ns %0.0f", $realtime);
     if (first_accept != 0 && first_accept + 2 < cycle)
@@ -1456,8 +1460,10 @@
     apb_write(IRQ_STATUS, 32'hf);
     if (sram.mbist_tests != 2)
       fail($sformatf("%0d MBIST tests seen at the memories, expected 2", sram.mbist_tests));
-    if (sram_fault != 0)
+    if (sram_fault != 0) begin
+      last_read_faults();
       return;
+    end
 
     // refused under traffic, which goes on untouched
     ready_percent = 20;
@@ -1553,6 +1559,35 @@
     start_across_reset();
   endtask
 
+  // Two more tests from CONTROL without the stuck bit. In each, the
+  // memories of one group take a coupling fault that only the last read of
+  // that group's march finds, so the group's last compare must still reach
+  // bist_fail.
+  task automatic last_read_faults();
+    int cycles;
+    int count;
+
+    sram_activity::stuck_fault = 1'b0;
+    for (int g = 0; g < 2; g++) begin
+      sram.couple(g);
+      sram.expect_mbist();
+      apb_write(CONTROL, 1);
+      count = 0;
+      while (bist_done && count < 200) begin
+        @(posedge clk);
+        count++;
+      end
+      wait_bist_done($sformatf("MBIST with a last-read fault in group %0d", g), cycles);
+      if (!bist_fail)
+        fail($sformatf("bist_fail low after a fault that only the last read of group %0d's march finds", g));
+      apb_write(IRQ_STATUS, 32'hf);
+    end
+    sram.couple(-1);
+    sram_activity::stuck_fault = 1'b1;
+    if (sram.mbist_tests != 4)
+      fail($sformatf("%0d MBIST tests seen at the memories, expected 4", sram.mbist_tests));
+  endtask
+
   // The start pin rises at each half-cycle phase from two cycles before the
   // core reset pin rises to seven after it, and stays high past the release.
   // A pin already high at the release must start nothing, a rise well after
diff -ruN a/tb/models/sram_single_port_model.sv b/tb/models/sram_single_port_model.sv
--- a/tb/models/sram_single_port_model.sv	2026-12-23 05:01:50.618434030 +0000
+++ b/tb/models/sram_single_port_model.sv	2026-12-23 05:01:50.628083673 +0000
@@ -15,13 +15,27 @@
   int      widths[$];
   bit      recording = 1'b0;
   access_t accesses[$];
+  int      edges[$];
+
+  // Fault controls of the testbench: the stuck bit of +sram_fault, and a
+  // coupling fault per memory
+  bit      stuck_fault = 1'b1;
+  bit      coupling_fault[$];
 
   function automatic int register(string name, int width);
     names.push_back(name);
     widths.push_back(width);
+    edges.push_back(0);
+    coupling_fault.push_back(1'b0);
     return names.size() - 1;
   endfunction
 
+  // rising edges of A_CLK, counted per memory until the testbench takes them
+  function automatic void clock_edge(int memory);
+    if (recording)
+      edges[memory]++;
+  endfunction
+
   // data is the word written, or the word read
   function automatic void record(int memory, bit write, bit read, bit [7:0] address, bit [63:0] data);
     access_t access;
@@ -66,6 +80,7 @@
 
   logic [WIDTH-1:0] memory [256];
   logic [WIDTH-1:0] stored;
+  logic [WIDTH-1:0] stuck_mask;
   logic [WIDTH-1:0] fault_mask;
   int fault;
   int memory_id;
@@ -85,20 +100,29 @@
     else $error("%m: A_BIST_EN high");
   end
 
+  always @(posedge A_CLK)
+    sram_activity::clock_edge(memory_id);
+
   // Write with bit mask, then read; both together is a write-through.
   // Every enabled cycle goes to the activity record, where the testbench
   // judges whether the function needed it.
   always @(posedge A_CLK) begin
     if (A_MEN && !A_BIST_EN) begin
       stored = memory[A_ADDR];
+      stuck_mask = sram_activity::stuck_fault ? fault_mask : '0;
       if (A_WEN) begin
+        // With the coupling fault on, bit 0 of word 254 falling sets the
+        // fault bit of word 255. In a March C- only the last element's read
+        // of word 255, the last read of the march, finds it.
+        if (sram_activity::coupling_fault[memory_id] && A_ADDR == 8'd254 && stored[0] && !A_DIN[0])
+          memory[255][FAULT_BIT] <= 1'b1;
         stored = (stored & ~A_BM) | (A_DIN & A_BM);
         memory[A_ADDR] <= stored;
       end
       if (A_REN)
-        A_DOUT <= A_ADDR == FAULT_ADDRESS ? stored ^ fault_mask : stored;
+        A_DOUT <= A_ADDR == FAULT_ADDRESS ? stored ^ stuck_mask : stored;
       sram_activity::record(memory_id, A_WEN, A_REN, A_ADDR,
-                            64'(A_REN && A_ADDR == FAULT_ADDRESS ? stored ^ fault_mask : stored));
+                            64'(A_REN && A_ADDR == FAULT_ADDRESS ? stored ^ stuck_mask : stored));
     end
   end
 
diff -ruN a/tb/sram_access_checks.sv b/tb/sram_access_checks.sv
--- a/tb/sram_access_checks.sv	2026-12-23 05:01:50.618520803 +0000
+++ b/tb/sram_access_checks.sv	2026-12-23 05:01:50.628286672 +0000
@@ -13,6 +13,7 @@
   localparam int MAX_SAVED = 3;
   localparam int MARCH_READS = 5;
   localparam int MARCH_WRITES = 5;
+  localparam int GROUPS = 2;
   localparam int MEMORIES = 32;
   localparam int REPORTED = 3;
 
@@ -162,6 +163,14 @@
     int march_writes[MEMORIES][256];
     int mbist_tests;
 
+    // MBIST groups: the cycles of each group's first and last operation in
+    // the running test, and the A_CLK edges of every memory since it began
+    int group_size[GROUPS];
+    longint group_first[GROUPS];
+    longint group_last[GROUPS];
+    sram_activity::access_t group_cycle[$];
+    longint edge_cycles[MEMORIES][$];
+
     // counts for the run's summary
     longint bank_reads;
     longint bank_writes;
@@ -213,6 +222,16 @@
       endcase
     endfunction
 
+    // Even banks, even slots' stacks and the context table form group 0,
+    // the odd ones and the result buffer group 1.
+    function int group(int memory);
+      case (kinds[memory])
+        BANK, STACK: return units[memory] % 2;
+        CONTEXT: return 0;
+        default: return 1;
+      endcase
+    endfunction
+
     function string describe(sram_activity::access_t access);
       string what;
       if (access.write && access.read)
@@ -283,6 +302,11 @@
         stacks.push_back(state);
       end
 
+      foreach (group_size[g])
+        group_size[g] = 0;
+      foreach (kinds[memory])
+        group_size[group(memory)]++;
+
       if (banks != BANKS || contexts != 1 || buffers != 1 || stack_count != slots)
         error($sformatf("SRAM models found: %0d banks, %0d context tables, %0d result buffers, %0d stacks for slots 0 to %0d",
                         banks, contexts, buffers, stack_count, slots - 1));
@@ -460,6 +484,7 @@
           mbist_running = 1'b1;
         if (mbist_running) begin
           march(access);
+          group_cycle.push_back(access);
           continue;
         end
         if (quiet) begin
@@ -475,6 +500,15 @@
         endcase
       end
       sram_activity::accesses.delete();
+      if (group_cycle.size() != 0)
+        march_groups();
+      group_cycle.delete();
+
+      foreach (sram_activity::edges[memory]) begin
+        if (mbist_running && sram_activity::edges[memory] != 0 && memory < MEMORIES)
+          edge_cycles[memory].push_back(cycle);
+        sram_activity::edges[memory] = 0;
+      end
 
       foreach (stacks[slot])
         if (stacks[slot].step != NONE && stacks[slot].step_cycle + 1 < cycle)
@@ -797,11 +831,101 @@
       end
     endfunction
 
+    // One cycle of MBIST operations: one group at a time, group 0 first,
+    // and every memory of the group with the same operation on the same word.
+    function void march_groups();
+      sram_activity::access_t first[GROUPS];
+      int count[GROUPS];
+      bit [63:0] ones;
+      bit [63:0] value;
+      int g;
+
+      check = "MBIST groups";
+      count = '{0, 0};
+      foreach (group_cycle[i]) begin
+        g = group(group_cycle[i].memory);
+        ones = {64{1'b1}} >> (64 - sram_activity::widths[group_cycle[i].memory]);
+        value = group_cycle[i].data == ones ? '1 : group_cycle[i].data;
+        if (count[g] == 0) begin
+          first[g] = group_cycle[i];
+          first[g].data = value;
+        end else if (group_cycle[i].write != first[g].write || group_cycle[i].address != first[g].address
+                     || (group_cycle[i].write && value != first[g].data)) begin
+          error($sformatf("%s with %0h, and %s with %0h in the same cycle", describe(first[g]), first[g].data,
+                          describe(group_cycle[i]), group_cycle[i].data));
+        end
+        count[g]++;
+      end
+
+      if (count[0] != 0 && count[1] != 0)
+        error($sformatf("%s of group 0 and %s of group 1 in the same cycle", describe(first[0]),
+                        describe(first[1])));
+      else if (count[1] != 0 && group_first[0] < 0 && group_first[1] < 0)
+        error($sformatf("%s: group 1's march began before group 0's", describe(first[1])));
+      else if (count[0] != 0 && group_first[1] >= 0)
+        error($sformatf("%s: group 0 operation %0d cycles after group 1's march began", describe(first[0]),
+                        cycle - group_first[1]));
+
+      for (g = 0; g < GROUPS; g++) begin
+        if (count[g] == 0)
+          continue;
+        if (count[g] != group_size[g])
+          error($sformatf("%s: %0d of the %0d memories of group %0d in this cycle", describe(first[g]), count[g],
+                          group_size[g], g));
+        if (group_first[g] < 0)
+          group_first[g] = cycle;
+        group_last[g] = cycle;
+      end
+    endfunction
+
+    // Coupling fault in the banks and stacks of group g, or in none for
+    // g = -1. These are the memories whose clock stops after their march.
+    function void couple(int g);
+      foreach (kinds[memory])
+        sram_activity::coupling_fault[memory] = group(memory) == g && kinds[memory] inside {BANK, STACK};
+    endfunction
+
+    // The banks and stacks of one group take no A_CLK edge from the first
+    // to the last operation of the other group's march.
+    function void march_clocks();
+      int g;
+      int count;
+      longint first_edge;
+
+      check = "MBIST clocks";
+      for (int memory = 0; memory < kinds.size() && memory < MEMORIES; memory++) begin
+        if (!(kinds[memory] inside {BANK, STACK}))
+          continue;
+        g = 1 - group(memory);
+        if (group_first[g] < 0)
+          continue;
+        count = 0;
+        first_edge = -1;
+        for (int i = 0; i < edge_cycles[memory].size(); i++) begin
+          if (edge_cycles[memory][i] >= group_first[g] && edge_cycles[memory][i] <= group_last[g]) begin
+            if (count == 0)
+              first_edge = edge_cycles[memory][i];
+            count++;
+          end
+        end
+        if (count != 0)
+          error($sformatf("%s: A_CLK rose in %0d cycles of group %0d's march, which ran for %0d cycles, first in its cycle %0d",
+                          label(memory), count, g, group_last[g] - group_first[g] + 1, first_edge - group_first[g]));
+      end
+    endfunction
+
     function void clear_march();
       foreach (march_reads[memory, address]) begin
         march_reads[memory][address] = 0;
         march_writes[memory][address] = 0;
       end
+      foreach (group_first[g]) begin
+        group_first[g] = -1;
+        group_last[g] = -1;
+      end
+      group_cycle.delete();
+      foreach (edge_cycles[memory])
+        edge_cycles[memory].delete();
     endfunction
 
     function void march_end();
@@ -819,6 +943,7 @@
           end
         end
       end
+      march_clocks();
       clear_march();
       foreach (stacks[slot])
         stacks[slot].clear();
