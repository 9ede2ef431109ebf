--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -37,4 +37,5 @@
   output logic [3:0]  core_write_strobe,
   input  logic        core_acknowledge,
+  input  logic        core_busy,
   input  logic [31:0] core_read_data,
   input  logic        core_error,
@@ -171,6 +172,7 @@
 
   // Slave
-  // A core access starts only once the acknowledge of an earlier one is low, which matters after an AXI reset
-  // that left the core finishing an access on its own.
+  // A core access starts only once the core has answered and released any access that it captured, which matters
+  // after an AXI reset that left the core finishing an access on its own. The core is then neither busy nor
+  // acknowledging.
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -198,5 +200,5 @@
           if (answer) begin
             state <= RESPOND;
-          end else if (!core_acknowledge) begin
+          end else if (!core_acknowledge && !core_busy) begin
             core_request <= 1'b1;
             state        <= CORE_WAIT;
@@ -208,5 +210,5 @@
           if (answer) begin
             state <= RESPOND;
-          end else if (!core_acknowledge) begin
+          end else if (!core_acknowledge && !core_busy) begin
             core_request <= 1'b1;
             state        <= CORE_WAIT;
--- a/rtl/quinag_pic.sv
+++ b/rtl/quinag_pic.sv
@@ -200,4 +200,5 @@
   logic [3:0]  core_write_strobe;
   logic        core_acknowledge;
+  logic        core_busy;
   logic [31:0] core_read_data;
   logic        core_error;
@@ -508,4 +509,5 @@
     .core_write_strobe         (core_write_strobe),
     .core_acknowledge          (core_acknowledge),
+    .core_busy                 (core_busy),
     .core_read_data            (core_read_data),
     .core_error                (core_error),
@@ -570,4 +572,5 @@
     .core_write_strobe (core_write_strobe),
     .core_acknowledge  (core_acknowledge),
+    .core_busy         (core_busy),
     .core_read_data    (core_read_data),
     .core_error        (core_error),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -2,5 +2,6 @@
 // access from the AXI slave is captured on the first clk edge that sees core_request, carried out, and answered
 // with core_acknowledge, which stays high until the request falls. The capture keeps its own copy of the access, so
-// an AXI reset after that edge cannot cut a user-table write short.
+// an AXI reset after that edge cannot cut a user-table write short, and core_busy stays high until the access is
+// answered, so that the slave starts no other access before the core is ready to capture it.
 module register_file #(
   parameter int LANES = 4,
@@ -18,4 +19,5 @@
   input  logic [3:0]        core_write_strobe,
   output logic              core_acknowledge,
+  output logic              core_busy,
   output logic [31:0]       core_read_data,
   output logic              core_error,
@@ -166,4 +168,5 @@
       state                  <= WAIT_REQUEST;
       core_acknowledge       <= 1'b0;
+      core_busy              <= 1'b0;
       core_error             <= 1'b0;
       register_table_request <= 1'b0;
@@ -173,4 +176,5 @@
           if (capture) begin
             state                  <= TABLE_ACCESS;
+            core_busy              <= 1'b1;
             register_table_request <= core_address[11];
           end
@@ -179,4 +183,5 @@
           if (!table_access) begin
             core_acknowledge <= 1'b1;
+            core_busy        <= 1'b0;
             core_error       <= !address_known;
             state            <= WAIT_RELEASE;
@@ -185,4 +190,5 @@
             if (access_write) begin
               core_acknowledge <= 1'b1;
+              core_busy        <= 1'b0;
               state            <= WAIT_RELEASE;
             end else begin
@@ -194,4 +200,5 @@
           if (register_table_read_valid) begin
             core_acknowledge <= 1'b1;
+            core_busy        <= 1'b0;
             state            <= WAIT_RELEASE;
           end
--- a/rtl/slot_sequencer.sv
+++ b/rtl/slot_sequencer.sv
@@ -230,11 +230,19 @@
 
   // Ended slot and commit
+  // A commit that finds no ended slot is a second commit in one slot, except before the first slot end after a
+  // reset, where it is ignored.
+  logic slot_end_seen;
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       ended_valid         <= 1'b0;
+      slot_end_seen       <= 1'b0;
       tap_write_buffer    <= 1'b0;
       event_commit_timing <= 1'b0;
     end else begin
-      event_commit_timing <= tap_commit_seen && !ended_valid;
+      event_commit_timing <= tap_commit_seen && !ended_valid && slot_end_seen;
+      if (slot_end) begin
+        slot_end_seen <= 1'b1;
+      end
       if (commit_accepted) begin
         ended_valid      <= 1'b0;
@@ -447,11 +455,12 @@
 
   // State-valid bits
-  // A disabled user is invalid at once, so that it is cleaned from its next frame start once enabled again. The
-  // gate opens for an abandon, the end of a pass, or a disabled user whose bit is still set.
+  // The commit that samples a user's enable bit as 0 clears its bit, so that the user is cleaned from its next frame
+  // start once enabled again, and the slot committed before keeps its passes. The gate opens for an abandon, the end
+  // of a pass, or a commit that finds a disabled user whose bit is still set.
   logic valid_clk;
 
   clock_gate u_valid_clock_gate (
     .clk         (clk),
-    .enable      (event_abandoned || pass_finished || |(user_state_valid & ~user_enable)),
+    .enable      (event_abandoned || pass_finished || (commit_accepted && |(user_state_valid & ~user_enable))),
     .scan_enable (scan_enable),
     .gated_clk   (valid_clk)
@@ -465,5 +474,5 @@
     end else begin
       for (int u = 0; u < USERS; u++) begin
-        if (!user_enable[u]) begin
+        if (commit_accepted && !user_enable[u]) begin
           user_state_valid[u] <= 1'b0;
         end else if (pass_finished && pass_user == USER_BITS'(u)) begin
