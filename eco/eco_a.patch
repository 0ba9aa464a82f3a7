ECO A of stepping B: chain from the load port element by element.

A follower of the load port is released for element i once the load has
passed i, and takes the element from the bypass in the load's write slot,
as from the other write ports. The group-of-four term of the base revision
stays in the RTL, unused, because ECO B brings it back under a control bit.
Applied with patch -p1 to a copy of rtl/.

diff -ruN a/rtl/vrf_sched_depend.sv b/rtl/vrf_sched_depend.sv
--- a/rtl/vrf_sched_depend.sv
+++ b/rtl/vrf_sched_depend.sv
@@ -113,6 +113,9 @@
   logic [1:0][2:0][9:0]                     load_block;
   logic [1:0][2:0][9:0]                     load_wait;
   logic [1:0][2:0][9:0]                     load_group_wait;
+  logic [1:0][2:0][9:0]                     load_at_element;
+  logic [1:0][2:0][9:0]                     load_bypass_by_load;
+  logic [2:0][9:0]                          load_bypasses;
   logic [1:0][1:0][1:0][9:0][3:0]           load_recorded_by_write;
 
   // reader terms, by outcome
@@ -369,7 +372,8 @@
               block_by_write[wg][o][s][w]  = (active[o] & ~passed[o] & ~at_element[o]) | pending[o];
             end else begin
               load_block[wg][o][s] = pending[o];
-              load_wait[wg][o][s]  = active[o] & ~passed[o];
+              load_wait[wg][o][s]       = active[o] & ~passed[o] & ~at_element[o];
+              load_at_element[wg][o][s] = active[o] & ~passed[o] & at_element[o];
             end
           end
         end
@@ -377,8 +381,9 @@
     end
   end
 
-  // A follower of the load port is released by whole groups of four and
-  // reads them from the bank, so it never takes the load bypass.
+  // The base revision releases a follower of the load port by whole groups
+  // of four. Stepping B releases it element by element, from the bypass in
+  // the load's write slot, and keeps these terms for ECO B.
   always_comb begin
     for (int s = 0; s < 10; s++) begin
       for (int wg = 0; wg < 2; wg++) begin
@@ -465,6 +470,13 @@
       .when_clear (load_block_by_load[0][o]),
       .picked     (load_blocks[o])
     );
+
+    vrf_sched_pick #(.WIDTH(10)) u_load_bypass (
+      .select     ({10{write_go[3]}}),
+      .when_set   (load_bypass_by_load[1][o]),
+      .when_clear (load_bypass_by_load[0][o]),
+      .picked     (load_bypasses[o])
+    );
   end
 
   for (genvar r = 0; r < 2; r++) begin : g_load_pick
@@ -484,10 +496,8 @@
     for (int wl = 0; wl < 2; wl++) begin
       for (int o = 0; o < 3; o++) begin
         for (int s = 0; s < 10; s++) begin
-          logic followed;
-          followed = ~|load_recorded[(o == START) ? 1 : 0][wl][s];
-          load_block_by_load[wl][o][s] = load_block[wl][o][s]
-                                         | (followed ? load_group_wait[wl][o][s] : load_wait[wl][o][s]);
+          load_block_by_load[wl][o][s]  = load_block[wl][o][s] | load_wait[wl][o][s];
+          load_bypass_by_load[wl][o][s] = load_at_element[wl][o][s] & ~|load_recorded[(o == START) ? 1 : 0][wl][s];
         end
       end
     end
@@ -508,10 +518,11 @@
       in_range[ADVANCE][s] = op_first[s] | (op_in_range[s] & ~op_last[s]);
       in_range[START][s]   = op_new_in_range[s];
       for (int o = 0; o < 3; o++) begin
-        clear[o][s]       = ~|block[o][s] & ~load_blocks[o][s];
-        waiting[o][s]     = in_range[o][s] & ~(clear[o][s] & (~|bypass[o][s] | single(bypass[o][s])));
-        use_bank[o][s]    = in_range[o][s] & clear[o][s] & ~|bypass[o][s];
-        bypass_port[o][s] = {1'b0, bypass[o][s]} & {4{in_range[o][s] & clear[o][s] & single(bypass[o][s])}};
+        clear[o][s]         = ~|block[o][s] & ~load_blocks[o][s];
+        waiting[o][s]       = in_range[o][s] & ~(clear[o][s] & (~|bypass[o][s] | single(bypass[o][s])));
+        use_bank[o][s]      = in_range[o][s] & clear[o][s] & ~|bypass[o][s] & ~load_bypasses[o][s];
+        bypass_port[o][s]   = {load_bypasses[o][s], bypass[o][s] & {3{single(bypass[o][s])}}}
+                              & {4{in_range[o][s] & clear[o][s]}};
       end
     end
   end
