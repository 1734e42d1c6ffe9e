--- a/rtl/kvc_xbar.sv
+++ b/rtl/kvc_xbar.sv
@@ -84,12 +84,25 @@
     end
   end
 
-  // An APB request that has lost a bank register load to a COMMIT or a
-  // PAGE_MAP goes first at that bank's next load. Without the turn, a stream
-  // of either to one bank holds a table access back for as long as it lasts.
+  // An APB request that has lost a bank register load to a COMMIT, a
+  // PAGE_MAP or a walk turn goes first at that bank's next load. Without the
+  // turn, a stream of any of them to one bank holds a table access back for
+  // as long as it lasts.
   logic [BANKS-1:0] apb_waited;
   logic [BANKS-1:0] apb_turn;
 
+  // A walk that has lost a load to a PAGE_MAP gives its bank a walk turn,
+  // after a COMMIT and the APB turn. Turns pass among the lanes in rotation,
+  // because with the lowest waiting lane taking each one, lanes that come
+  // back to the bank sooner hold a higher lane off without limit.
+  logic [BANKS-1:0]            walk_waited;
+  logic [BANKS-1:0][LANES-1:0] walk_chosen;
+  logic [BANKS-1:0][LANES-1:0] walk_want;
+  logic [BANKS-1:0][LANES-1:0] walk_after;
+  logic [BANKS-1:0][LANES-1:0] walk_order;
+  logic [BANKS-1:0][LANES-1:0] walk_next;
+  logic [BANKS-1:0]            walk_turn;
+
   always_comb begin
     logic taken;
     for (int b = 0; b < BANKS; b++) begin
@@ -98,15 +111,30 @@
         pick[b][RANK[r]] = want[b][RANK[r]] && !taken;
         taken            = taken || want[b][RANK[r]];
       end
-      any_want[b] = taken;
-      apb_turn[b] = apb_waited[b] && want[b][PORT_APB];
+      any_want[b]  = taken;
+      apb_turn[b]  = apb_waited[b] && want[b][PORT_APB];
+      walk_turn[b] = walk_waited[b] && !apb_turn[b] && !want[b][PORT_COMMIT];
       if (apb_turn[b]) begin
         pick[b]           = '0;
         pick[b][PORT_APB] = 1'b1;
+      end else if (walk_turn[b]) begin
+        pick[b]                      = '0;
+        pick[b][PORT_LANE0 +: LANES] = walk_chosen[b];
       end
     end
   end
 
+  // Next lane in rotation: the lowest waiting lane above the one last
+  // served on a turn, else the lowest waiting lane
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      walk_want[b]  = want[b][PORT_LANE0 +: LANES];
+      walk_after[b] = walk_want[b] & ~(walk_chosen[b] | (walk_chosen[b] - LANES'(1)));
+      walk_order[b] = (walk_after[b] != '0) ? walk_after[b] : walk_want[b];
+      walk_next[b]  = walk_order[b] & (~walk_order[b] + LANES'(1));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       apb_waited <= '0;
@@ -119,6 +147,23 @@
     end
   end
 
+  // The chosen lane stays as the rotation's start once its turn is taken
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      walk_waited <= '0;
+      walk_chosen <= '0;
+    end else begin
+      for (int b = 0; b < BANKS; b++) begin
+        if (load[b] && walk_turn[b]) begin
+          walk_waited[b] <= 1'b0;
+        end else if (load[b] && pick[b][PORT_MAP] && walk_want[b] != '0) begin
+          walk_waited[b] <= 1'b1;
+          walk_chosen[b] <= walk_next[b];
+        end
+      end
+    end
+  end
+
   // A bank register takes a new request when empty or being emptied
   assign load = ~bank_req_valid | bank_req_ready;
 
@@ -331,6 +376,47 @@
       load[b] && apb_waited[b] && want[b][PORT_APB] |-> grant[b][PORT_APB]);
     a_apb_one_loss : assert property (@(posedge clk) disable iff (rst || !reset_seen)
       load[b] && want[b][PORT_APB] && !grant[b][PORT_APB] |-> !apb_waited[b]);
+    a_walk_chosen_waits : assert property (@(posedge clk) disable iff (rst || !reset_seen)
+      walk_waited[b] |-> (walk_chosen[b] & walk_want[b]) != '0);
+    a_walk_one_chosen : assert property (@(posedge clk) disable iff (rst || !reset_seen)
+      $onehot0(walk_chosen[b]));
+    a_walk_turn : assert property (@(posedge clk) disable iff (rst || !reset_seen)
+      load[b] && walk_turn[b] |-> grant[b][PORT_LANE0 +: LANES] == walk_chosen[b]);
+  end
+
+  // Loads lost by each lane at each bank to PAGE_MAPs and walk turns since
+  // it began to wait there, read only by the bound check. Under a PAGE_MAP
+  // stream a lane is granted within 11 loads of its bank, and each COMMIT or
+  // APB load adds one. Loads that lower lanes take by rank while no PAGE_MAP
+  // waits are not counted, because no turn bounds them.
+  localparam int WALK_LOSSES = 10;
+
+  logic [BANKS-1:0]                 map_or_turn;
+  logic [BANKS-1:0][LANES-1:0][3:0] walk_lost;
+
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      map_or_turn[b] = grant[b][PORT_MAP] || (load[b] && walk_turn[b]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int b = 0; b < BANKS; b++) begin
+      for (int l = 0; l < LANES; l++) begin
+        if (rst || !walk_want[b][l] || grant[b][PORT_LANE0 + l]) begin
+          walk_lost[b][l] <= '0;
+        end else if (map_or_turn[b] && walk_lost[b][l] != '1) begin
+          walk_lost[b][l] <= walk_lost[b][l] + 4'd1;
+        end
+      end
+    end
+  end
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_walk_check
+    for (genvar l = 0; l < LANES; l++) begin : g_lane
+      a_walk_bound : assert property (@(posedge clk) disable iff (rst || !reset_seen)
+        walk_want[b][l] && !grant[b][PORT_LANE0 + l] && map_or_turn[b] |-> walk_lost[b][l] < 4'(WALK_LOSSES));
+    end
   end
 
   for (genvar p = 0; p < XBAR_PORTS; p++) begin : g_port_check
