ECO B of stepping B: CONTROL bit 1 (LOAD_GROUPS) restores groups of four.

The control register gains bit 1, reset to 0, which the scheduler reads to
release load followers by whole groups of four from the bank, as in the
base revision. Applied with patch -p1 after ECO A.

diff -ruN a/rtl/vrf_csr.sv b/rtl/vrf_csr.sv
--- a/rtl/vrf_csr.sv
+++ b/rtl/vrf_csr.sv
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
--- a/rtl/vrf_lane.sv
+++ b/rtl/vrf_lane.sv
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
diff -ruN a/rtl/vrf_sched_depend.sv b/rtl/vrf_sched_depend.sv
--- a/rtl/vrf_sched_depend.sv
+++ b/rtl/vrf_sched_depend.sv
@@ -39,6 +39,7 @@
   input  logic [3:0][6:0]                   write_element_after,
   input  logic [3:0][7:0]                   write_element_before,
   input  logic [5:0]                        load_group_before,
+  input  logic                              load_groups,
   input  logic [3:0]                        write_at_last,
   input  logic [3:0]                        write_started,
 
@@ -382,8 +383,7 @@
   end
 
   // The base revision releases a follower of the load port by whole groups
-  // of four. Stepping B releases it element by element, from the bypass in
-  // the load's write slot, and keeps these terms for ECO B.
+  // of four, and stepping B does so again while load_groups is set.
   always_comb begin
     for (int s = 0; s < 10; s++) begin
       for (int wg = 0; wg < 2; wg++) begin
@@ -496,8 +496,12 @@
     for (int wl = 0; wl < 2; wl++) begin
       for (int o = 0; o < 3; o++) begin
         for (int s = 0; s < 10; s++) begin
-          load_block_by_load[wl][o][s]  = load_block[wl][o][s] | load_wait[wl][o][s];
-          load_bypass_by_load[wl][o][s] = load_at_element[wl][o][s] & ~|load_recorded[(o == START) ? 1 : 0][wl][s];
+          logic followed;
+          followed = ~|load_recorded[(o == START) ? 1 : 0][wl][s];
+          load_block_by_load[wl][o][s]  = load_block[wl][o][s]
+                                          | (followed & load_groups ? load_group_wait[wl][o][s]
+                                                                    : load_wait[wl][o][s]);
+          load_bypass_by_load[wl][o][s] = followed & ~load_groups & load_at_element[wl][o][s];
         end
       end
     end
diff -ruN a/rtl/vrf_scheduler.sv b/rtl/vrf_scheduler.sv
--- a/rtl/vrf_scheduler.sv
+++ b/rtl/vrf_scheduler.sv
@@ -11,6 +11,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             load_groups,
 
   // commands
   input  logic             seq_cmd_valid,
@@ -773,6 +774,7 @@
     .write_element_after  (write_element_after_q),
     .write_element_before (write_element_before_q),
     .load_group_before    (load_group_before_q),
+    .load_groups          (load_groups),
     .write_at_last        (write_at_last_q),
     .write_started        (write_started_q),
     .ready                (ready),
