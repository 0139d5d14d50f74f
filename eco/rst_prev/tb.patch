--- a/tb/syg_top_tb.sv
+++ b/tb/syg_top_tb.sv
@@ -22,6 +22,8 @@
   localparam int GEN_MIXED = 3;
   localparam int GEN_ONE_BANK = 4;
   localparam int GEN_PAIRED_INSERTS = 5;
+  localparam int GEN_EPOCHS = 6;
+  localparam int GEN_ROTATION = 7;
 
   // Ports
   logic clk;
@@ -170,6 +172,7 @@
     logic [7:0] verdicts[$];
     int adjust[$];
     longint accepted;
+    bit previous;
   endclass
 
   localparam int ADJUST_NONE = 0;
@@ -212,6 +215,11 @@
   longint reset_fall_cycle;
   longint reset_rise_cycle;
   int hold_offset;
+  logic [31:0] delivered_valid;
+  logic [31:0] delivered_previous;
+  int previous_extra;
+  int previous_missing;
+  logic [5:0] rotation_epoch;
 
   // Descriptors
   function automatic logic [46:0] random_meta();
@@ -308,6 +316,88 @@
     return rst_from(saddr, 16'd53001, current_cookie(saddr, 16'd53001));
   endfunction
 
+  // Cookie key that the rst_prev run stages for each epoch
+  function automatic logic [63:0] epoch_key(logic [5:0] epoch);
+    return 64'h9e37_79b9_7f4a_7c15 ^ {8{2'b00, epoch}};
+  endfunction
+
+  // RST echoing a cookie of the given epoch, made with that epoch's key
+  function automatic desc_t rst_of_epoch(logic [31:0] saddr, logic [15:0] sport, logic [5:0] epoch);
+    /* verilator no_inline_task */
+    return rst_from(saddr, sport, cookie(epoch_key(epoch), saddr, SERVER, sport, SERVER_PORT, epoch));
+  endfunction
+
+  // RST of the epoch two back, with its own key or with the key that now holds its slot
+  function automatic desc_t rst_two_back(logic [31:0] saddr, logic [15:0] sport);
+    logic [5:0] epoch;
+    epoch = model.epoch - 6'd2;
+    if ($urandom_range(0, 1) == 1) begin
+      return rst_of_epoch(saddr, sport, epoch);
+    end
+    return rst_from(saddr, sport, cookie(model.slot_key[epoch[0]], saddr, SERVER, sport, SERVER_PORT, epoch));
+  endfunction
+
+  // Traffic of the rst_prev run: valid RSTs of the current and the previous epoch, RSTs of the epoch two
+  // back, RSTs of the previous epoch with a wrong hash, ACKs that echo a cookie of the previous epoch,
+  // SYNs of new and of listed sources, and other traffic
+  function automatic desc_t epochs_desc();
+    int pick;
+    logic [31:0] saddr;
+    logic [15:0] sport;
+    logic [5:0] previous;
+    logic [31:0] value;
+    pick = $urandom_range(0, 99);
+    saddr = $urandom();
+    sport = 16'($urandom_range(1024, 65535));
+    previous = model.epoch - 6'd1;
+    value = cookie(epoch_key(previous), saddr, SERVER, sport, SERVER_PORT, previous);
+    if (pick < 25) begin
+      return rst_from(saddr, sport, value);
+    end
+    if (pick < 40) begin
+      return rst_of_epoch(saddr, sport, model.epoch);
+    end
+    if (pick < 48) begin
+      return rst_two_back(saddr, sport);
+    end
+    if (pick < 54) begin
+      return rst_from(saddr, sport, value ^ (32'd1 << $urandom_range(0, 25)));
+    end
+    if (pick < 60) begin
+      return make_tcp(saddr, SERVER, sport, SERVER_PORT, value, 32'd0, 8'h10, random_meta());
+    end
+    if (pick < 75 || listed_sources.size() == 0) begin
+      return syn_from(saddr, sport);
+    end
+    if (pick < 88) begin
+      return syn_from(listed_sources[$urandom_range(0, listed_sources.size() - 1)], sport);
+    end
+    if (pick < 95) begin
+      return plain_tcp();
+    end
+    return other_desc();
+  endfunction
+
+  // Traffic across a rotation: every RST echoes rotation_epoch, which is valid on both sides of it
+  function automatic desc_t rotation_desc();
+    int pick;
+    logic [31:0] saddr;
+    logic [15:0] sport;
+    pick = $urandom_range(0, 99);
+    saddr = $urandom();
+    sport = 16'($urandom_range(1024, 65535));
+    if (pick < 40) begin
+      return rst_of_epoch(saddr, sport, rotation_epoch);
+    end
+    if (pick < 70 || listed_sources.size() == 0) begin
+      return syn_from(saddr, sport);
+    end
+    if (pick < 90) begin
+      return syn_from(listed_sources[$urandom_range(0, listed_sources.size() - 1)], sport);
+    end
+    return plain_tcp();
+  endfunction
+
   function automatic desc_t generated_desc();
     case (generator)
       GEN_FLOOD: return syn_from($urandom(), 16'($urandom_range(1024, 65535)));
@@ -320,6 +410,8 @@
         return syn_from(source_in_bank(flood_bank), 16'($urandom_range(1024, 65535)));
       end
       GEN_PAIRED_INSERTS: return paired_insert();
+      GEN_EPOCHS: return epochs_desc();
+      GEN_ROTATION: return rotation_desc();
       default: return mixed_desc();
     endcase
   endfunction
@@ -331,6 +423,7 @@
     logic [7:0] verdict;
     bit insert_in_flight;
     logic [31:0] value;
+    logic [31:0] previous_before;
     entry = new();
     entry.input_desc = d;
     entry.accepted = cycle;
@@ -342,7 +435,9 @@
         end
       end
     end
+    previous_before = model.cnt_rst_prev;
     model.process(d, result, verdict);
+    entry.previous = model.cnt_rst_prev != previous_before;
     entry.outputs.push_back(result);
     entry.verdicts.push_back(verdict);
     entry.adjust.push_back(ADJUST_NONE);
@@ -355,12 +450,17 @@
       entry.adjust.push_back(ADJUST_LISTED_TO_SYNACK);
     end
 
-    // A SYN near an epoch write may carry either epoch
-    if (epoch_window && verdict == REPLY_SYNACK) begin
+    // A SYN near an epoch write may carry either epoch, also one of a listed source whose RST is in flight
+    if (epoch_window && (verdict == REPLY_SYNACK || (insert_in_flight && verdict == FWD_LISTED))) begin
       value = cookie(window_key, saddr_of(d), daddr_of(d), sport_of(d), dport_of(d), window_epoch);
       entry.outputs.push_back(make_synack(d, value));
       entry.verdicts.push_back(REPLY_SYNACK);
-      entry.adjust.push_back(ADJUST_NONE);
+      entry.adjust.push_back(verdict == REPLY_SYNACK ? ADJUST_NONE : ADJUST_LISTED_TO_SYNACK);
+    end
+
+    // An RST of the outgoing epoch taken near a rotation may have sampled either epoch
+    if (epoch_window && entry.previous && d[127:122] == window_epoch) begin
+      previous_extra++;
     end
 
     if (verdict == DROP_RST) begin
@@ -411,6 +511,10 @@
       ADJUST_VALID_TO_INVALID: begin
         model.cnt_rst_valid--;
         model.cnt_rst_invalid++;
+        if (entry.previous) begin
+          model.cnt_rst_prev--;
+        end
+        forget_source(saddr_of(entry.input_desc));
       end
       ADJUST_INVALID_TO_VALID: begin
         model.cnt_rst_invalid--;
@@ -419,6 +523,12 @@
       default: begin
       end
     endcase
+    if (verdict == DROP_RST) begin
+      delivered_valid++;
+      if (entry.previous) begin
+        delivered_previous++;
+      end
+    end
     latency = int'(cycle - entry.accepted);
     if (latency > latency_max) begin
       latency_max = latency;
@@ -462,6 +572,10 @@
       expected.delete();
       listed_sources.delete();
       model.reset();
+      delivered_valid = 0;
+      delivered_previous = 0;
+      previous_extra = 0;
+      previous_missing = 0;
       reset_flushed = 1'b1;
     end
 
@@ -778,6 +892,33 @@
     end
   endtask
 
+  // Check CNT_RST_PREV with the guard drained, then take the value read. RSTs of the outgoing epoch
+  // that met a rotation may have sampled either epoch, so each widens the range by one.
+  task automatic check_previous_count();
+    logic [31:0] data;
+    longint lowest;
+    longint highest;
+    lowest = longint'(model.cnt_rst_prev) - previous_extra;
+    highest = longint'(model.cnt_rst_prev) + previous_missing;
+    reg_read(REG_CNT_RST_PREV, data);
+    if (lowest == highest && longint'(data) != lowest) begin
+      fail($sformatf("CNT_RST_PREV reads %0d, expected %0d", data, lowest));
+      return;
+    end
+    if (longint'(data) < lowest || longint'(data) > highest) begin
+      fail($sformatf("CNT_RST_PREV reads %0d, expected %0d to %0d", data, lowest, highest));
+      return;
+    end
+    if (lowest != highest) begin
+      $display("[%0d] %s: CNT_RST_PREV %0d within %0d to %0d across a rotation", cycle, test_name, data,
+               lowest, highest);
+    end
+    delivered_previous += data - model.cnt_rst_prev;
+    model.cnt_rst_prev = data;
+    previous_extra = 0;
+    previous_missing = 0;
+  endtask
+
   task automatic check_counters(int expirations = -1);
     $display("[%0d] %s: counters", cycle, test_name);
 
@@ -788,6 +929,7 @@
     reg_check(REG_CNT_LISTED);
     reg_check(REG_CNT_SYNACK);
     reg_check(REG_CNT_RST_VALID);
+    check_previous_count();
     reg_check(REG_CNT_RST_INVALID);
     reg_check(REG_CNT_PASS);
     reg_check(REG_CNT_EVICT);
@@ -828,12 +970,24 @@
     foreach (expected[i]) begin
       desc_t d;
       logic [31:0] value;
+      int choices;
       d = expected[i].input_desc;
-      if (expected[i].verdicts[0] == REPLY_SYNACK) begin
-        value = cookie(new_key, saddr_of(d), daddr_of(d), sport_of(d), dport_of(d), new_epoch);
-        expected[i].outputs.push_back(make_synack(d, value));
-        expected[i].verdicts.push_back(REPLY_SYNACK);
-        expected[i].adjust.push_back(ADJUST_NONE);
+
+      // Every SYN-ACK that the entry may give, also the one of a listed source whose RST is in flight
+      choices = expected[i].verdicts.size();
+      for (int k = 0; k < choices; k++) begin
+        if (expected[i].verdicts[k] == REPLY_SYNACK) begin
+          value = cookie(new_key, saddr_of(d), daddr_of(d), sport_of(d), dport_of(d), new_epoch);
+          expected[i].outputs.push_back(make_synack(d, value));
+          expected[i].verdicts.push_back(REPLY_SYNACK);
+          expected[i].adjust.push_back(expected[i].adjust[k]);
+          break;
+        end
+      end
+
+      // An RST of the outgoing epoch still in flight may sample the new one
+      if (expected[i].verdicts[0] == DROP_RST && d[127:122] == old_epoch && new_epoch == old_epoch + 6'd1) begin
+        previous_missing++;
       end
     end
     window_epoch = old_epoch;
@@ -1139,6 +1293,7 @@
     reg_check(REG_CNT_LISTED);
     reg_check(REG_CNT_SYNACK);
     reg_check(REG_CNT_RST_VALID);
+    reg_check(REG_CNT_RST_PREV);
     reg_check(REG_CNT_RST_INVALID);
     reg_check(REG_CNT_PASS);
     reg_check(REG_CNT_EVICT);
@@ -2016,8 +2171,8 @@
     reg_check(REG_COOKIE_KEY_HI);
     reg_read(8'h34, data);
     if (data != 0) fail("unlisted offset 34 reads non-zero");
-    reg_read(8'h64, data);
-    if (data != 0) fail("unlisted offset 64 reads non-zero");
+    reg_read(8'h68, data);
+    if (data != 0) fail("unlisted offset 68 reads non-zero");
     reg_read(8'hFC, data);
     if (data != 0) fail("unlisted offset FC reads non-zero");
 
@@ -2046,11 +2201,13 @@
     reg_write(REG_ID, 32'h0);
     reg_write(REG_AGE_NOW, 32'h55);
     reg_write(REG_CNT_IN, 32'h1234);
+    reg_write(REG_CNT_RST_PREV, 32'h5678);
     reg_write(8'h34, 32'hdead_beef);
     reg_write(8'hFC, 32'hdead_beef);
     reg_check(REG_ID);
     reg_check(REG_AGE_NOW);
     reg_check(REG_CNT_IN);
+    reg_check(REG_CNT_RST_PREV);
     reg_check(8'h13);
     reg_check(8'h11);
     reg_write(REG_TOEPLITZ_KEY0, 32'h1111_1111);
@@ -2718,6 +2875,330 @@
     check_counters(0);
   endtask
 
+  // Stage the epoch's own key and write EPOCH with nothing in flight
+  task automatic epoch_write_drained(logic [5:0] epoch);
+    logic [63:0] key;
+    key = epoch_key(epoch);
+    drain();
+    $display("[%0d] %s: EPOCH %0d written with the guard drained", cycle, test_name, epoch);
+    reg_write(REG_COOKIE_KEY_LO, key[31:0]);
+    reg_write(REG_COOKIE_KEY_HI, key[63:32]);
+    reg_write(REG_EPOCH, {26'd0, epoch});
+    reg_check(REG_EPOCH);
+  endtask
+
+  // Take back the insert of a valid RST that the guard forwarded after all. Only the burst of
+  // previous_burst_across_write makes such RSTs, each into a bucket that was empty before it.
+  function automatic void forget_source(logic [31:0] saddr);
+    place_t p;
+    int found[$];
+    p = model.place(saddr);
+    for (int w = 0; w < WAYS; w++) begin
+      if (model.banks[p.bank].tags[p.bucket][w] == p.tag) begin
+        model.banks[p.bank].stamps[p.bucket][w] = 8'd0;
+      end
+    end
+    found = listed_sources.find_first_index(s) with (s == saddr);
+    if (found.size() > 0) begin
+      listed_sources.delete(found[0]);
+    end
+  endfunction
+
+  function automatic bit bucket_empty(place_t p);
+    for (int w = 0; w < WAYS; w++) begin
+      if (model.banks[p.bank].stamps[p.bucket][w] != 8'd0) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // Valid RSTs of the previous epoch alone, queued behind a stopped egress while the next epoch is
+  // written. One that sampled the old epoch is valid and echoes the previous epoch; one that sampled
+  // the new epoch echoes the epoch two back and is forwarded. Either way CNT_RST_PREV and CNT_RST_VALID
+  // rise together, so the check is exact whatever the sampling point. A design that judges the echo at
+  // the count against the live epoch loses those taken after the write. Each RST goes into an empty
+  // bucket of its own, so that the model can take back the insert of one that the guard forwarded.
+  task automatic previous_burst_across_write(int count);
+    logic [31:0] previous_before;
+    logic [31:0] valid_before;
+    logic [31:0] previous_after;
+    logic [31:0] valid_after;
+    logic [5:0] old_epoch;
+    logic [5:0] echo;
+    logic [5:0] new_epoch;
+    logic [63:0] key;
+    logic [31:0] saddr;
+    place_t p;
+    bit used[int];
+    int in_flight;
+    drain();
+    old_epoch = model.epoch;
+    echo = old_epoch - 6'd1;
+    new_epoch = old_epoch + 6'd1;
+    reg_read(REG_CNT_RST_PREV, previous_before);
+    reg_read(REG_CNT_RST_VALID, valid_before);
+    key = epoch_key(new_epoch);
+    reg_write(REG_COOKIE_KEY_LO, key[31:0]);
+    reg_write(REG_COOKIE_KEY_HI, key[63:32]);
+    $display("[%0d] %s: %0d RSTs of epoch %0d queued, then EPOCH %0d written", cycle, test_name, count, echo,
+             new_epoch);
+    out_ready_percent = 0;
+    for (int i = 0; i < count; i++) begin
+      do begin
+        saddr = $urandom();
+        p = model.place(saddr);
+      end while (used.exists({p.bank, p.bucket}) || !bucket_empty(p));
+      used[{p.bank, p.bucket}] = 1'b1;
+      send(rst_of_epoch(saddr, 16'($urandom_range(1024, 65535)), echo));
+    end
+    while (offers.size() > 0 || in_valid) begin
+      @(negedge clk);
+    end
+    wait_cycles(20);
+
+    // Every RST not yet delivered may sample the new epoch
+    in_flight = 0;
+    foreach (expected[i]) begin
+      if (expected[i].verdicts[0] == DROP_RST && expected[i].input_desc[127:122] == echo) begin
+        expected[i].outputs.push_back(expected[i].input_desc);
+        expected[i].verdicts.push_back(FWD_RST);
+        expected[i].adjust.push_back(ADJUST_VALID_TO_INVALID);
+        in_flight++;
+      end
+    end
+    reg_write(REG_EPOCH, {26'd0, new_epoch});
+    wait_cycles(40);
+    out_ready_percent = 100;
+    drain();
+    reg_read(REG_CNT_RST_PREV, previous_after);
+    reg_read(REG_CNT_RST_VALID, valid_after);
+    $display("[%0d] %s: %0d RSTs in flight at the write: CNT_RST_VALID rose by %0d, CNT_RST_PREV by %0d",
+             cycle, test_name, in_flight, valid_after - valid_before, previous_after - previous_before);
+    if (previous_after - previous_before != valid_after - valid_before) begin
+      fail($sformatf("burst of epoch %0d across EPOCH %0d: CNT_RST_VALID rose by %0d, CNT_RST_PREV by %0d",
+                     echo, new_epoch, valid_after - valid_before, previous_after - previous_before));
+    end
+    if (valid_after - valid_before == 0 || valid_after - valid_before == count) begin
+      fail($sformatf("burst of epoch %0d across EPOCH %0d: %0d of %0d RSTs valid, so the write fell outside it",
+                     echo, new_epoch, valid_after - valid_before, count));
+    end
+  endtask
+
+  // RSTs taken one a cycle in a fixed order: P previous epoch, C current, T two back, W previous epoch
+  // with a wrong hash, A an ACK echoing a cookie of the previous epoch, L a SYN of a listed source
+  task automatic back_to_back_rsts(int count);
+    string order;
+    logic [31:0] saddr;
+    logic [15:0] sport;
+    logic [5:0] previous;
+    logic [31:0] value;
+    order = "PPCPTPWCCPPPAPCTTPLPPWPC";
+    previous = model.epoch - 6'd1;
+    $display("[%0d] %s: %0d RSTs back to back in epoch %0d", cycle, test_name, count, model.epoch);
+    for (int i = 0; i < count; i++) begin
+      saddr = $urandom();
+      sport = 16'($urandom_range(1024, 65535));
+      value = cookie(epoch_key(previous), saddr, SERVER, sport, SERVER_PORT, previous);
+      case (order[i % order.len()])
+        "P": send(rst_from(saddr, sport, value));
+        "C": send(rst_of_epoch(saddr, sport, model.epoch));
+        "T": send(rst_two_back(saddr, sport));
+        "W": send(rst_from(saddr, sport, value ^ (32'd1 << $urandom_range(0, 25))));
+        "A": send(make_tcp(saddr, SERVER, sport, SERVER_PORT, value, 32'd0, 8'h10, random_meta()));
+        default: begin
+          if (listed_sources.size() > 0) begin
+            saddr = listed_sources[$urandom_range(0, listed_sources.size() - 1)];
+          end
+          send(syn_from(saddr, sport));
+        end
+      endcase
+    end
+    drain();
+  endtask
+
+  // Read CNT_RST_PREV and then CNT_RST_VALID while they count. Each lies between the valid RSTs
+  // delivered before the reads and those taken by their end, and the first read is never the larger.
+  task automatic check_counting(string situation);
+    logic [31:0] previous_count;
+    logic [31:0] valid_count;
+    longint previous_low;
+    longint previous_high;
+    longint valid_low;
+    longint valid_high;
+    previous_low = longint'(delivered_previous) - previous_extra;
+    valid_low = longint'(delivered_valid);
+    reg_read(REG_CNT_RST_PREV, previous_count);
+    reg_read(REG_CNT_RST_VALID, valid_count);
+    previous_high = longint'(model.cnt_rst_prev) + previous_missing;
+    valid_high = longint'(model.cnt_rst_valid);
+    $display("[%0d] %s: %s: CNT_RST_PREV %0d (%0d to %0d), CNT_RST_VALID %0d (%0d to %0d)", cycle,
+             test_name, situation, previous_count, previous_low, previous_high, valid_count, valid_low,
+             valid_high);
+    if (longint'(previous_count) < previous_low || longint'(previous_count) > previous_high) begin
+      fail($sformatf("%s: CNT_RST_PREV reads %0d, outside %0d to %0d", situation, previous_count,
+                     previous_low, previous_high));
+    end
+    if (longint'(valid_count) < valid_low || longint'(valid_count) > valid_high) begin
+      fail($sformatf("%s: CNT_RST_VALID reads %0d, outside %0d to %0d", situation, valid_count,
+                     valid_low, valid_high));
+    end
+    if (previous_count > valid_count) begin
+      fail($sformatf("%s: CNT_RST_PREV %0d above the later CNT_RST_VALID %0d", situation, previous_count,
+                     valid_count));
+    end
+  endtask
+
+  // Read CNT_RST_PREV offered at the first axi_clk edge after a reset pin rose, with the AXI lock held
+  task automatic read_previous_after(string reset_name, output logic [31:0] data);
+    logic [1:0] response;
+    longint lowest;
+    longint highest;
+    lowest = longint'(delivered_previous);
+    axi_read_raw(REG_CNT_RST_PREV, data, response);
+    highest = longint'(model.cnt_rst_prev);
+    $display("[%0d] %s: CNT_RST_PREV %0d read from the first cycle after %s", cycle, test_name, data,
+             reset_name);
+    if (response !== RESP_OKAY) begin
+      fail($sformatf("read of CNT_RST_PREV after %s: rresp %0d", reset_name, response));
+    end
+    if (reset_name != "rst_n" && (longint'(data) < lowest || longint'(data) > highest)) begin
+      fail($sformatf("CNT_RST_PREV reads %0d after %s, outside %0d to %0d", data, reset_name, lowest,
+                     highest));
+    end
+  endtask
+
+  // Valid RSTs that echo the previous epoch, across rotations, a jump, the wrap and each reset
+  task automatic run_rst_prev();
+    logic [31:0] data;
+    logic [63:0] key;
+    configure(TOEPLITZ_KEY, epoch_key(6'd10), 6'd10);
+    for (int i = 0; i < 4; i++) begin
+      list_source(32'hc000_0900 + i);
+    end
+
+    // No key of epoch 9 was ever loaded
+    $display("[%0d] %s: RSTs of epoch 9 before any rotation", cycle, test_name);
+    back_to_back_rsts(12);
+    check_counters();
+
+    // Rotation with nothing in flight, then the two counters read while they count
+    epoch_write_drained(6'd11);
+    back_to_back_rsts(48);
+    check_counters();
+    $display("[%0d] %s: mixed traffic with backpressure", cycle, test_name);
+    out_ready_percent = 70;
+    offer_percent = 90;
+    generator = GEN_EPOCHS;
+    wait_cycles(300);
+    for (int i = 0; i < 4; i++) begin
+      check_counting("in traffic");
+      wait_cycles(150);
+    end
+    generator = GEN_NONE;
+    out_ready_percent = 100;
+    offer_percent = 100;
+    drain();
+    check_counters();
+
+    // Rotation in traffic: RSTs of epoch 12 count once they meet epoch 13
+    epoch_write_drained(6'd12);
+    rotation_epoch = 6'd12;
+    generator = GEN_ROTATION;
+    wait_cycles(300);
+    key = epoch_key(6'd13);
+    reg_write(REG_COOKIE_KEY_LO, key[31:0]);
+    reg_write(REG_COOKIE_KEY_HI, key[63:32]);
+    $display("[%0d] %s: rotation to epoch 13 under RSTs of epoch 12", cycle, test_name);
+    epoch_write_in_traffic(6'd13);
+    wait_cycles(300);
+    check_counting("after the rotation");
+    generator = GEN_NONE;
+    drain();
+    check_counters();
+
+    // Valid RSTs of epoch 12 alone, queued behind a stopped egress while epoch 14 is written
+    previous_burst_across_write(64);
+    check_counters();
+
+    // A jump unloads the previous slot, and the wrap from 63 to 0 makes 63 the previous epoch
+    epoch_write_drained(6'd63);
+    back_to_back_rsts(24);
+    epoch_write_drained(6'd0);
+    back_to_back_rsts(48);
+    check_counters();
+
+    // axi_rst_n alone in traffic: the counters go on
+    generator = GEN_EPOCHS;
+    out_ready_percent = 80;
+    wait_cycles(300);
+    $display("[%0d] %s: axi_rst_n in traffic", cycle, test_name);
+    axi_lock.get(1);
+    axi_point();
+    #(period_ns / 4.0);
+    axi_rst_n = 1'b0;
+    repeat (10) begin
+      axi_point();
+    end
+    #(period_ns / 3.0);
+    axi_rst_n = 1'b1;
+    read_previous_after("axi_rst_n", data);
+    axi_lock.put(1);
+    if (data == 0) begin
+      fail("CNT_RST_PREV reads 0 after axi_rst_n");
+    end
+    wait_cycles(200);
+
+    // trst_n alone in traffic
+    $display("[%0d] %s: trst_n in traffic", cycle, test_name);
+    #(3.1);
+    trst_n = 1'b0;
+    tap_idle(3);
+    axi_lock.get(1);
+    fork
+      tap_release_and_idcode("after trst_n in traffic");
+      begin
+        @(posedge trst_n);
+        read_previous_after("trst_n", data);
+      end
+    join
+    axi_lock.put(1);
+    wait_cycles(200);
+    generator = GEN_NONE;
+    out_ready_percent = 100;
+    drain();
+    check_counters();
+
+    // rst_n alone in traffic: the read waits for the core and returns the reset value
+    generator = GEN_EPOCHS;
+    out_ready_percent = 80;
+    wait_cycles(300);
+    $display("[%0d] %s: rst_n in traffic", cycle, test_name);
+    axi_lock.get(1);
+    fork
+      core_reset(24);
+      begin
+        @(posedge rst_n);
+        read_previous_after("rst_n", data);
+      end
+    join
+    axi_lock.put(1);
+    if (data != 0) begin
+      fail($sformatf("CNT_RST_PREV reads %0d after rst_n", data));
+    end
+    generator = GEN_NONE;
+    out_ready_percent = 100;
+    check_reset_values();
+
+    // Counting starts again from 0, and the slot of epoch 19 is unloaded
+    configure(TOEPLITZ_KEY, epoch_key(6'd20), 6'd20);
+    drain();
+    back_to_back_rsts(24);
+    epoch_write_drained(6'd21);
+    back_to_back_rsts(48);
+    check_counters();
+  endtask
+
   // Watchdog
   initial begin
     longint limit;
@@ -2729,8 +3210,28 @@
     $fatal(1, "watchdog");
   end
 
+  task automatic run_test();
+    case (test_name)
+      "workload": run_workload();
+      "one_source": run_one_source();
+      "latency": run_latency();
+      "cookie": run_cookie();
+      "enable": run_enable();
+      "victim": run_victim();
+      "age_wrap": run_age_wrap();
+      "sweep": run_sweep();
+      "backpressure": run_backpressure();
+      "registers": run_registers();
+      "tap": run_tap();
+      "resets": run_resets();
+      "rst_prev": run_rst_prev();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+  endtask
+
   initial begin
     int seed;
+    string next_test;
     failures = 0;
     model = new();
     axi_lock = new(1);
@@ -2744,6 +3245,10 @@
     links_active = 1'b0;
     accepted_total = 0;
     delivered_total = 0;
+    delivered_valid = 0;
+    delivered_previous = 0;
+    previous_extra = 0;
+    previous_missing = 0;
     latency_max = 0;
     accept_forbidden = 1'b1;
     out_valid_forbidden = 1'b0;
@@ -2768,21 +3273,16 @@
     if (test_name != "tap") begin
       trst_n = 1'b1;
     end
-    case (test_name)
-      "workload": run_workload();
-      "one_source": run_one_source();
-      "latency": run_latency();
-      "cookie": run_cookie();
-      "enable": run_enable();
-      "victim": run_victim();
-      "age_wrap": run_age_wrap();
-      "sweep": run_sweep();
-      "backpressure": run_backpressure();
-      "registers": run_registers();
-      "tap": run_tap();
-      "resets": run_resets();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test();
+
+    // Sign-off takes at most 12 runs, so a run may go on to a second test after a core reset alone
+    if ($value$plusargs("then=%s", next_test)) begin
+      drain();
+      $display("[%0d] %s: core reset, then test %s", cycle, test_name, next_test);
+      core_reset();
+      test_name = next_test;
+      run_test();
+    end
     drain();
     $display("[%0d] %s: %0d descriptors in, %0d out", cycle, test_name, accepted_total, delivered_total);
     if (failures == 0) begin
