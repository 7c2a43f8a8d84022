deliberate test bug: the left cut enters the merge inverted, so merge-left
is allowed only where the left CTU lies in another slice or tile

--- a/build/eco1/rtl/sao_merge.sv
+++ b/build/eco1/rtl/sao_merge.sv
@@ -94,7 +94,7 @@
       luma_en   <= hand_desc.luma_en;
       chroma_en <= hand_desc.chroma_en;
       dropped   <= hand_desc.dropped;
-      left_ok   <= hand_desc.left_avail && hand_desc.merge_en && !hand_cut.left_cut;
+      left_ok   <= hand_desc.left_avail && hand_desc.merge_en && hand_cut.left_cut;
       up_ok     <= hand_desc.up_avail && hand_desc.merge_en && !hand_cut.up_cut;
     end
   end
