ECO B of stepping B: CONTROL bit 1 (LOAD_GROUPS) restores groups of four.

The control register gains bit 1, reset to 0. While it is set, the load
release unit releases load followers by whole groups of four from the bank
and offers no load element on the bypass, as in the base revision. Applied
with patch -p1 after ECO A.

diff -ruN a/rtl/vrf_csr.sv b/rtl/vrf_csr.sv
--- a/rtl/vrf_csr.sv	2026-12-20 13:40:30.485887918 +0000
+++ b/rtl/vrf_csr.sv	2026-12-20 13:40:30.490359725 +0000
@@ -16,6 +16,7 @@
   input  logic [31:0] write_data,
   output logic [31:0] read_data,
   output logic        error,
+  output logic        load_groups,
   // status and events
   input  logic [5:0]  busy,
   input  logic        idle,
@@ -51,7 +52,7 @@
   always_comb begin
     error = 1'b0;
     case (addr)
-      CSR_CONTROL:         read_data = {31'd0, count_enable};
+      CSR_CONTROL:         read_data = {30'd0, load_groups, count_enable};
       CSR_STATUS:          read_data = {25'd0, idle, busy};
       CSR_BANK_ACCESSES:   read_data = counter_value[0];
       CSR_CONFLICT_STALLS: read_data = counter_value[1];
@@ -67,12 +68,13 @@
   // Control word
   // --------------------------------------------------------------------------
 
-  // Bit 1 is kept free, and reads 0, for the load chaining control.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       count_enable <= 1'b0;
+      load_groups  <= 1'b0;
     end else if (write_control) begin
       count_enable <= write_data[0];
+      load_groups  <= write_data[1];
     end
   end
 
diff -ruN a/rtl/vrf_lane.sv b/rtl/vrf_lane.sv
--- a/rtl/vrf_lane.sv	2026-12-20 13:40:30.485933053 +0000
+++ b/rtl/vrf_lane.sv	2026-12-20 13:40:30.489739874 +0000
@@ -150,6 +150,7 @@
   logic [31:0]              csr_write_data;
   logic [31:0]              csr_read_data;
   logic                     csr_error;
+  logic                     load_groups;
 
   // --------------------------------------------------------------------------
   // Resets
@@ -233,6 +234,7 @@
   ) u_scheduler (
     .clk              (core_clk),
     .rst_n            (core_rst_sync_n),
+    .load_groups      (load_groups),
     .seq_cmd_valid    (seq_cmd_valid),
     .seq_cmd_ready    (seq_cmd_ready),
     .seq_cmd_pipe     (seq_cmd_pipe),
@@ -357,6 +359,7 @@
     .write_data     (csr_write_data),
     .read_data      (csr_read_data),
     .error          (csr_error),
+    .load_groups    (load_groups),
     .busy           (seq_busy),
     .idle           (idle),
     .event_access   (event_access),
diff -ruN a/rtl/vrf_sched_load_release.sv b/rtl/vrf_sched_load_release.sv
--- a/rtl/vrf_sched_load_release.sv	2026-12-20 13:40:30.485710031 +0000
+++ b/rtl/vrf_sched_load_release.sv	2026-12-20 13:40:30.489572902 +0000
@@ -9,6 +9,7 @@
 module vrf_sched_load_release (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            load_groups,
 
   // load context
   input  logic            restart,
@@ -33,9 +34,10 @@
   logic [1:0][7:0]      before_next;
   logic [1:0]           take_next;
 
-  // A follower is released for each element that the load has written.
-  function automatic logic [6:0] release_of(input logic [6:0] count);
-    return count;
+  // A follower is released for each element that the load has written, or
+  // by whole groups of four while LOAD_GROUPS is set.
+  function automatic logic [6:0] release_of(input logic [6:0] count, input logic groups);
+    return groups ? {count[6:2], 2'b00} : count;
   endfunction
 
   // Elements written at the start of the next cycle, and one more, for each
@@ -49,14 +51,15 @@
     written[RESTART][1] = 7'd1;
     for (int c = 0; c < 3; c++) begin
       for (int wl = 0; wl < 2; wl++) begin
-        bound[c][wl]        = release_of(written[c][wl]);
+        bound[c][wl]        = release_of(written[c][wl], load_groups);
         bound_before[c][wl] = {1'b0, bound[c][wl]} - 8'd1;
       end
     end
   end
 
-  // A follower takes each load element from the bypass in its write slot.
-  assign take_next = 2'b11;
+  // A follower takes each load element from the bypass in its write slot,
+  // unless LOAD_GROUPS is set.
+  assign take_next = {2{~load_groups}};
 
   // The load's proceed picks last, as for its element counter. Every value
   // is taken again from the element registers, so that a change of the
@@ -78,8 +81,8 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      release_bound  <= {release_of(7'd1), release_of(7'd0)};
-      release_before <= {{1'b0, release_of(7'd1)} - 8'd1, {1'b0, release_of(7'd0)} - 8'd1};
+      release_bound  <= {release_of(7'd1, 1'b0), release_of(7'd0, 1'b0)};
+      release_before <= {{1'b0, release_of(7'd1, 1'b0)} - 8'd1, {1'b0, release_of(7'd0, 1'b0)} - 8'd1};
       take           <= 2'b11;
     end else begin
       release_bound  <= bound_next;
diff -ruN a/rtl/vrf_scheduler.sv b/rtl/vrf_scheduler.sv
--- a/rtl/vrf_scheduler.sv	2026-12-20 13:40:30.486370747 +0000
+++ b/rtl/vrf_scheduler.sv	2026-12-20 13:40:30.490142949 +0000
@@ -11,6 +11,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             load_groups,
 
   // commands
   input  logic             seq_cmd_valid,
@@ -744,6 +745,7 @@
   vrf_sched_load_release u_load_release (
     .clk            (clk),
     .rst_n          (rst_n),
+    .load_groups    (load_groups),
     .restart        (context_new[W_LOAD] | promote[W_LOAD]),
     .load_go        (write_go[W_LOAD]),
     .element        (write_element_q[W_LOAD]),
