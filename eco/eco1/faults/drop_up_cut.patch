deliberate test bug: header bit 25 is never read, so the up cut stays 0
and merge-up is allowed across slice and tile boundaries

--- a/build/eco1/rtl/sao_input.sv
+++ b/build/eco1/rtl/sao_input.sv
@@ -95,7 +95,7 @@
                       | (header.valid_rows > 7'd64);
     header.ended      = 1'b0;
     header_cut.left_cut = port_data[24];
-    header_cut.up_cut   = port_data[25];
+    header_cut.up_cut   = 1'b0;
   end
 
   // Each sample is stored as {original - deblocked, deblocked}
