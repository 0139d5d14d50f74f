// Cookie, verdict and SYN-ACK builder

module syg_synack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         advance,
  input  logic         pop,
  input  logic         pop_lookup,
  input  logic         pop_hit,
  input  logic [383:0] read_desc,
  input  logic [5:0]   cfg_epoch,
  input  logic [63:0]  cfg_cookie_key0,
  input  logic [63:0]  cfg_cookie_key1,
  input  logic [1:0]   cfg_cookie_loaded,
  input  logic [95:0]  cfg_toeplitz_key,
  input  logic         insert_room,
  output logic         insert_valid,
  output logic [1:0]   insert_bank,
  output logic [7:0]   insert_bucket,
  output logic [31:0]  insert_tag,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [383:0] out_desc,
  output logic [7:0]   out_verdict,
  output logic         count_out,
  output logic         count_listed,
  output logic         count_synack,
  output logic         count_rst_valid,
  output logic         count_rst_prev,
  output logic         count_rst_invalid,
  output logic         count_pass,
  output logic         empty
);

  localparam logic [1:0] CLASS_OTHER = 2'd0;
  localparam logic [1:0] CLASS_TCP = 2'd1;
  localparam logic [1:0] CLASS_SYN = 2'd2;

  localparam logic [7:0] FWD_OTHER = 8'h00;
  localparam logic [7:0] FWD_TCP = 8'h01;
  localparam logic [7:0] FWD_LISTED = 8'h02;
  localparam logic [7:0] FWD_RST = 8'h03;
  localparam logic [7:0] REPLY_SYNACK = 8'h40;
  localparam logic [7:0] DROP_RST = 8'h80;

  // Constant words of the SYN-ACK headers, summed
  localparam logic [18:0] IP_CONSTANT = 19'h0_c52e;
  localparam logic [17:0] TCP_CONSTANT = 18'h0_502c;

  logic stage_clk;

  logic retire_valid;
  logic retire_lookup;
  logic retire_hit;

  logic         read_valid;
  logic         read_lookup;
  logic         read_hit;
  logic [383:0] read_q;

  logic [5:0]  epoch_copy;
  logic [63:0] key0_copy;
  logic [63:0] key1_copy;
  logic [1:0]  loaded_copy;
  logic [95:0] toeplitz_copy;

  logic [1:0]  entry_class;
  logic [5:0]  entry_epoch;
  logic [5:0]  sampled_epoch;
  logic [1:0]  sampled_loaded;
  logic [63:0] entry_key;

  logic [9:1]        valid;
  logic [8:1][1:0]   pkt_class;
  logic [8:1]        hit;
  logic [8:2]        check;
  logic [8:2]        previous;
  logic [9:1][5:0]   epoch;
  logic [9:1][383:0] desc;

  logic [3:0][127:0] message;
  logic [31:0]       word0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       hash;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [17:0] address_sum;
  logic [17:0] port_sum;
  logic [18:0] ip_raw;
  logic [18:0] tcp_raw;
  logic [16:0] ip_fold;
  logic [16:0] tcp_fold;
  logic [15:0] ip_csum;
  logic [18:0] tcp_total;
  logic [25:0] cookie_hash;
  logic        cookie_match;

  logic [31:0] place_tag;
  logic [7:0]  place_bucket;
  logic [1:0]  place_bank;
  logic [31:0] insert_tag_q;
  logic [7:0]  insert_bucket_q;
  logic [1:0]  insert_bank_q;

  logic [16:0]  tcp_fold_high;
  logic [15:0]  tcp_csum;
  logic [31:0]  cookie;
  logic [383:0] synack_desc;
  logic [383:0] egress_desc;
  logic [7:0]   egress_verdict;
  logic         take;

  logic         skid_valid;
  logic [383:0] skid_desc;
  logic [7:0]   skid_verdict;
  logic         out_free;
  logic         out_clk;
  logic         skid_clk;

  // Gate the whole pipe on one stall, which comes from flops only
  assign advance = !skid_valid & insert_room;

  syg_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (advance | !rst_n),
    .test_mode(test_mode),
    .gated_clk(stage_clk)
  );

  // Retire register beside the buffer read
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= pop;
    end
  end

  always_ff @(posedge stage_clk) begin
    retire_lookup <= pop_lookup;
    retire_hit <= pop_hit;
  end

  // Register the buffer's read data beside the buffer, because the macro's output is late and the
  // hash stands far from it
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= retire_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    read_lookup <= retire_lookup;
    read_hit <= retire_hit;
    read_q <= read_desc;
  end

  // Copy the keys and epoch beside the hash. They change together one cycle after the register
  // write, so each descriptor still samples one consistent set.
  always_ff @(posedge clk) begin
    epoch_copy <= cfg_epoch;
    key0_copy <= cfg_cookie_key0;
    key1_copy <= cfg_cookie_key1;
    loaded_copy <= cfg_cookie_loaded;
    toeplitz_copy <= cfg_toeplitz_key;
  end

  // Choose the epoch and key slot: the current epoch for a SYN, the echoed one otherwise
  syg_classify u_classify (
    .desc     (read_q),
    .pkt_class(entry_class)
  );

  assign entry_epoch = read_lookup ? epoch_copy : read_q[127:122];
  assign entry_key = entry_epoch[0] ? key1_copy : key0_copy;

  // Keep the epoch and loaded flags that the descriptor sampled, and check them a stage later
  always_ff @(posedge stage_clk) begin
    sampled_epoch <= epoch_copy;
    sampled_loaded <= loaded_copy;
  end

  // Message words, little-endian: source, destination, ports, then length and epoch
  function automatic logic [127:0] words(input logic [95:0] tuple, input logic [5:0] e);
    return {8'd13, 16'd0, 2'b00, e,
            tuple[7:0], tuple[15:8], tuple[23:16], tuple[31:24],
            tuple[39:32], tuple[47:40], tuple[55:48], tuple[63:56],
            tuple[71:64], tuple[79:72], tuple[87:80], tuple[95:88]};
  endfunction

  assign word0 = {read_q[199:192], read_q[207:200], read_q[215:208], read_q[223:216]};

  for (genvar k = 0; k < 4; k++) begin : g_message
    assign message[k] = words(desc[k + 1][223:128], epoch[k + 1]);
  end

  syg_siphash u_siphash (
    .clk       (stage_clk),
    .key       (entry_key),
    .word0     (word0),
    .message   (message),
    .hash      (hash)
  );

  // Carry the descriptor beside the hash
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:1], read_valid};
    end
  end

  always_ff @(posedge stage_clk) begin
    pkt_class <= {pkt_class[7:1], entry_class};
    hit <= {hit[7:1], read_hit};
    check <= {check[7:2], ((epoch[1] == sampled_epoch) | (epoch[1] == sampled_epoch - 6'd1))
                          & sampled_loaded[epoch[1][0]]};
    previous <= {previous[7:2], epoch[1] == sampled_epoch - 6'd1};
    epoch <= {epoch[8:1], entry_epoch};
    desc <= {desc[8:1], read_q};
  end

  // Sum the SYN-ACK header words that do not depend on the cookie, one addition a stage
  always_ff @(posedge stage_clk) begin
    address_sum <= 18'(desc[5][223:208]) + 18'(desc[5][207:192])
                 + 18'(desc[5][191:176]) + 18'(desc[5][175:160]);
    port_sum <= TCP_CONSTANT + 18'(desc[5][159:144]) + 18'(desc[5][143:128]);
    ip_raw <= IP_CONSTANT + 19'(address_sum);
    tcp_raw <= 19'(address_sum) + 19'(port_sum);
    ip_fold <= 17'(ip_raw[15:0]) + 17'(ip_raw[18:16]);
    tcp_fold <= 17'(tcp_raw[15:0]) + 17'(tcp_raw[18:16]);
  end

  // Check the cookie and add it twice (seq and ack) to the TCP sum
  assign cookie_hash = hash[25:0];
  assign cookie_match = (cookie_hash == desc[8][121:96]);

  syg_toeplitz u_toeplitz (
    .key   (toeplitz_copy),
    .data  (desc[8][223:192]),
    .tag   (place_tag),
    .bucket(place_bucket),
    .bank  (place_bank)
  );

  logic [25:0] hash_q;
  logic        replace;
  logic [7:0]  verdict;
  logic        verdict_previous;

  // Decide the verdict a stage early, so that the last stage only selects
  always_ff @(posedge stage_clk) begin
    replace <= (pkt_class[8] == CLASS_SYN) & !hit[8];
    verdict_previous <= previous[8];
    case (pkt_class[8])
      CLASS_OTHER: verdict <= FWD_OTHER;
      CLASS_TCP: verdict <= FWD_TCP;
      CLASS_SYN: verdict <= hit[8] ? FWD_LISTED : REPLY_SYNACK;
      default: verdict <= (check[8] & cookie_match) ? DROP_RST : FWD_RST;
    endcase
  end

  always_ff @(posedge stage_clk) begin
    hash_q <= cookie_hash;
    ip_csum <= ~(ip_fold[15:0] + 16'(ip_fold[16]));
    tcp_total <= 19'(tcp_fold)
               + 19'({epoch[8][4:0], cookie_hash[25:16], epoch[8][5]})
               + 19'({cookie_hash[14:0], cookie_hash[15]});
    insert_tag_q <= place_tag;
    insert_bucket_q <= place_bucket;
    insert_bank_q <= place_bank;
  end

  // Build the SYN-ACK
  assign tcp_fold_high = 17'(tcp_total[15:0]) + 17'(tcp_total[18:16]);
  assign tcp_csum = ~(tcp_fold_high[15:0] + 16'(tcp_fold_high[16]));
  assign cookie = {epoch[9], hash_q};

  assign synack_desc = {16'd54, desc[9][367:320],
                        8'h45, 8'h00, 16'd40, 16'd0, 16'h4000, 8'd64, 8'd6, ip_csum,
                        desc[9][191:160], desc[9][223:192],
                        desc[9][143:128], desc[9][159:144], cookie, cookie,
                        8'h50, 8'h12, 16'd0, tcp_csum, 16'd0};

  // Replace a challenged SYN
  assign egress_desc = replace ? synack_desc : desc[9];
  assign egress_verdict = verdict;

  assign take = advance & valid[9];

  // Post the insert of a valid RST from a register, because the insert queues stand far from the
  // egress. The crossbar keeps a place free for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= take & (verdict == DROP_RST);
    end
  end

  always_ff @(posedge clk) begin
    insert_bank <= insert_bank_q;
    insert_bucket <= insert_bucket_q;
    insert_tag <= insert_tag_q;
  end

  // Output register with a skid entry: out_ready only loads these flops
  assign out_free = !out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // Open the output gate in reset as well, so that the verdict is never unknown
  syg_clock_gate u_out_gate (
    .clk      (clk),
    .enable   ((out_free & (skid_valid | take)) | !rst_n),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_desc <= skid_desc;
    end else begin
      out_desc <= egress_desc;
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_verdict <= FWD_OTHER;
    end else if (skid_valid) begin
      out_verdict <= skid_verdict;
    end else begin
      out_verdict <= egress_verdict;
    end
  end

  syg_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (take & !skid_valid),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_desc <= egress_desc;
    skid_verdict <= egress_verdict;
  end

  // Count the verdicts and deliveries, and the valid RSTs that echo the epoch before the sampled one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_out <= 1'b0;
      count_listed <= 1'b0;
      count_synack <= 1'b0;
      count_rst_valid <= 1'b0;
      count_rst_prev <= 1'b0;
      count_rst_invalid <= 1'b0;
      count_pass <= 1'b0;
    end else begin
      count_out <= out_valid & out_ready;
      count_listed <= take & (verdict == FWD_LISTED);
      count_synack <= take & (verdict == REPLY_SYNACK);
      count_rst_valid <= take & (verdict == DROP_RST);
      count_rst_prev <= take & (verdict == DROP_RST) & verdict_previous;
      count_rst_invalid <= take & (verdict == FWD_RST);
      count_pass <= take & ((verdict == FWD_OTHER) | (verdict == FWD_TCP));
    end
  end

  assign empty = !retire_valid & !read_valid & (valid == '0) & !out_valid & !skid_valid & !insert_valid;

endmodule
