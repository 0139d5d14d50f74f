Wrong design: at the count, the echoed epoch is compared with the live epoch register instead of the
epoch that the descriptor sampled. The rst_prev run must fail on it.

--- a/rtl/top/syg_synack.sv
+++ b/rtl/top/syg_synack.sv
@@ -376,7 +376,7 @@
       count_listed <= take & (verdict == FWD_LISTED);
       count_synack <= take & (verdict == REPLY_SYNACK);
       count_rst_valid <= take & (verdict == DROP_RST);
-      count_rst_prev <= take & (verdict == DROP_RST) & verdict_previous;
+      count_rst_prev <= take & (verdict == DROP_RST) & (epoch[9] == epoch_copy - 6'd1);
       count_rst_invalid <= take & (verdict == FWD_RST);
       count_pass <= take & ((verdict == FWD_OTHER) | (verdict == FWD_TCP));
     end
