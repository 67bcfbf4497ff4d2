diff --git a/rtl/slice/eps_slice.sv b/rtl/slice/eps_slice.sv
--- a/rtl/slice/eps_slice.sv
+++ b/rtl/slice/eps_slice.sv
@@ -104,7 +104,7 @@ module eps_slice #(
   logic [WINDOW_BITS-1:0] place_window;
   logic [WINDOW_BITS-1:0] window_next;
 
-  logic [3:0][19:0]  bank_control;
+  logic [3:0][24:0]  bank_control;
   logic [3:0][255:0] bank_data;
   logic [255:0]      entry_bytes;
 
@@ -223,7 +223,7 @@ module eps_slice #(
     .head_entropy           (head_entropy),
     .head_error             (head_error),
     .bank_control           (bank_control),
-    .write_control          (write_control[19:0]),
+    .write_control          (write_control[24:0]),
     .window_next            (window_next),
     .busy                   (busy),
     .go_on                  (go_on),
diff --git a/rtl/slice/eps_slice_bank.sv b/rtl/slice/eps_slice_bank.sv
--- a/rtl/slice/eps_slice_bank.sv
+++ b/rtl/slice/eps_slice_bank.sv
@@ -13,7 +13,7 @@ module eps_slice_bank (
   input  logic [255:0] data_wdata,
   input  logic         control_load,
   input  logic         data_load,
-  output logic [19:0]  control,
+  output logic [24:0]  control,
   output logic [255:0] data
 );
 
@@ -62,7 +62,7 @@ module eps_slice_bank (
   );
 
   // control register, stage 1
-  // bits 31:20 of the word stay in the macro and are not read back
+  // bits 31:25 of the word stay in the macro and are not read back
   eps_clock_gate u_gate_control (
     .clk          (clk),
     .enable      (control_load),
@@ -71,7 +71,7 @@ module eps_slice_bank (
   );
 
   always_ff @(posedge control_clk) begin
-    control <= control_read[19:0];
+    control <= control_read[24:0];
   end
 
   // data register, stage 2
diff --git a/rtl/slice/eps_slice_context.sv b/rtl/slice/eps_slice_context.sv
--- a/rtl/slice/eps_slice_context.sv
+++ b/rtl/slice/eps_slice_context.sv
@@ -17,8 +17,8 @@ module eps_slice_context #(
   input  logic [2:0]             head_tc,
   input  logic [19:0]            head_entropy,
   input  logic [2:0]             head_error,
-  input  logic [3:0][19:0]       bank_control,
-  input  logic [19:0]            write_control,
+  input  logic [3:0][24:0]       bank_control,
+  input  logic [24:0]            write_control,
   input  logic [WINDOW_BITS-1:0] window_next,
   output logic                   busy,
   output logic                   go_on,
@@ -117,7 +117,9 @@ module eps_slice_context #(
   logic [19:0]            r3_control;
   logic [WINDOW_BITS-1:0] r3_window;
 
-  logic [19:0]           fetched;
+  logic [24:0]           fetched;
+  logic [3:0]            mask;
+  logic                  skip;
   logic [19:0]           control;
   logic [5:0]            length;
   logic [START_BITS-1:0] offset;
@@ -208,16 +210,22 @@ module eps_slice_context #(
   end
 
   // stage 2 control word select
+  // a conditional entry that the packet's payload type selects is taken with length 0, so it adds no
+  // bytes and raises no length error, and its end flag and next pointer still count
   always_comb begin
     if (r1_bypass) begin
       fetched = write_control;
     end else begin
       fetched = bank_control[r1_bank];
     end
-    if (r1_issue) begin
-      control = fetched;
-    end else begin
+    mask = fetched[24:21];
+    skip = fetched[20] & mask[r1_payload_type];
+    if (!r1_issue) begin
       control = r1_control;
+    end else if (skip) begin
+      control = {fetched[19:6], 6'd0};
+    end else begin
+      control = fetched[19:0];
     end
   end
 
