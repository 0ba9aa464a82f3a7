ECO C of stepping C: each load keeps its own copy of LOAD_GROUPS.

The load release unit takes the rule of a load (CONTROL bit 1, LOAD_GROUPS)
from the value that the bit held in the load's dispatch cycle, for every
element of that load and every follower. The active copy is the unit's take
pair, which already holds the inverse of the running load's rule and now
changes only when a load starts. The pending copy is one new register,
u_scheduler.u_load_release.groups_pending, which follows the bit while the
pending context is empty and holds while it is valid. In the cycle in which
a load starts, the restart row of the unit and the take pair are loaded by
the pending copy, or by the bit itself for a load dispatched into an idle
active context. The registers are loaded a cycle ahead of use, so in the
handover cycle itself the take bit of the proceed column (take[1]), which
then serves element 0 of the pending load alone, is selected from the
pending copy while the active load is at its last element and the pending
context is valid. Applied with patch -p1 after ECO B.

Gate-level form on the routed stepping-B database, with spare cells only.
The nets that exist today are the following.

  LOAD_GROUPS    Q of u_csr.load_groups, which leaves its flop on QN and
                 reaches the unit in both polarities through buffers and
                 one inverter. It is the only net that carries the bit
                 into the unit.
  restart        context_new[3] | promote[3], the first select of the
                 unit's bound registers
  pending_valid  u_scheduler.context_valid_q[7], in both polarities
  take           u_load_release.take[1:0], whose D pins share one OR2 of
                 the unit's active-high reset term (rst) and ~LOAD_GROUPS
  at_last        u_scheduler.write_at_last_q[3], a register

One spare flop becomes groups_pending (D groups_pending_d, QN
~groups_pending), and seven spare gates compute the new nets.

  AOI22  groups_restart   = ~(pending_valid & ~groups_pending
                              | ~pending_valid & ~LOAD_GROUPS)
  INV    groups_restart_n = ~groups_restart
  NOR2   groups_pending_d = ~(groups_restart_n | rst)
  AOI22  take_hold_n      = ~(restart & groups_restart | ~restart & ~take[0])
  NAND2  handover_n       = ~(at_last & pending_valid)
  INV    handover         = ~handover_n
  AOI22  take_go_n        = ~(handover & ~groups_pending | handover_n & take[1])

The connections change as follows. The CSR flop and its loads outside the
unit stay as they are.

  take OR2        its ~LOAD_GROUPS input moves to take_hold_n
  restart row     each LOAD_GROUPS load in the unit whose gate also takes
                  restart and acts only while restart is 1 moves to
                  groups_restart, or groups_restart_n for the inverse
  hold, go rows   every other LOAD_GROUPS load in the unit moves to
                  ~take[0] (QN of take[0]), and each ~LOAD_GROUPS load to
                  take[0]
  take[1] loads   the loads of take[1] in u_depend move to take_go_n's
                  inverse, and the loads of ~take[1] to take_go_n. The net
                  is cut behind the flop, so its buffers stay in place.

An inverter makes ~restart only if no such net lies near the AOI22. The
restart path gains one AOI22 in front of the take OR2 and nothing on the
grant side. A gate that serves both rows at once takes
rule = restart ? groups_restart : ~take[0] instead, from a third AOI22
(restart, groups_restart_n, ~restart, take[0]) and an inverter, which puts
restart ahead of that gate and must be checked against the setup slack of
the bound registers.

The handover select takes registers alone (write_at_last_q[3],
context_valid_q[7], groups_pending and take[1]), so the conflict loop's
late signals gain no load. It adds three gates between the take[1] flop
and the dependency terms, whose setup slack must be checked. Where the
loads want take[1] itself, a fourth spare inverter follows take_go_n.

diff -ruN a/rtl/vrf_sched_load_release.sv b/rtl/vrf_sched_load_release.sv
--- a/rtl/vrf_sched_load_release.sv	2026-12-21 14:27:10.541899985 +0000
+++ b/rtl/vrf_sched_load_release.sv	2026-12-21 14:27:49.904988396 +0000
@@ -4,8 +4,8 @@
 // ----------------------------------------------------------------------------
 
 // The load port's chaining rule lives here alone. Its outputs are registers,
-// read by the dependency terms of every read port, so a change of the rule
-// changes only the logic in front of these registers.
+// apart from the handover select of take[1], and are read by the dependency
+// terms of every read port, so a change of the rule changes only this unit.
 module vrf_sched_load_release (
   input  logic            clk,
   input  logic            rst_n,
@@ -13,6 +13,8 @@
 
   // load context
   input  logic            restart,
+  input  logic            pending_valid,
+  input  logic            at_last,
   input  logic            load_go,
   input  logic [5:0]      element,
   input  logic [6:0]      element_after,
@@ -33,13 +35,38 @@
   logic [1:0][6:0]      bound_next;
   logic [1:0][7:0]      before_next;
   logic [1:0]           take_next;
+  logic [1:0]           take_q;
+  logic                 handover;
+  logic                 groups_pending;
+  logic                 groups_restart;
+  logic                 groups_active;
+  logic [2:0]           row_groups;
 
   // A follower is released for each element that the load has written, or
-  // by whole groups of four while LOAD_GROUPS is set.
+  // by whole groups of four under rule 1.
   function automatic logic [6:0] release_of(input logic [6:0] count, input logic groups);
     return groups ? {count[6:2], 2'b00} : count;
   endfunction
 
+  // The take bits hold the inverse of the running load's rule, so they are
+  // its own copy of LOAD_GROUPS. The pending copy follows the bit while the
+  // pending context is empty and holds from the dispatch into it. A load
+  // that starts with no pending context is dispatched in that same cycle,
+  // so it takes the bit directly.
+  assign groups_active       = ~take_q[0];
+  assign groups_restart      = pending_valid ? groups_pending : load_groups;
+  assign row_groups[HOLD]    = groups_active;
+  assign row_groups[GO]      = groups_active;
+  assign row_groups[RESTART] = groups_restart;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      groups_pending <= 1'b0;
+    end else begin
+      groups_pending <= groups_restart;
+    end
+  end
+
   // Elements written at the start of the next cycle, and one more, for each
   // outcome of this cycle
   always_comb begin
@@ -51,19 +78,26 @@
     written[RESTART][1] = 7'd1;
     for (int c = 0; c < 3; c++) begin
       for (int wl = 0; wl < 2; wl++) begin
-        bound[c][wl]        = release_of(written[c][wl], load_groups);
+        bound[c][wl]        = release_of(written[c][wl], row_groups[c]);
         bound_before[c][wl] = {1'b0, bound[c][wl]} - 8'd1;
       end
     end
   end
 
-  // A follower takes each load element from the bypass in its write slot,
-  // unless LOAD_GROUPS is set.
-  assign take_next = {2{~load_groups}};
+  // A follower takes each load element from the bypass in its write slot
+  // under rule 0. The bits change only when a load starts, to the rule of
+  // that load.
+  assign take_next = {2{restart ? ~groups_restart : ~groups_active}};
+
+  // The registers are loaded a cycle ahead of use, so in the handover cycle
+  // they still hold the rule of the load that ends. Its proceed column then
+  // serves element 0 of the pending load alone and takes the pending copy,
+  // which is selected by registers only, to keep it off the conflict loop.
+  assign handover = at_last & pending_valid;
+  assign take     = {handover ? ~groups_pending : take_q[1], take_q[0]};
 
   // The load's proceed picks last, as for its element counter. Every value
-  // is taken again from the element registers, so that a change of the
-  // rule acts on the next cycle even while the load holds.
+  // is taken again from the element registers.
   always_comb begin
     for (int wl = 0; wl < 2; wl++) begin
       if (restart) begin
@@ -83,11 +117,11 @@
     if (!rst_n) begin
       release_bound  <= {release_of(7'd1, 1'b0), release_of(7'd0, 1'b0)};
       release_before <= {{1'b0, release_of(7'd1, 1'b0)} - 8'd1, {1'b0, release_of(7'd0, 1'b0)} - 8'd1};
-      take           <= 2'b11;
+      take_q         <= 2'b11;
     end else begin
       release_bound  <= bound_next;
       release_before <= before_next;
-      take           <= take_next;
+      take_q         <= take_next;
     end
   end
 
diff -ruN a/rtl/vrf_scheduler.sv b/rtl/vrf_scheduler.sv
--- a/rtl/vrf_scheduler.sv	2026-12-21 14:27:10.542902904 +0000
+++ b/rtl/vrf_scheduler.sv	2026-12-21 14:27:31.057379250 +0000
@@ -747,6 +747,8 @@
     .rst_n          (rst_n),
     .load_groups    (load_groups),
     .restart        (context_new[W_LOAD] | promote[W_LOAD]),
+    .pending_valid  (context_valid_q[4+W_LOAD]),
+    .at_last        (write_at_last_q[W_LOAD]),
     .load_go        (write_go[W_LOAD]),
     .element        (write_element_q[W_LOAD]),
     .element_after  (write_element_after_q[W_LOAD]),
