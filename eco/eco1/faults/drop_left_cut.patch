deliberate test bug: header bit 24 is never read, so the left cut stays 0
and merge-left is allowed across slice and tile boundaries

--- a/build/eco1/rtl/sao_input.sv
+++ b/build/eco1/rtl/sao_input.sv
@@ -94,7 +94,7 @@
                       | (header.valid_rows == 7'd0)
                       | (header.valid_rows > 7'd64);
     header.ended      = 1'b0;
-    header_cut.left_cut = port_data[24];
+    header_cut.left_cut = 1'b0;
     header_cut.up_cut   = port_data[25];
   end
 
