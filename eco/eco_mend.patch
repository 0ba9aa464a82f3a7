Mend of ECO A: a follower of the load port waits for an older writer.

The dependency terms count the load's bypass among the bypass candidates of
a reader, so that a follower of the load waits, and requests no bank, while
an older writer of its register is at the element. The term is picked by the
group's proceed and dispatch like the other group terms and taken at the
group's register, so the conflict loop gains one gate. It was applied with
patch -p1 after ECO A, as an ECO of its own on the ECO A database and on
stepping B, up to commit 0b12324 (run 027). The mend of the grant
(eco_grant.patch) holds such a group, because the load's write is not ready
while the older writer is at the element, so the build no longer applies
this patch.

diff -ruN a/rtl/vrf_sched_depend.sv b/rtl/vrf_sched_depend.sv
--- a/rtl/vrf_sched_depend.sv	2026-12-22 06:17:16.556023816 +0000
+++ b/rtl/vrf_sched_depend.sv	2026-12-22 06:17:16.709918006 +0000
@@ -61,7 +61,8 @@
   // the proceed and dispatch signals that it depends on. Those signals only
   // pick among the results, a write proceed before a little logic and a
   // group proceed or dispatch in front of the register, so the conflict
-  // loop ends one or two gates after the grant.
+  // loop ends one or two gates after the grant. The load's shared term of a
+  // group is taken behind its picks, one gate more in front of group_dep_ok.
   localparam int HOLD     = 0;
   localparam int ADVANCE  = 1;
   localparam int START    = 2;
@@ -129,6 +130,7 @@
   logic [2:0][9:0][3:0]                     bypass_port;
   logic [2:0][GROUPS-1:0]                   group_ok;
   logic [2:0][GROUPS-1:0][3:0]              group_port;
+  logic [2:0][GROUPS-1:0]                   group_load_shared;
 
   // writer terms
   logic [1:0][3:0][3:0][GROUPS-1:0]         read_clear_by_group;
@@ -154,6 +156,8 @@
   logic [9:0][3:0]                          bypass_port_next;
   logic [GROUPS-1:0]                        group_ok_next;
   logic [GROUPS-1:0][3:0]                   group_port_next;
+  logic [GROUPS-1:0]                        group_load_shared_running;
+  logic [GROUPS-1:0]                        group_load_shared_next;
   logic [3:0]                               write_ok_running;
   logic [3:0]                               write_ok_next;
 
@@ -540,6 +544,20 @@
     end
   end
 
+  // The load's bypass term counts among the bypass candidates of a reader,
+  // so a follower of the load waits while an older writer is at the
+  // element, since the load waits for that writer. The term is picked on
+  // its own and taken at the register, so the group terms stay as they are.
+  always_comb begin
+    group_load_shared = '0;
+    for (int o = 0; o < 3; o++) begin
+      for (int s = 0; s < 10; s++) begin
+        group_load_shared[o][group_of(s)] = group_load_shared[o][group_of(s)]
+                                            | (in_range[o][s] & load_bypasses[o][s] & |bypass[o][s]);
+      end
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Writer terms for each outcome
   // --------------------------------------------------------------------------
@@ -694,6 +712,20 @@
     .picked     ({group_port_next, group_ok_next})
   );
 
+  vrf_sched_pick #(.WIDTH(GROUPS)) u_shared_go (
+    .select     (group_go),
+    .when_set   (group_load_shared[ADVANCE]),
+    .when_clear (group_load_shared[HOLD]),
+    .picked     (group_load_shared_running)
+  );
+
+  vrf_sched_pick #(.WIDTH(GROUPS)) u_shared_start (
+    .select     (group_alloc),
+    .when_set   (group_load_shared[START]),
+    .when_clear (group_load_shared_running),
+    .picked     (group_load_shared_next)
+  );
+
   vrf_sched_pick #(.WIDTH(4)) u_write_go (
     .select     (write_go),
     .when_set   (write_ok_written),
@@ -722,7 +754,7 @@
     end else begin
       op_use_bank       <= use_bank_next;
       op_bypass_port    <= bypass_port_next;
-      group_dep_ok      <= group_ok_next;
+      group_dep_ok      <= group_ok_next & ~group_load_shared_next;
       group_bypass_port <= group_port_next;
       write_dep_ok      <= write_ok_next;
     end
