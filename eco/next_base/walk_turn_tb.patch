--- a/tb/kvc_ref_model.sv
+++ b/tb/kvc_ref_model.sv
@@ -52,8 +52,8 @@
   localparam bit [11:0] REG_TBL_DATA0         = 12'h088;
   localparam bit [11:0] REG_TBL_DATA1         = 12'h08C;
 
-  localparam bit [31:0] ID_VALUE     = 32'h4B56_4303;
-  localparam bit [31:0] IDCODE_VALUE = 32'h3D4C_7001;
+  localparam bit [31:0] ID_VALUE     = 32'h4B56_4304;
+  localparam bit [31:0] IDCODE_VALUE = 32'h4D4C_7001;
 
   localparam bit [3:0] IR_IDCODE = 4'b0001;
   localparam bit [3:0] IR_BIST   = 4'b1000;
@@ -293,6 +293,7 @@
     page_t        page        [PAGES];
     kvc_migration owner       [PAGES];
     kvc_walk      waiting     [PAGES][$];
+    int           reach       [PAGES];
     bit           shared      [PAGES];
     bit [2:0]     kinds       [PAGES];
     sequence_t    seq    [SEQUENCES];
@@ -349,6 +350,7 @@
         page[p].last_use_known = 1'b1;
         owner[p]               = null;
         waiting[p].delete();
+        reach[p]               = -1;
         shared[p]              = 1'b0;
         kinds[p]               = '0;
       end
@@ -425,7 +427,7 @@
       case (opcode)
         OP_NOP: ;
         OP_PAGE_MAP:
-          return page_map(int'(data[11:0]), data[17:16], data[18], data[47:32]);
+          return page_map(int'(data[11:0]), data[17:16], data[18], data[47:32], cycle);
         OP_SEQ_DEFINE: begin
           int base   = int'(data[27:16]);
           int length = int'(data[44:32]);
@@ -447,13 +449,20 @@
       return "";
     endfunction
 
-    function string page_map(int p, bit [1:0] tier, bit dirty, bit [15:0] frame);
+    // A walk that has lost a load at its bank to a PAGE_MAP goes ahead of
+    // every later PAGE_MAP to that bank, so a waiting walk that has surely
+    // reached the bank marks the page first and the PAGE_MAP is refused.
+    function string page_map(int p, bit [1:0] tier, bit dirty, bit [15:0] frame, longint cycle);
       if (owner[p] != null) begin
         count(COUNT_MAP_REFUSED);
         return "";
       end
-      if (waiting[p].size() != 0)
-        return $sformatf("bench: PAGE_MAP of page %0d, which a walk may still mark", p);
+      if (waiting[p].size() != 0) begin
+        if (shared[p] || reach[p] < 0 || cycle < waiting[p][0].accepted + longint'(reach[p]))
+          return $sformatf("bench: PAGE_MAP of page %0d, which a walk may still mark", p);
+        count(COUNT_MAP_REFUSED);
+        return "";
+      end
       page[p].tier           = tier;
       page[p].dirty          = dirty;
       page[p].last_use       = '0;
@@ -539,6 +548,12 @@
       waiting[p].push_back(latest);
     endfunction
 
+    // The walks that wait for page p reach its bank within the given cycles
+    // of their command and lose a load there to a PAGE_MAP stream.
+    function void walk_reaches(int p, int cycles);
+      reach[p] = cycles;
+    endfunction
+
     function void settle(int p);
       if (owner[p] != null || shared[p]) return;
       while (waiting[p].size() != 0) begin
@@ -694,6 +709,7 @@
             problem = $sformatf("shared page %0d left in SRAM after offloads only", p);
         end
         waiting[p].delete();
+        reach[p]  = -1;
         shared[p] = 1'b0;
         kinds[p]  = '0;
       end
diff -ruN a/tb/kvc_reset_tests.sv b/tb/kvc_reset_tests.sv
--- a/tb/kvc_reset_tests.sv
+++ b/tb/kvc_reset_tests.sv
@@ -177,6 +177,31 @@
         env.check(REG_CTRL);
       end
 
+      // Walks held behind a PAGE_MAP stream to bank 3 when the reset comes,
+      // and the same again after it. The wait of 152 cycles puts the reset in
+      // a cycle with bank 3's walk turn set, at both core periods.
+      configure_default();
+      env.enable_issue();
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int i = 0; i < 5; i++) begin
+          map_range(272 * i, 262, TIER_SRAM);
+          define(60 + i, 272 * i + 6, 256);
+        end
+        settle();
+        for (int i = 0; i < 5; i++) void'(resume(60 + i, 16'h0200 + 16'(pass)));
+        for (int k = 0; k < 200; k++)
+          void'(env.send(command_page_map(16 * (128 + k % 64) + 6 + (k / 64) % 2, TIER_HBM, 1'b0, 16'(k))));
+        if (pass == 0) begin
+          env.wait_cycles(152);
+          env.core_reset(CORE_RESET_NS);
+          env.wait_running();
+          configure_default();
+          rearm();
+        end
+      end
+      settle();
+      env.drain("walks behind a stream after a core reset", 4);
+
       // Mid-traffic
       configure_default();
       env.enable_issue();
diff -ruN a/tb/kvc_traffic_tests.sv b/tb/kvc_traffic_tests.sv
--- a/tb/kvc_traffic_tests.sv
+++ b/tb/kvc_traffic_tests.sv
@@ -31,6 +31,43 @@
   localparam int STREAM_TAIL   = 24;
   localparam int BEHIND_LEAST  = 32;
 
+  // Walks that meet a PAGE_MAP stream at one bank. The slack covers the
+  // walk starts, which go through the sequence table one at a time, and the
+  // descriptor path, neither of which the walk alone meets in the same way.
+  // A completion reaches its bank as a commit within COMMIT_LEAD cycles.
+  localparam int TURN_WALKS   = 5;
+  localparam int TURN_ROUNDS  = 16;
+  localparam int TURN_PAGES   = 256;
+  localparam int TURN_SPACING = 272;
+  localparam int TURN_LOADS   = 11;
+  localparam int TURN_SLACK   = 12;
+  localparam int TURN_STREAM  = 1500;
+  localparam int TURN_BEHIND  = 24;
+  localparam int COMMIT_LEAD  = 16;
+
+  // A walk of the walk turn phase, with its passes at the stream's bank
+  // and the cycles between them when it walks alone
+  class kvc_turn_walk;
+    int seq;
+    int region;
+    int base;
+    int pages [$];
+    int alone [$];
+
+    function new(int seq, int region);
+      this.seq    = seq;
+      this.region = region;
+      this.base   = region;
+    endfunction
+  endclass
+
+  // A residency-table access over APB in core cycles
+  typedef struct {
+    longint start;
+    longint stop;
+    int     page;
+  } table_access_t;
+
   class kvc_traffic_tests extends kvc_test_base;
 
     // Residency-table traffic beside the engine's work
@@ -38,16 +75,31 @@
     int  walked_pages [$];
     int  quiet_pages  [$];
     bit  streaming;
+    int  stream_bank;
     bit  table_stop;
+    bit  table_hold;
+    bit  table_parked;
     int  table_count;
     int  table_behind;
+    table_access_t table_log [$];
+
+    // Walk waits judged and the one nearest its bound
+    int  turn_passes;
+    int  turn_worst;
+    int  turn_worst_allowed;
 
     function new(kvc_env env);
       super.new(env);
       streaming    = 1'b0;
+      stream_bank  = STREAM_BANK;
       table_stop   = 1'b0;
+      table_hold   = 1'b0;
+      table_parked = 1'b0;
       table_count  = 0;
       table_behind = 0;
+      turn_passes  = 0;
+      turn_worst   = 0;
+      turn_worst_allowed = 0;
     endfunction
 
     // ======================================================================
@@ -175,9 +227,194 @@
       settle();
       if (beside) foreach (quiet_pages[i]) if (i % 8 == 0) env.read_page(quiet_pages[i]);
       env.drain("workload", 8);
+      if (beside) walk_turns();
     endtask
 
     // ======================================================================
+    // Walks behind a PAGE_MAP stream
+    // ======================================================================
+    // Five walks of 256 pages that start at the same bank pass it sixteen
+    // times while PAGE_MAPs to that bank are offered one a cycle, so every lane
+    // waits there on every pass and the lanes come back sooner than a turn
+    // per lane would allow. The first page of each word of that bank is in
+    // HBM and the rest in SRAM, so each pass shows as one descriptor. The
+    // time from the RESUME to the first descriptor and between descriptors,
+    // less the same time for the walk alone, is taken as the wait at the
+    // bank and held to the walk bound. Each round takes the next bank, and
+    // table reads and writes go to that bank all through.
+    task automatic walk_turns();
+      kvc_turn_walk walks [$];
+      int           order [$];
+      int           frame = 0;
+      bit [15:0]    deadline = 16'h0400;
+
+      for (int i = 0; i < 12; i++) define(32 * i + 7, 256 * i, 256);
+      for (int i = 0; i < TURN_WALKS; i++) begin
+        kvc_turn_walk walk = new(200 + i, TURN_SPACING * i);
+        map_range(walk.region, TURN_PAGES + 14, TIER_SRAM, 16'h3000);
+        walks.push_back(walk);
+      end
+      turn_bank(walks, 0, frame);
+
+      // Each walk alone
+      foreach (walks[i]) begin
+        longint previous;
+        clear_logs();
+        env.copy.log_enable = 1'b1;
+        void'(resume(walks[i].seq, deadline));
+        settle();
+        previous = walk_accepted(walks[i].seq);
+        foreach (walks[i].pages[k]) begin
+          longint issued = descriptor_cycle(walks[i].pages[k]);
+          if (issued < 0)
+            fail($sformatf("walk turns: seq %0d alone left page %0d behind", walks[i].seq, walks[i].pages[k]));
+          walks[i].alone.push_back(int'(issued - previous));
+          previous = issued;
+        end
+      end
+
+      table_stop = 1'b0;
+      fork
+        table_traffic(30, 50, 75);
+      join_none
+
+      for (int round = 0; round < TURN_ROUNDS; round++) begin
+        int        bank = round % 8;
+        int        aimed;
+        longint    start;
+        bit [31:0] data;
+        turn_bank(walks, bank, frame);
+        stream_bank = bank;
+        order.delete();
+        for (int i = 0; i < TURN_WALKS; i++) order.insert(random.range(0, order.size()), i);
+
+        // One table read is aimed at the first pass, where all five lanes
+        // wait at the bank and the read's APB turn meets a walk turn.
+        table_hold = 1'b1;
+        wait (table_parked || table_stop);
+        aimed = quiet_pages[random.range(0, 15)];
+        env.write(REG_TBL_ADDR, 32'(aimed));
+
+        clear_logs();
+        env.copy.log_enable = 1'b1;
+        foreach (order[j]) void'(resume(walks[order[j]].seq, deadline + 16'(1 + j)));
+        deadline = deadline + 16'd8;
+
+        // The stream runs until every pass has shown or its time is up
+        start     = env.cycle;
+        streaming = 1'b1;
+        fork
+          while (streaming) begin
+            while (env.scheduler.queue.size() < 8) begin
+              int p = stream_pages[random.range(0, stream_pages.size() - 1)];
+              frame++;
+              void'(env.send(command_page_map(p, 2'(random.next()), 1'(random.next()), 16'(frame))));
+            end
+            env.wait_cycles(2);
+          end
+        join_none
+        env.wait_cycles(random.range(0, 16));
+        env.write(REG_TBL_CMD, 32'h1);
+        env.read(REG_TBL_DATA0, data);
+        table_log.push_back('{start: start, stop: env.cycle, page: aimed});
+        table_behind++;
+        table_hold = 1'b0;
+
+        while (env.copy.descriptor_log.size() < TURN_WALKS * TURN_PAGES / 16 && env.cycle < start + TURN_STREAM)
+          env.wait_cycles(2);
+        streaming = 1'b0;
+        env.wait_cycles(2);
+        flush_commands();
+        settle();
+        foreach (walks[i]) judge_turns(round, bank, walks[i]);
+      end
+      table_stop = 1'b1;
+      wait (!table_stop);
+      stream_bank = STREAM_BANK;
+
+      note($sformatf("walk turns: %0d passes judged, worst wait %0d cycles with %0d allowed", turn_passes,
+                     turn_worst, turn_worst_allowed));
+      note($sformatf("walk turns: %0d table accesses, %0d of them to the stream's bank during a stream", table_count,
+                     table_behind));
+      if (table_behind < TURN_BEHIND)
+        fail($sformatf("walk turns: only %0d table accesses behind a stream, at least %0d planned", table_behind,
+                       TURN_BEHIND));
+      settle();
+      env.drain("walk turns", 8);
+    endtask
+
+    // The walks idle, with the first page of each of their words in the
+    // given bank in HBM, and the table traffic aimed at that bank
+    task automatic turn_bank(input kvc_turn_walk walks [$], input int bank, inout int frame);
+      int stream [$];
+      int walked [$];
+      int quiet  [$];
+      foreach (walks[i]) begin
+        walks[i].base = walks[i].region + 2 * bank;
+        define(walks[i].seq, walks[i].base, TURN_PAGES);
+        walks[i].pages.delete();
+        for (int p = walks[i].base; p < walks[i].base + TURN_PAGES; p++) begin
+          if (p[3:1] != bank) continue;
+          walked.push_back(p);
+          if (p[0]) continue;
+          walks[i].pages.push_back(p);
+          frame++;
+          void'(env.send(command_page_map(p, TIER_HBM, 1'b0, 16'(frame))));
+        end
+      end
+      for (int word = 128; word < 192; word++)
+        for (int half = 0; half < 2; half++) stream.push_back(16 * word + 2 * bank + half);
+      for (int word = 200; word < 208; word++)
+        for (int half = 0; half < 2; half++) quiet.push_back(16 * word + 2 * bank + half);
+      for (int other = 0; other < 8; other++)
+        for (int half = 0; half < 2; half++) quiet.push_back(16 * 210 + 2 * other + half);
+      settle();
+      stream_pages = stream;
+      walked_pages = walked;
+      quiet_pages  = quiet;
+    endtask
+
+    // Each pass waits at most the walk bound in loads of the bank, and one
+    // load more for each completion committed and each table access made at
+    // the bank meanwhile. A load takes two cycles while the bank is busy.
+    function void judge_turns(int round, int bank, kvc_turn_walk walk);
+      longint previous = walk_accepted(walk.seq);
+      foreach (walk.pages[k]) begin
+        longint issued = -1;
+        int     commits = 0;
+        int     tables = 0;
+        int     wait_cycles;
+        int     allowed;
+        foreach (env.copy.descriptor_log[i])
+          if (env.copy.descriptor_log[i].page == walk.pages[k] && env.copy.descriptor_log[i].seq == walk.seq)
+            issued = env.copy.descriptor_log[i].cycle;
+        if (issued < 0) begin
+          fail($sformatf("walk turns: round %0d, seq %0d left page %0d behind", round, walk.seq, walk.pages[k]));
+          return;
+        end
+        foreach (env.copy.completion_log[i])
+          if (env.copy.completion_log[i].page[3:1] == bank &&
+              env.copy.completion_log[i].cycle > previous - COMMIT_LEAD && env.copy.completion_log[i].cycle <= issued)
+            commits++;
+        foreach (table_log[i])
+          if (table_log[i].page[3:1] == bank && table_log[i].start <= issued &&
+              table_log[i].stop > previous - COMMIT_LEAD)
+            tables++;
+        wait_cycles = int'(issued - previous) - walk.alone[k];
+        allowed     = 2 * (TURN_LOADS + commits + tables) + TURN_SLACK;
+        turn_passes++;
+        if (wait_cycles - allowed > turn_worst - turn_worst_allowed || turn_passes == 1) begin
+          turn_worst         = wait_cycles;
+          turn_worst_allowed = allowed;
+        end
+        if (wait_cycles > allowed)
+          fail($sformatf("walk turns: round %0d, seq %0d waited %0d cycles at bank %0d for page %0d, bound %0d (%0d commits, %0d table accesses)",
+                         round, walk.seq, wait_cycles, bank, walk.pages[k], allowed, commits, tables));
+        previous = issued;
+      end
+    endfunction
+
+    // ======================================================================
     // Residency-table accesses beside the engine
     // ======================================================================
     function bit [31:0] random_entry();
@@ -188,27 +425,38 @@
     // quiet pages, by the given percentages, until table_stop is set. A
     // walked page is read with its in-flight bit left out, because a walk
     // marks it in the bank before the descriptor shows it. table_stop is
-    // cleared again when the last access has ended.
+    // cleared again when the last access has ended. While table_hold is set
+    // no access starts, and table_parked tells that the bus is free.
     task automatic table_traffic(input int stream_percent, input int walked_percent, input int write_percent);
       table_count  = 0;
       table_behind = 0;
       while (!table_stop) begin
-        int pick = random.range(0, 99);
-        int p;
+        int     pick;
+        longint start;
+        int     p;
+        while (table_hold && !table_stop) begin
+          table_parked = 1'b1;
+          @(posedge vif.core_clk);
+        end
+        table_parked = 1'b0;
+        if (table_stop) break;
+        pick  = random.range(0, 99);
+        start = env.cycle;
         if (pick < stream_percent) begin
           p = stream_pages[random.range(0, stream_pages.size() - 1)];
           if (streaming) table_behind++;
           env.read_page_held(p, 32'hFFFF_FFFF);
         end else if (pick < walked_percent) begin
           p = walked_pages[random.range(0, walked_pages.size() - 1)];
-          if (streaming && p[3:1] == STREAM_BANK) table_behind++;
+          if (streaming && p[3:1] == stream_bank) table_behind++;
           env.read_page_held(p, 32'hFFFF_FFFB);
         end else begin
           p = quiet_pages[random.range(0, quiet_pages.size() - 1)];
-          if (streaming && p[3:1] == STREAM_BANK) table_behind++;
+          if (streaming && p[3:1] == stream_bank) table_behind++;
           if (pick < write_percent) env.write_page(p, random_entry());
           else                      env.read_page(p);
         end
+        table_log.push_back('{start: start, stop: env.cycle, page: p});
         table_count++;
       end
       table_stop = 1'b0;
@@ -960,6 +1208,7 @@
       opposite_waits();
       rewalk_masks();
       model_cases();
+      walk_before_map();
       one_macro_countdowns();
       resume_alone();
       merged_commits();
@@ -1554,6 +1803,70 @@
       env.drain("model page map live", 2);
     endtask
 
+    // walk_before_map: a walk of one word meets a PAGE_MAP stream to its
+    // bank, and PAGE_MAPs of both pages of the word follow in the stream. The
+    // walk loses one load and takes the next, ahead of those PAGE_MAPs, so it
+    // marks the page in HBM, whose PAGE_MAP is refused, and passes the page
+    // in SRAM before its PAGE_MAP to HBM takes effect.
+    task automatic walk_before_map();
+      int     stream [$];
+      int     reach;
+      longint accepted;
+
+      for (int word = 240; word < 248; word++)
+        for (int half = 0; half < 2; half++) stream.push_back(16 * word + 6 + half);
+      clear_logs();
+      env.copy.log_enable = 1'b1;
+
+      // Alone, the descriptor leaves after the walk has been at the bank
+      void'(env.send(command_page_map(3974, TIER_HBM, 1'b0, 16'h0E60)));
+      void'(env.send(command_page_map(3975, TIER_SRAM, 1'b0, 16'h0E61)));
+      define(139, 3974, 2);
+      settle();
+      void'(resume(139, 16'h0D00));
+      settle();
+      accepted = walk_accepted(139);
+      reach    = int'(descriptor_cycle(3974) - accepted);
+      if (descriptor_cycle(3974) < 0) fail("walk_before_map: no descriptor for page 3974 from the walk alone");
+      define(139, 3974, 2);
+      void'(env.send(command_page_map(3974, TIER_HBM, 1'b0, 16'h0E62)));
+      settle();
+
+      // The completion waits until the stream has passed, so that no
+      // commit can clear the in-flight bit before the PAGE_MAP arrives.
+      clear_logs();
+      env.copy.hold_page[3974] = 1'b1;
+      void'(resume(139, 16'h0D01));
+      for (int i = 0; i < 24; i++)
+        void'(env.send(command_page_map(stream[i % stream.size()], TIER_HBM, 1'b0, 16'h0F00 + 16'(i))));
+      void'(env.send(command_page_map(3974, TIER_SRAM, 1'b0, 16'h0E6B)));
+      void'(env.send(command_page_map(3975, TIER_HBM, 1'b1, 16'h0E6C)));
+      for (int i = 24; i < 36; i++)
+        void'(env.send(command_page_map(stream[i % stream.size()], TIER_HBM, 1'b0, 16'h0F00 + 16'(i))));
+      model.walk_reaches(3974, reach);
+      flush_commands();
+      env.wait_cycles(COMMAND_CYCLES);
+      env.copy.hold_page.delete(3974);
+      settle();
+
+      if (descriptor_count(3974) != 1 || descriptor_count(3975) != 0)
+        fail($sformatf("walk_before_map: %0d and %0d descriptors for pages 3974 and 3975, expected 1 and 0",
+                       descriptor_count(3974), descriptor_count(3975)));
+      else
+        note($sformatf("walk_before_map: descriptor %0d cycles after the RESUME alone, %0d behind the stream",
+                       reach, descriptor_cycle(3974) - walk_accepted(139)));
+      env.check(REG_CNT_MAP_REFUSED);
+      env.read_page(3974);
+      env.read_page(3975);
+      env.drain("walk before map", 2);
+    endtask
+
+    function longint walk_accepted(int s);
+      longint found = -1;
+      foreach (model.walks[i]) if (model.walks[i].seq == s) found = model.walks[i].accepted;
+      return found;
+    endfunction
+
     // model_rewalk_remark: two walks of a fully unmapped range, every
     // migration answered with an error. Each walk marks each page once, so
     // four descriptors in all, also while page 3417 is held.
