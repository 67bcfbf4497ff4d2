--- a/tb/model/eps_model_slice.sv
+++ b/tb/model/eps_model_slice.sv
@@ -229,6 +229,10 @@
       stage_two = ctx_r1;
       if (ctx_r1.issue) begin
         stage_two.control = ctx_r1.bypass ? write_control : ctx_r1.read_control;
+        // a conditional entry whose selected mask bit is set adds no bytes
+        if (stage_two.control[20] && stage_two.control[21 + int'(ctx_r1.payload_type)]) begin
+          stage_two.control[5:0] = 6'd0;
+        end
       end
 
       // stage 3
