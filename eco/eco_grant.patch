Mend of the grant: a read group that takes a bypass is ready only while its
writer is ready.

A group whose writer had no data still requested its other banks, held
younger streams off them, and deadlocked a masked command whose MASK stream
needed one of those banks. The patch is the change of rtl/ against the
layout frozen before it: make takes it back from a copy of rtl/ to build
the frozen layout, and applies the mend to that layout as an ECO.

diff -ruN a/rtl/vrf_sched_grant.sv b/rtl/vrf_sched_grant.sv
--- a/rtl/vrf_sched_grant.sv	2026-12-22 19:24:12.695520077 +0000
+++ b/rtl/vrf_sched_grant.sv	2026-12-22 19:43:05.953861965 +0000
@@ -42,6 +42,7 @@
 );
 
   logic [GROUPS-1:0]                     group_ready;
+  logic [3:0]                            write_ready;
   logic [GROUPS-1:0]                     group_go;
   logic [3:0]                            write_go;
   logic [REQUESTERS-1:0][15:0]           want;
@@ -54,18 +55,25 @@
   // Requests
   // --------------------------------------------------------------------------
 
-  // A group is ready when every operand in range holds a credit. An operand
-  // waiting on the bypass requests no bank, but its group still requests the
-  // others and stalls if the writer does not proceed.
+  assign write_ready = write_dep_ok & (write_held | write_accept);
+
+  // A group that takes a bypass is ready only while its writer is. Were it
+  // to request its other banks while the writer has no data, it would hold
+  // younger streams off them, and a masked pipe's writer waits for one of
+  // them (the MASK stream), which deadlocks the lane. The term comes from
+  // registers, and it reaches the loop only through the group's ready.
   always_comb begin
     group_ready = group_dep_ok;
     for (int s = 0; s < 10; s++) begin
       group_ready[group_of(s)] = group_ready[group_of(s)] & (op_credit[s] | op_take[s]);
     end
+    for (int g = 0; g < GROUPS; g++) begin
+      group_ready[g] = group_ready[g] & ~|(group_bypass_port[g] & ~write_ready);
+    end
   end
 
   assign ready[GROUPS-1:0]          = group_ready;
-  assign ready[REQUESTERS-1:GROUPS] = write_dep_ok & (write_held | write_accept);
+  assign ready[REQUESTERS-1:GROUPS] = write_ready;
 
   always_comb begin
     want = '0;
