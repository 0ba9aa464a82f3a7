ECO A of stepping B: chain from the load port element by element.

The load release unit of the scheduler releases a follower of the load port
for each element that the load has written, and offers each load element on
the bypass in its write slot, as the other write ports do. Only the logic in
front of the unit's registers changes. Applied with patch -p1 to a copy of
rtl/.

diff -ruN a/rtl/vrf_sched_load_release.sv b/rtl/vrf_sched_load_release.sv
--- a/rtl/vrf_sched_load_release.sv	2026-12-20 13:40:30.467008349 +0000
+++ b/rtl/vrf_sched_load_release.sv	2026-12-20 13:40:30.477907673 +0000
@@ -33,10 +33,9 @@
   logic [1:0][7:0]      before_next;
   logic [1:0]           take_next;
 
-  // A follower is released by whole groups of four, and reads the released
-  // elements from the banks.
+  // A follower is released for each element that the load has written.
   function automatic logic [6:0] release_of(input logic [6:0] count);
-    return {count[6:2], 2'b00};
+    return count;
   endfunction
 
   // Elements written at the start of the next cycle, and one more, for each
@@ -56,8 +55,8 @@
     end
   end
 
-  // The base never offers a load element on the bypass.
-  assign take_next = 2'b00;
+  // A follower takes each load element from the bypass in its write slot.
+  assign take_next = 2'b11;
 
   // The load's proceed picks last, as for its element counter. Every value
   // is taken again from the element registers, so that a change of the
@@ -81,7 +80,7 @@
     if (!rst_n) begin
       release_bound  <= {release_of(7'd1), release_of(7'd0)};
       release_before <= {{1'b0, release_of(7'd1)} - 8'd1, {1'b0, release_of(7'd0)} - 8'd1};
-      take           <= 2'b00;
+      take           <= 2'b11;
     end else begin
       release_bound  <= bound_next;
       release_before <= before_next;
