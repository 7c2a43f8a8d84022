deliberate test bug: the up cut enters the merge inverted, so merge-up is
allowed only where the up CTU lies in another slice or tile

--- a/build/eco1/rtl/sao_merge.sv
+++ b/build/eco1/rtl/sao_merge.sv
@@ -95,7 +95,7 @@
       chroma_en <= hand_desc.chroma_en;
       dropped   <= hand_desc.dropped;
       left_ok   <= hand_desc.left_avail && hand_desc.merge_en && !hand_cut.left_cut;
-      up_ok     <= hand_desc.up_avail && hand_desc.merge_en && !hand_cut.up_cut;
+      up_ok     <= hand_desc.up_avail && hand_desc.merge_en && hand_cut.up_cut;
     end
   end
 
