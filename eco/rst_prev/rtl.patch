--- a/rtl/top/syg_regs.sv
+++ b/rtl/top/syg_regs.sv
@@ -43,13 +43,14 @@
   input  logic         count_listed,
   input  logic         count_synack,
   input  logic         count_rst_valid,
+  input  logic         count_rst_prev,
   input  logic         count_rst_invalid,
   input  logic         count_pass,
   input  logic [3:0]   count_evict,
   input  logic [19:0]  count_expire
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h5359_4701;
+  localparam logic [31:0] DESIGN_ID = 32'h5359_4702;
   localparam logic [31:0] AGE_PERIOD_RESET = 32'd1_060_000;
   localparam logic [7:0] LIFETIME_MAX = 8'd253;
 
@@ -66,7 +67,7 @@
   localparam logic [5:0] ADDR_COOKIE_KEY_LO = 6'h0B;
   localparam logic [5:0] ADDR_COOKIE_KEY_HI = 6'h0C;
   localparam logic [5:0] ADDR_COUNTER_FIRST = 6'h10;
-  localparam int COUNTERS = 9;
+  localparam int COUNTERS = 10;
 
   logic        request;
   logic        request_write;
@@ -116,7 +117,7 @@
   logic        age_tick;
 
   logic [3:0]  status_q;
-  logic [6:0]  event_q;
+  logic [7:0]  event_q;
   logic [3:0]  evict_q;
   logic [19:0] expire_q;
   logic [2:0]  evict_sum;
@@ -370,7 +371,7 @@
   // sources are reset for longer than they take to fill.
   always_ff @(posedge clk) begin
     status_q <= {stat_draining, stat_bist_busy, stat_clearing, stat_ready};
-    event_q <= {count_pass, count_rst_invalid, count_rst_valid, count_synack, count_listed, count_out, count_in};
+    event_q <= {count_rst_prev, count_pass, count_rst_invalid, count_rst_valid, count_synack, count_listed, count_out, count_in};
     evict_q <= count_evict;
     expire_q <= count_expire;
   end
@@ -396,6 +397,7 @@
       end
       counter[7] <= counter[7] + {29'd0, evict_sum};
       counter[8] <= counter[8] + {25'd0, expire_sum};
+      counter[9] <= counter[9] + {31'd0, event_q[7]};
     end
   end
 
--- a/rtl/top/syg_synack.sv
+++ b/rtl/top/syg_synack.sv
@@ -27,6 +27,7 @@
   output logic         count_listed,
   output logic         count_synack,
   output logic         count_rst_valid,
+  output logic         count_rst_prev,
   output logic         count_rst_invalid,
   output logic         count_pass,
   output logic         empty
@@ -74,6 +75,7 @@
   logic [8:1][1:0]   pkt_class;
   logic [8:1]        hit;
   logic [8:2]        check;
+  logic [8:2]        previous;
   logic [9:1][5:0]   epoch;
   logic [9:1][383:0] desc;
 
@@ -217,6 +219,7 @@
     hit <= {hit[7:1], read_hit};
     check <= {check[7:2], ((epoch[1] == sampled_epoch) | (epoch[1] == sampled_epoch - 6'd1))
                           & sampled_loaded[epoch[1][0]]};
+    previous <= {previous[7:2], epoch[1] == sampled_epoch - 6'd1};
     epoch <= {epoch[8:1], entry_epoch};
     desc <= {desc[8:1], read_q};
   end
@@ -247,10 +250,12 @@
   logic [25:0] hash_q;
   logic        replace;
   logic [7:0]  verdict;
+  logic        verdict_previous;
 
   // Decide the verdict a stage early, so that the last stage only selects
   always_ff @(posedge stage_clk) begin
     replace <= (pkt_class[8] == CLASS_SYN) & !hit[8];
+    verdict_previous <= previous[8];
     case (pkt_class[8])
       CLASS_OTHER: verdict <= FWD_OTHER;
       CLASS_TCP: verdict <= FWD_TCP;
@@ -356,13 +361,14 @@
     skid_verdict <= egress_verdict;
   end
 
-  // Count the verdicts and deliveries
+  // Count the verdicts and deliveries, and the valid RSTs that echo the epoch before the sampled one
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       count_out <= 1'b0;
       count_listed <= 1'b0;
       count_synack <= 1'b0;
       count_rst_valid <= 1'b0;
+      count_rst_prev <= 1'b0;
       count_rst_invalid <= 1'b0;
       count_pass <= 1'b0;
     end else begin
@@ -370,6 +376,7 @@
       count_listed <= take & (verdict == FWD_LISTED);
       count_synack <= take & (verdict == REPLY_SYNACK);
       count_rst_valid <= take & (verdict == DROP_RST);
+      count_rst_prev <= take & (verdict == DROP_RST) & verdict_previous;
       count_rst_invalid <= take & (verdict == FWD_RST);
       count_pass <= take & ((verdict == FWD_OTHER) | (verdict == FWD_TCP));
     end
--- a/rtl/top/syg_top.sv
+++ b/rtl/top/syg_top.sv
@@ -73,6 +73,7 @@
   logic        count_listed;
   logic        count_synack;
   logic        count_rst_valid;
+  logic        count_rst_prev;
   logic        count_rst_invalid;
   logic        count_pass;
 
@@ -239,6 +240,7 @@
     .count_listed       (count_listed),
     .count_synack       (count_synack),
     .count_rst_valid    (count_rst_valid),
+    .count_rst_prev     (count_rst_prev),
     .count_rst_invalid  (count_rst_invalid),
     .count_pass         (count_pass),
     .count_evict        (link_evict),
@@ -420,6 +422,7 @@
     .count_listed     (count_listed),
     .count_synack     (count_synack),
     .count_rst_valid  (count_rst_valid),
+    .count_rst_prev   (count_rst_prev),
     .count_rst_invalid(count_rst_invalid),
     .count_pass       (count_pass),
     .empty            (egress_idle)
