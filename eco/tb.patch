diff -ruN a/tb/kvc_apb_master.sv b/tb/kvc_apb_master.sv
--- a/tb/kvc_apb_master.sv
+++ b/tb/kvc_apb_master.sv
@@ -6,6 +6,10 @@
 package kvc_apb_agent;
   import kvc_ref_model::*;
 
+  // Sequence-table access bound in pclk cycles: a core register takes 4 with both crossings, and a table access adds
+  // the core half's table wait, request and answer (4 edges) and the table's 141, 145 ns or at most 15 pclk edges.
+  localparam int TABLE_ACCESS_CYCLES = 19;
+
   class kvc_apb_master;
     virtual kvc_tb_if vif;
     int               timeout_cycles;
@@ -14,6 +18,15 @@
     int               access_cycles;
     int               accesses;
 
+    // Sequence-table accesses, judged only while the engine runs through
+    // the whole access. The env keeps engine_up and clears table_known at
+    // every engine reset, since that clears TBL_ADDR.
+    bit               engine_up;
+    bit               table_known;
+    bit               sequence_table;
+    int               table_accesses;
+    int               table_worst;
+
     function new(virtual kvc_tb_if vif);
       this.vif        = vif;
       timeout_cycles  = 1000;
@@ -21,6 +34,32 @@
       end_time        = 0;
       access_cycles   = 0;
       accesses        = 0;
+      engine_up       = 1'b0;
+      table_known     = 1'b0;
+      sequence_table  = 1'b0;
+      table_accesses  = 0;
+      table_worst     = 0;
+    endfunction
+
+    // A write of TBL_ADDR that a reset cuts may or may not have landed
+    function void note_table(bit write, bit [11:0] address, bit [31:0] wdata, bit done, bit error,
+                             bit engine_stayed_up, int cycles);
+      string kind;
+      if (!write) return;
+      if (address == REG_TBL_ADDR) begin
+        table_known    = done && !error;
+        sequence_table = wdata[16];
+        return;
+      end
+      if (address != REG_TBL_CMD || wdata[1:0] == 2'b00 || !done || error) return;
+      if (!table_known || !sequence_table || !engine_stayed_up) return;
+      table_accesses++;
+      if (cycles > table_worst) table_worst = cycles;
+      if (wdata[1]) kind = "write";
+      else          kind = "read";
+      if (cycles > TABLE_ACCESS_CYCLES)
+        fail($sformatf("APB sequence-table %s ended %0d pclk cycles after the setup phase, bound %0d", kind, cycles,
+                       TABLE_ACCESS_CYCLES));
     endfunction
 
     task automatic release_bus();
@@ -39,6 +78,7 @@
                           output bit [31:0] rdata, output bit error, output bit done,
                           input bit aligned = 1'b1);
       int cycles = 0;
+      bit engine_stayed_up;
       rdata = '0;
       error = 1'b0;
       done  = 1'b0;
@@ -59,11 +99,13 @@
         vif.apb_paddr   = address;
         vif.apb_pwdata  = wdata;
       end
-      start_time = $realtime;
+      start_time       = $realtime;
+      engine_stayed_up = engine_up;
 
       // setup phase
       @(posedge vif.apb_pclk);
       if (vif.apb_presetn !== 1'b1) begin
+        note_table(write, address, wdata, 1'b0, 1'b0, 1'b0, 0);
         release_bus();
         return;
       end
@@ -73,13 +115,16 @@
       forever begin
         @(posedge vif.apb_pclk);
         cycles++;
+        engine_stayed_up &= engine_up;
         if (vif.apb_presetn !== 1'b1) begin
+          note_table(write, address, wdata, 1'b0, 1'b0, 1'b0, 0);
           release_bus();
           return;
         end
         if (vif.apb_pready === 1'b1) break;
         if (cycles > timeout_cycles) begin
           fail($sformatf("APB %s of h%03h never completed", write ? "write" : "read", address));
+          note_table(write, address, wdata, 1'b0, 1'b0, 1'b0, 0);
           release_bus();
           return;
         end
@@ -95,6 +140,7 @@
       end_time      = $realtime;
       access_cycles = cycles;
       accesses++;
+      note_table(write, address, wdata, done, error, engine_stayed_up, cycles);
       release_bus();
     endtask
   endclass
diff -ruN a/tb/kvc_env.sv b/tb/kvc_env.sv
--- a/tb/kvc_env.sv
+++ b/tb/kvc_env.sv
@@ -240,6 +240,7 @@
     // ----------------------------------------------------------------------
     function void on_core_reset();
       core_resets++;
+      apb.table_known = 1'b0;
       model.reset_core();
       scheduler.flush();
       admission.forgive();
@@ -256,6 +257,7 @@
       bist_finished    = 1'b1;
       bist_resume_edge = cycle;
       bist_runs++;
+      apb.table_known = 1'b0;
       model.reset_after_bist();
       scheduler.flush();
       clear_error_rules();
@@ -342,6 +344,7 @@
       cycle++;
       track_phase();
       track_bist();
+      apb.engine_up = phase == CORE_RUN && !bist_window;
 
       if ((phase == CORE_RESET && cycle >= reset_edge + RESET_GRACE))
         check_quiet("in core reset");
diff -ruN a/tb/kvc_ref_model.sv b/tb/kvc_ref_model.sv
--- a/tb/kvc_ref_model.sv
+++ b/tb/kvc_ref_model.sv
@@ -52,7 +52,7 @@
   localparam bit [11:0] REG_TBL_DATA1         = 12'h08C;
 
   localparam bit [31:0] ID_VALUE     = 32'h4B56_4301;
-  localparam bit [31:0] IDCODE_VALUE = 32'h1D4C_7001;
+  localparam bit [31:0] IDCODE_VALUE = 32'h2D4C_7001;
 
   localparam bit [3:0] IR_IDCODE = 4'b0001;
   localparam bit [3:0] IR_BIST   = 4'b1000;
diff -ruN a/tb/kvc_tb.sv b/tb/kvc_tb.sv
--- a/tb/kvc_tb.sv
+++ b/tb/kvc_tb.sv
@@ -206,6 +206,8 @@
       default:        fail({"unknown test ", name});
     endcase
 
+    note($sformatf("%0d sequence-table accesses over APB judged, worst %0d pclk cycles, bound %0d",
+                   env.apb.table_accesses, env.apb.table_worst, kvc_apb_agent::TABLE_ACCESS_CYCLES));
     env.wait_cycles(20);
     if (failures == 0) $display("BENCH PASS");
     else               $display("BENCH FAIL %0d checks failed", failures);
diff -ruN a/tb/kvc_traffic_tests.sv b/tb/kvc_traffic_tests.sv
--- a/tb/kvc_traffic_tests.sv
+++ b/tb/kvc_traffic_tests.sv
@@ -21,6 +21,8 @@
     longint since;
   } lent_range_t;
 
+  localparam int TABLE_ROUNDS = 24;
+
   class kvc_traffic_tests extends kvc_test_base;
 
     function new(kvc_env env);
@@ -774,6 +776,7 @@
       one_macro_countdowns();
       resume_alone();
       every_sequence();
+      table_behind_walks();
     endtask
 
     // With desc_ready held low the FIFO fills to the high-water mark, and
@@ -1537,6 +1540,69 @@
       end
       env.drain("every sequence", 0, 16);
     endtask
+
+    // Sequence-table writes and reads over APB behind walks on all five
+    // lanes, all in table macro 0 and each of 8 pages, 40 sequences a round.
+    // Half the walks resume pages already in SRAM and end at once, the
+    // highest rate of walk ends. The other half move their pages between
+    // HBM and SRAM, and their completions, 16 to 220 cycles after issue,
+    // interleave the count-downs of many sequences, most of which miss in
+    // the table's cache. Gaps on the schedule link move the walk starts
+    // over the phases of the walk ends.
+    task automatic table_behind_walks();
+      int        quick [$];
+      int        moving [$];
+      int        scratch [$] = '{472, 476, 480, 484};
+      int        before_accesses;
+      int        before_worst;
+      bit [63:0] entry;
+      for (int i = 0; i < 20; i++) begin
+        quick.push_back(312 + 8 * i);
+        moving.push_back(316 + 8 * i);
+        map_range(2048 + 16 * i, 8, TIER_SRAM);
+        map_range(2056 + 16 * i, 8, TIER_HBM);
+        define(quick[i], 2048 + 16 * i, 8);
+        define(moving[i], 2056 + 16 * i, 8);
+      end
+      foreach (scratch[i]) define(scratch[i], 2400 + i, 1);
+      settle();
+
+      env.copy.in_order    = 1'b0;
+      env.copy.latency_min = 16;
+      env.copy.latency_max = 220;
+      env.scheduler.gap_percent = 20;
+      before_accesses = env.apb.table_accesses;
+      before_worst    = env.apb.table_worst;
+      env.apb.table_worst = 0;
+      for (int round = 0; round < TABLE_ROUNDS; round++) begin
+        for (int i = 0; i < 20; i++) begin
+          void'(resume(quick[i], 16'h0E00 + 16'(round)));
+          if (round % 2 == 0) void'(resume(moving[i], 16'h0E00 + 16'(round)));
+          else                void'(offload(moving[i], 16'h0E00 + 16'(round), TIER_HBM));
+        end
+      end
+      for (int access = 0; !env.scheduler.idle(); access++) begin
+        int s = scratch[access % scratch.size()];
+        if (access % 2 == 0) begin
+          entry        = '0;
+          entry[11:0]  = 12'(random.range(0, 4095));
+          entry[24:12] = 13'(random.range(1, 64));
+          entry[53:38] = 16'(random.range(0, 65535));
+          env.write_sequence(s, entry);
+        end else begin
+          env.read_sequence_raw(s, entry);
+        end
+      end
+      env.scheduler.gap_percent = 0;
+      note($sformatf("table behind walks: %0d sequence-table accesses over APB, worst %0d pclk cycles, bound %0d",
+                     env.apb.table_accesses - before_accesses, env.apb.table_worst, kvc_apb_agent::TABLE_ACCESS_CYCLES));
+      if (env.apb.table_worst < before_worst) env.apb.table_worst = before_worst;
+      settle();
+      env.copy.in_order    = 1'b1;
+      env.copy.latency_min = 20;
+      env.copy.latency_max = 20;
+      env.drain("table behind walks", 8);
+    endtask
   endclass
 
 endpackage
