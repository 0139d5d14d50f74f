Wrong design: the previous-epoch compare is 7 bits wide, so the wrap from epoch 63 to 0 is lost.
The rst_prev run must fail on it.

--- a/rtl/top/syg_synack.sv
+++ b/rtl/top/syg_synack.sv
@@ -219,7 +219,7 @@
     hit <= {hit[7:1], read_hit};
     check <= {check[7:2], ((epoch[1] == sampled_epoch) | (epoch[1] == sampled_epoch - 6'd1))
                           & sampled_loaded[epoch[1][0]]};
-    previous <= {previous[7:2], epoch[1] == sampled_epoch - 6'd1};
+    previous <= {previous[7:2], {1'b0, epoch[1]} + 7'd1 == {1'b0, sampled_epoch}};
     epoch <= {epoch[8:1], entry_epoch};
     desc <= {desc[8:1], read_q};
   end
