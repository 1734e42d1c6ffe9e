diff -ruN a/rtl/kvc_seqtab.sv b/rtl/kvc_seqtab.sv
--- a/rtl/kvc_seqtab.sv
+++ b/rtl/kvc_seqtab.sv
@@ -304,32 +304,93 @@
   assign c_seq   = cd_slot_seq[0];
   assign c_error = cd_slot_error[0];
 
-  // Control lane priority: walk end, walk start, table, define. A define
-  // that must wait retries from here, so it comes last.
-  logic wend_free;
-  logic wst_free;
-  logic tbl_free;
-  logic def_free;
-
-  assign wend_free = wend_held && !(xk_valid && xk_kind == KIND_WEND);
-  assign wst_free  = wst_held && !(xk_valid && xk_kind == KIND_WST);
-  assign tbl_free  = tbl_held && !(xk_valid && xk_kind == KIND_TBL);
-  assign def_free  = def_held && !(xk_valid && xk_kind == KIND_DEF);
-  assign k_valid   = wend_free || wst_free || tbl_free || def_free;
-
-  always_comb begin
-    if (wend_free) begin
-      k_kind = KIND_WEND;
-      k_seq  = wend_hold_seq;
-    end else if (wst_free) begin
-      k_kind = KIND_WST;
-      k_seq  = wst_hold_seq;
-    end else if (tbl_free) begin
-      k_kind = KIND_TBL;
-      k_seq  = tbl_hold_seq;
+  // Control lane choice. The lane serves the oldest waiting walk end, walk
+  // start or table access; requests taken at one edge are ordered walk end,
+  // walk start, table. A define is chosen only when none of the three waits,
+  // since it retries until the count-downs of its sequence are done. An
+  // operation that has given way or been refused is still the oldest, so it
+  // keeps the lane until it goes.
+  //
+  // The choice is registered. Two one-hot flops hold the choice for the next
+  // cycle, one for the case that the present choice goes and one for the case
+  // that it does not, and the execute stage's valid bit selects between them.
+  localparam int SEL_WEND = 0;
+  localparam int SEL_WST  = 1;
+  localparam int SEL_TBL  = 2;
+  localparam int SEL_DEF  = 3;
+
+  logic [3:0] k_sel;
+  logic [3:0] sel_stay;
+  logic [3:0] sel_gone;
+  logic [3:0] held_next;
+  logic [3:0] sel_stay_next;
+  logic [3:0] sel_gone_next;
+  logic       wend_before_wst;
+  logic       wend_before_tbl;
+  logic       wst_before_tbl;
+  logic       wend_before_wst_next;
+  logic       wend_before_tbl_next;
+  logic       wst_before_tbl_next;
+  logic       wend_stays;
+  logic       wst_stays;
+  logic       tbl_stays;
+
+  assign k_sel   = xk_valid ? sel_gone : sel_stay;
+  assign k_valid = k_sel != '0;
+
+  assign k_kind = kind_t'({k_sel[SEL_TBL] || k_sel[SEL_DEF], k_sel[SEL_WST] || k_sel[SEL_DEF]});
+  assign k_seq  = ({9{k_sel[SEL_WEND]}} & wend_hold_seq) | ({9{k_sel[SEL_WST]}} & wst_hold_seq) |
+                  ({9{k_sel[SEL_TBL]}} & tbl_hold_seq) | ({9{k_sel[SEL_DEF]}} & def_hold_seq);
+
+  // Age order of the three kinds that have a bound. A kind taken at this edge
+  // is younger than one that stays held.
+  assign wend_stays = wend_held && !wend_release;
+  assign wst_stays  = wst_held && !wst_release;
+  assign tbl_stays  = tbl_held && !tbl_release;
+
+  assign wend_before_wst_next = wend_accept ? (wst_accept || !wst_stays)
+                              : (wst_accept ? wend_stays : wend_before_wst);
+  assign wend_before_tbl_next = wend_accept ? (tbl_accept || !tbl_stays)
+                              : (tbl_accept ? wend_stays : wend_before_tbl);
+  assign wst_before_tbl_next  = wst_accept ? (tbl_accept || !tbl_stays)
+                              : (tbl_accept ? wst_stays : wst_before_tbl);
+
+  assign held_next = {def_held_next, tbl_held_next, wst_held_next, wend_held_next};
+
+  // The oldest of the held requests, leaving out the one in the execute stage
+  function automatic logic [3:0] oldest_held(input logic [3:0] held,
+                                             input logic       e_before_s,
+                                             input logic       e_before_t,
+                                             input logic       s_before_t);
+    logic [3:0] pick;
+    pick[SEL_WEND] = held[SEL_WEND] && !(held[SEL_WST] && !e_before_s) &&
+                     !(held[SEL_TBL] && !e_before_t);
+    pick[SEL_WST]  = held[SEL_WST] && !(held[SEL_WEND] && e_before_s) &&
+                     !(held[SEL_TBL] && !s_before_t);
+    pick[SEL_TBL]  = held[SEL_TBL] && !(held[SEL_WEND] && e_before_t) &&
+                     !(held[SEL_WST] && s_before_t);
+    pick[SEL_DEF]  = held[SEL_DEF] && !held[SEL_WEND] && !held[SEL_WST] && !held[SEL_TBL];
+    return pick;
+  endfunction
+
+  assign sel_stay_next = oldest_held(held_next, wend_before_wst_next,
+                                     wend_before_tbl_next, wst_before_tbl_next);
+  assign sel_gone_next = oldest_held(held_next & ~k_sel, wend_before_wst_next,
+                                     wend_before_tbl_next, wst_before_tbl_next);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sel_stay        <= '0;
+      sel_gone        <= '0;
+      wend_before_wst <= 1'b0;
+      wend_before_tbl <= 1'b0;
+      wst_before_tbl  <= 1'b0;
     end else begin
-      k_kind = KIND_DEF;
-      k_seq  = def_hold_seq;
+      sel_stay        <= sel_stay_next;
+      sel_gone        <= sel_gone_next;
+      wend_before_wst <= wend_before_wst_next;
+      wend_before_tbl <= wend_before_tbl_next;
+      wst_before_tbl  <= wst_before_tbl_next;
     end
   end
 
diff -ruN a/rtl/kvc_tap.sv b/rtl/kvc_tap.sv
--- a/rtl/kvc_tap.sv
+++ b/rtl/kvc_tap.sv
@@ -76,7 +76,7 @@
   // ==========================================================================
   localparam logic [3:0]  IR_IDCODE  = 4'b0001;
   localparam logic [3:0]  IR_BIST    = 4'b1000;
-  localparam logic [31:0] IDCODE     = 32'h1D4C_7001;
+  localparam logic [31:0] IDCODE     = 32'h2D4C_7001;
 
   logic [3:0] ir_shift;
   logic [3:0] instruction;
