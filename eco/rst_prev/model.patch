--- a/tb/syg_ref_pkg.sv
+++ b/tb/syg_ref_pkg.sv
@@ -40,8 +40,9 @@
   localparam logic [7:0] REG_CNT_PASS = 8'h58;
   localparam logic [7:0] REG_CNT_EVICT = 8'h5C;
   localparam logic [7:0] REG_CNT_EXPIRE = 8'h60;
+  localparam logic [7:0] REG_CNT_RST_PREV = 8'h64;
 
-  localparam logic [31:0] ID_VALUE = 32'h5359_4701;
+  localparam logic [31:0] ID_VALUE = 32'h5359_4702;
   localparam logic [31:0] IDCODE_VALUE = 32'h1535_9001;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
@@ -486,6 +487,7 @@
     logic [31:0] cnt_listed;
     logic [31:0] cnt_synack;
     logic [31:0] cnt_rst_valid;
+    logic [31:0] cnt_rst_prev;
     logic [31:0] cnt_rst_invalid;
     logic [31:0] cnt_pass;
     bank_model banks[BANKS];
@@ -518,6 +520,7 @@
       cnt_listed = 32'd0;
       cnt_synack = 32'd0;
       cnt_rst_valid = 32'd0;
+      cnt_rst_prev = 32'd0;
       cnt_rst_invalid = 32'd0;
       cnt_pass = 32'd0;
       for (int b = 0; b < BANKS; b++) begin
@@ -657,6 +660,7 @@
         REG_CNT_PASS: return cnt_pass;
         REG_CNT_EVICT: return evictions();
         REG_CNT_EXPIRE: return expirations();
+        REG_CNT_RST_PREV: return cnt_rst_prev;
         default: return 32'd0;
       endcase
     endfunction
@@ -686,6 +690,13 @@
       return d[121:96] == expected[25:0];
     endfunction
 
+    // RST echoing the epoch before the current one
+    function bit rst_previous(desc_t d);
+      logic [5:0] rst_epoch;
+      rst_epoch = d[127:122];
+      return rst_epoch == epoch - 6'd1;
+    endfunction
+
     function bit listed(logic [31:0] saddr);
       place_t p;
       p = place(saddr);
@@ -726,6 +737,9 @@
             way = banks[p.bank].insert(int'(p.bucket), p.tag, now, lifetime);
             verdict = DROP_RST;
             cnt_rst_valid++;
+            if (rst_previous(d)) begin
+              cnt_rst_prev++;
+            end
           end else begin
             verdict = FWD_RST;
             cnt_rst_invalid++;
