Wrong design: the previous-epoch flops are clocked from the ungated clock, as a new flop hung on a
leaf buffer of the wrong tree would be. The rst_prev run must fail on it.

--- a/rtl/top/syg_synack.sv
+++ b/rtl/top/syg_synack.sv
@@ -219,7 +219,6 @@
     hit <= {hit[7:1], read_hit};
     check <= {check[7:2], ((epoch[1] == sampled_epoch) | (epoch[1] == sampled_epoch - 6'd1))
                           & sampled_loaded[epoch[1][0]]};
-    previous <= {previous[7:2], epoch[1] == sampled_epoch - 6'd1};
     epoch <= {epoch[8:1], entry_epoch};
     desc <= {desc[8:1], read_q};
   end
@@ -255,7 +254,6 @@
   // Decide the verdict a stage early, so that the last stage only selects
   always_ff @(posedge stage_clk) begin
     replace <= (pkt_class[8] == CLASS_SYN) & !hit[8];
-    verdict_previous <= previous[8];
     case (pkt_class[8])
       CLASS_OTHER: verdict <= FWD_OTHER;
       CLASS_TCP: verdict <= FWD_TCP;
@@ -275,6 +273,11 @@
     insert_bank_q <= place_bank;
   end
 
+  always_ff @(posedge clk) begin
+    previous <= {previous[7:2], epoch[1] == sampled_epoch - 6'd1};
+    verdict_previous <= previous[8];
+  end
+
   // Build the SYN-ACK
   assign tcp_fold_high = 17'(tcp_total[15:0]) + 17'(tcp_total[18:16]);
   assign tcp_csum = ~(tcp_fold_high[15:0] + 16'(tcp_fold_high[16]));
