ECO A of stepping B: chain from the load port element by element.

A follower of the load port is released for element i once the load has
passed i, and takes the element from the bypass in the load's write slot,
as from the other write ports. The group-of-four term of the base revision
stays in the RTL, unused, because ECO B brings it back under a control bit.
Applied with patch -p1 to a copy of rtl/.

diff -ruN a/rtl/vrf_sched_depend.sv b/rtl/vrf_sched_depend.sv
--- a/rtl/vrf_sched_depend.sv
+++ b/rtl/vrf_sched_depend.sv
@@ -113,6 +113,8 @@
   logic [1:0][2:0][9:0]                     load_block;
   logic [1:0][2:0][9:0]                     load_wait;
   logic [1:0][2:0][9:0]                     load_group_wait;
+  logic [2:0][9:0]                          load_at_element;
+  logic [2:0][9:0]                          load_bypasses;
   logic [1:0][1:0][1:0][9:0][3:0]           load_recorded_by_write;
 
   // reader terms, by outcome
@@ -369,7 +371,10 @@
               block_by_write[wg][o][s][w]  = (active[o] & ~passed[o] & ~at_element[o]) | pending[o];
             end else begin
               load_block[wg][o][s] = pending[o];
-              load_wait[wg][o][s]  = active[o] & ~passed[o];
+              load_wait[wg][o][s]  = active[o] & ~passed[o] & ~((wg != 0) & at_element[o]);
+              if (wg != 0) begin
+                load_at_element[o][s] = active[o] & ~passed[o] & at_element[o];
+              end
             end
           end
         end
@@ -484,10 +489,7 @@
     for (int wl = 0; wl < 2; wl++) begin
       for (int o = 0; o < 3; o++) begin
         for (int s = 0; s < 10; s++) begin
-          logic followed;
-          followed = ~|load_recorded[(o == START) ? 1 : 0][wl][s];
-          load_block_by_load[wl][o][s] = load_block[wl][o][s]
-                                         | (followed ? load_group_wait[wl][o][s] : load_wait[wl][o][s]);
+          load_block_by_load[wl][o][s] = load_block[wl][o][s] | load_wait[wl][o][s];
         end
       end
     end
@@ -508,10 +510,12 @@
       in_range[ADVANCE][s] = op_first[s] | (op_in_range[s] & ~op_last[s]);
       in_range[START][s]   = op_new_in_range[s];
       for (int o = 0; o < 3; o++) begin
-        clear[o][s]       = ~|block[o][s] & ~load_blocks[o][s];
-        waiting[o][s]     = in_range[o][s] & ~(clear[o][s] & (~|bypass[o][s] | single(bypass[o][s])));
-        use_bank[o][s]    = in_range[o][s] & clear[o][s] & ~|bypass[o][s];
-        bypass_port[o][s] = {1'b0, bypass[o][s]} & {4{in_range[o][s] & clear[o][s] & single(bypass[o][s])}};
+        load_bypasses[o][s] = write_go[3] & load_at_element[o][s] & ~|load_recorded[(o == START) ? 1 : 0][1][s];
+        clear[o][s]         = ~|block[o][s] & ~load_blocks[o][s];
+        waiting[o][s]       = in_range[o][s] & ~(clear[o][s] & (~|bypass[o][s] | single(bypass[o][s])));
+        use_bank[o][s]      = in_range[o][s] & clear[o][s] & ~|bypass[o][s] & ~load_bypasses[o][s];
+        bypass_port[o][s]   = {load_bypasses[o][s], bypass[o][s] & {3{single(bypass[o][s])}}}
+                              & {4{in_range[o][s] & clear[o][s]}};
       end
     end
   end
