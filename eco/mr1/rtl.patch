--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -126,2 +126,6 @@
     endcase
+    // Metal revision
+    if ({access_address, 2'b00} == ADDRESS_PARAMETERS) begin
+      local_read_data[15:13] = METAL_REVISION;
+    end
     if (!access_aligned) begin
--- a/rtl/quinag_pic.sv
+++ b/rtl/quinag_pic.sv
@@ -116,2 +116,3 @@
   logic [USERS-1:0]     user_enable;
+  logic                 cancel_off;
   logic [USERS-1:0]     user_state_valid;
@@ -397,2 +398,3 @@
     .user_enable           (user_enable),
+    .cancel_off            (cancel_off),
     .user_state_valid      (user_state_valid),
@@ -514,2 +516,3 @@
     .user_enable               (user_enable),
+    .cancel_off                (cancel_off),
     .user_state_valid          (user_state_valid),
--- a/rtl/quinag_pkg.sv
+++ b/rtl/quinag_pkg.sv
@@ -134,2 +134,6 @@
 
+  // Metal revision 1
+  localparam logic [11:0] ADDRESS_CONTROL = 12'h12C;
+  localparam logic [2:0] METAL_REVISION = 3'd1;
+
   localparam logic [31:0] ID_VALUE = 32'h51504943;
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -36,2 +36,3 @@
   output logic [USERS-1:0]  user_enable,
+  output logic              cancel_off,
   input  logic [USERS-1:0]  user_state_valid,
@@ -128,2 +129,3 @@
       ADDRESS_USER_ENABLE1,
+      ADDRESS_CONTROL,
       ADDRESS_USER_VALID0,
@@ -215,2 +217,3 @@
   logic write_maximum;
+  logic write_control;
 
@@ -221,2 +224,3 @@
   assign write_maximum = register_access && access_write && {access_address, 2'b00} == ADDRESS_SLOT_CYCLES_MAX;
+  assign write_control = register_access && access_write && {access_address, 2'b00} == ADDRESS_CONTROL;
 
@@ -247,2 +251,11 @@
 
+  // Control
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      cancel_off <= 1'b0;
+    end else if (write_control && access_strobe[0]) begin
+      cancel_off <= access_data[0];
+    end
+  end
+
   // Counters
@@ -321,2 +334,3 @@
       ADDRESS_USER_ENABLE1:    register_read_data = enable_bits[63:32];
+      ADDRESS_CONTROL:         register_read_data = 32'(cancel_off);
       ADDRESS_USER_VALID0:     register_read_data = valid_bits[31:0];
--- a/rtl/slot_sequencer.sv
+++ b/rtl/slot_sequencer.sv
@@ -1,6 +1,7 @@
 // The sequencer runs the slot schedule. A slot that has ended waits for its tap commit, which swaps the tap
-// buffers and samples the user enables, and each window then gets one pass per enabled user in ascending order
-// before the interpolator cleans it. Window 1 also waits for the decided bits of symbols that cross the slot end. A
-// commit that comes while a slot runs, or a slot end that finds the last slot still uncommitted, abandons that slot
-// and clears every user's state-valid bit.
+// buffers and samples the user enables and cancel_off, and each window then gets one pass per enabled user in
+// ascending order before the interpolator cleans it. A slot committed with cancel_off set makes its passes but
+// cleans neither window. Window 1 also waits for the decided bits of symbols that cross the slot end. A commit that
+// comes while a slot runs, or a slot end that finds the last slot still uncommitted, abandons that slot and clears
+// every user's state-valid bit.
 module slot_sequencer #(
@@ -24,2 +25,3 @@
   input  logic [USERS-1:0]     user_enable,
+  input  logic                 cancel_off,
   output logic [USERS-1:0]     user_state_valid,
@@ -95,2 +97,3 @@
   logic [USERS-1:0] enable_snapshot;
+  logic             cancel_snapshot;
   logic [USERS-1:0] remaining;
@@ -263,2 +266,3 @@
       enable_snapshot        <= '0;
+      cancel_snapshot        <= 1'b0;
     end else begin
@@ -266,2 +270,3 @@
         enable_snapshot <= user_enable;
+        cancel_snapshot <= cancel_off;
       end
@@ -322,3 +327,3 @@
         first_pass      <= 1'b1;
-        window_has_user <= |enable_snapshot;
+        window_has_user <= |enable_snapshot && !cancel_snapshot;
       end else if (launch) begin
