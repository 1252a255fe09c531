--- a/rtl/cfr_config_bridge.sv
+++ b/rtl/cfr_config_bridge.sv
@@ -31,6 +31,7 @@
   output logic [2:0]  hub_cfg_addr,
   output logic [18:0] hub_cfg_data,
   output logic        commit_request,
+  output logic        output_format,
   input  logic        hub_switched,
   input  logic [3:0]  lane_switched,
   input  logic [3:0]  lane_overrun,
@@ -68,6 +69,7 @@
   logic        hub_status_register;
   logic        log_register;
   logic        build_register;
+  logic        format_register;
   logic        write_entry;
   logic        read_entry;
   logic        commit_entry;
@@ -76,6 +78,7 @@
   logic        lane_write;
   logic        hub_write;
   logic        status_write;
+  logic        format_write;
   logic        commit_accept;
   logic        hub_read;
   logic        log_read;
@@ -147,6 +150,7 @@
   assign hub_status_register = entry_address == 16'h0081 || entry_address == 16'h0082;
   assign log_register        = entry_address == 16'h0083 || (entry_address >= 16'h0100 && entry_address <= 16'h02FF);
   assign build_register      = entry_address == 16'h0084;
+  assign format_register     = entry_address == 16'h0047;
 
   // Command decode
   assign write_entry  = entry_valid && entry_kind == KIND_WRITE;
@@ -158,6 +162,7 @@
   assign lane_write    = write_entry && lane_register && !commit_pending;
   assign hub_write     = write_entry && hub_register && !commit_pending;
   assign status_write  = write_entry && status_register;
+  assign format_write  = write_entry && format_register;
   assign commit_accept = commit_entry && !commit_pending;
   assign hub_read      = read_entry && (hub_register || hub_status_register);
   assign log_read      = read_entry && log_register;
@@ -243,6 +248,8 @@
       local_value[3:0] = status;
     end else if (build_register) begin
       local_value[7:0] = 8'(cfr_pkg::ITERATIONS);
+    end else if (format_register) begin
+      local_value[0] = output_format;
     end
   end
 
@@ -296,6 +303,16 @@
 
   assign status = {window_full, refused, overrun, commit_pending};
 
+  // OUTPUT_FORMAT: not a shadow register, so a write applies whether or not
+  // a commit is pending
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      output_format <= 1'b0;
+    end else if (format_write) begin
+      output_format <= entry_data[0];
+    end
+  end
+
   // Lane register copy
   //
   // Each register has its own clock gate, opened by an accepted write to it
--- a/rtl/cfr_output_stage.sv
+++ b/rtl/cfr_output_stage.sv
@@ -1,7 +1,8 @@
-// South staging flops for the DAC codes, which read zero while not valid
+// South staging flops for the DAC codes, which read mid-scale while not valid
 module cfr_output_stage (
   input  logic             clk,
   input  logic             reset_n,
+  input  logic             output_format,
   input  logic [3:0]       lane_valid,
   input  logic [3:0][63:0] lane_data,
   output logic             out_valid,
@@ -9,9 +10,11 @@
 );
 
   logic [3:0] pass;
+  logic [3:0] format_applied;
+  logic [3:0][63:0] format_mask;
 
   // Each lane's own valid gates its codes, so the gate stays under that lane's pins.
-  // The reset term clears the codes at the same edge as out_valid.
+  // The reset term makes the codes idle at the same edge as out_valid.
   assign pass = lane_valid & {4{reset_n}};
 
   // Valid flop
@@ -23,10 +26,29 @@
     end
   end
 
+  // Applied output format, one flop for each lane. It follows the register
+  // only while that lane's codes are not valid, so a block's codes are never
+  // mixed. It has no reset: the lanes' valid is low throughout the core reset,
+  // so it takes the register's reset value one edge after the register.
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < 4; lane++) begin
+      if (!lane_valid[lane]) begin
+        format_applied[lane] <= output_format;
+      end
+    end
+  end
+
+  // Offset binary inverts the most significant bit of each of the eight codes
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      format_mask[lane] = {8{format_applied[lane], 7'd0}};
+    end
+  end
+
   // Code flops
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < 4; lane++) begin
-      out_data[64*lane +: 64] <= pass[lane] ? lane_data[lane] : 64'd0;
+      out_data[64*lane +: 64] <= (pass[lane] ? lane_data[lane] : 64'd0) ^ format_mask[lane];
     end
   end
 
--- a/rtl/cfr_top.sv
+++ b/rtl/cfr_top.sv
@@ -79,6 +79,7 @@
   logic [2:0]       hub_cfg_addr;
   logic [18:0]      hub_cfg_data;
   logic             commit_request;
+  logic             output_format;
   logic             hub_switched;
   logic [3:0]       bridge_switched;
   logic [3:0]       bridge_overrun;
@@ -261,12 +262,13 @@
 
   // South staging
   cfr_output_stage u_output_stage (
-    .clk        (clk),
-    .reset_n    (output_reset_n),
-    .lane_valid (lane_out_valid),
-    .lane_data  (lane_out_data),
-    .out_valid  (out_valid),
-    .out_data   (out_data)
+    .clk           (clk),
+    .reset_n       (output_reset_n),
+    .output_format (output_format),
+    .lane_valid    (lane_out_valid),
+    .lane_data     (lane_out_data),
+    .out_valid     (out_valid),
+    .out_data      (out_data)
   );
 
   // Lane buses along the strip
@@ -374,6 +376,7 @@
     .hub_cfg_addr    (hub_cfg_addr),
     .hub_cfg_data    (hub_cfg_data),
     .commit_request  (commit_request),
+    .output_format   (output_format),
     .hub_switched    (hub_switched),
     .lane_switched   (bridge_switched),
     .lane_overrun    (bridge_overrun),
