--- a/rtl/glb_ahb.sv
+++ b/rtl/glb_ahb.sv
@@ -28,7 +28,7 @@
   input  logic        core_ready
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h474c_0100 | 32'(N_COL);
+  localparam logic [31:0] ID_VALUE = 32'h474c_0200 | 32'(N_COL);
 
   localparam logic [9:0] WORD_ID = 10'd0;
   localparam logic [9:0] WORD_CYCLES = 10'd4;
--- a/rtl/glb_sequencer.sv
+++ b/rtl/glb_sequencer.sv
@@ -19,6 +19,8 @@
   output logic [31:0] register_rdata,
 
   input  logic        tag_error,
+  input  logic        drain_valid,
+  input  logic        drain_ready,
 
   output logic        input_command_valid,
   output logic [1:0]  input_command_kind,
@@ -86,6 +88,7 @@
   logic        done;
   logic        tag_error_seen;
   logic        shape_error;
+  logic        drain_stall;
   logic [31:0] cycles;
   logic [31:0] mac_cycles;
   logic [1:0]  count_step;
@@ -248,6 +251,7 @@
       done <= 1'b0;
       tag_error_seen <= 1'b0;
       shape_error <= 1'b0;
+      drain_stall <= 1'b0;
     end else begin
       if (start) begin
         busy <= 1'b1;
@@ -272,6 +276,12 @@
       end else if (write_status && register_wdata[3]) begin
         shape_error <= 1'b0;
       end
+
+      if (drain_valid && !drain_ready) begin
+        drain_stall <= 1'b1;
+      end else if (write_status && register_wdata[4]) begin
+        drain_stall <= 1'b0;
+      end
     end
   end
 
@@ -295,7 +305,7 @@
   // Read a register
   always_comb begin
     case (register_word)
-      WORD_STATUS: register_rdata = {28'd0, shape_error, tag_error_seen, done, busy};
+      WORD_STATUS: register_rdata = {27'd0, drain_stall, shape_error, tag_error_seen, done, busy};
       WORD_SHAPE: register_rdata = {12'd0, shape_groups, shape_height, 2'd0, shape_width};
       WORD_CYCLES: register_rdata = cycles;
       WORD_MAC_CYCLES: register_rdata = mac_cycles;
--- a/rtl/glb_tile.sv
+++ b/rtl/glb_tile.sv
@@ -232,6 +232,8 @@
     .register_wdata        (register_wdata),
     .register_rdata        (register_rdata),
     .tag_error             (tag_error),
+    .drain_valid           (drain_valid),
+    .drain_ready           (drain_ready),
     .input_command_valid   (input_command_valid),
     .input_command_kind    (input_command_kind),
     .input_command_amount  (input_command_amount),
