// Guard top level

module syg_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [383:0] in_desc,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [383:0] out_desc,
  output logic [7:0]   out_verdict,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Core reset copies, one for each group of loads
  localparam int RESET_REGS = 0;
  localparam int RESET_CONTROL = 1;
  localparam int RESET_SEQUENCE = 2;
  localparam int RESET_MBIST = 3;
  localparam int RESET_INGRESS = 4;
  localparam int RESET_BUFFER = 5;
  localparam int RESET_XBAR = 6;
  localparam int RESET_EGRESS = 7;
  localparam int RESET_LINK = 8;
  localparam int RESET_COPIES = 12;

  logic [RESET_COPIES-1:0] core_rst_n;
  logic axi_clock;
  logic axi_reset_n;

  logic [95:0] cfg_toeplitz_key;
  logic [63:0] cfg_cookie_key0;
  logic [63:0] cfg_cookie_key1;
  logic [1:0]  cfg_cookie_loaded;
  logic        cfg_keys_ready;
  logic [5:0]  cfg_epoch;
  logic [7:0]  cfg_lifetime;
  logic [7:0]  cfg_now;
  logic [15:0] cfg_sweep_period;
  logic        cfg_enable;
  logic        cfg_clear;

  logic        count_in;
  logic        count_out;
  logic        count_listed;
  logic        count_synack;
  logic        count_rst_valid;
  logic        count_rst_prev;
  logic        count_rst_invalid;
  logic        count_pass;

  logic        tap_start;
  logic        mbist_done;
  logic        mbist_busy;
  logic [25:0] mbist_fail;
  logic        stat_draining;
  logic        stat_bist_busy;
  logic        bist_running;
  logic        accept_hold;
  logic        bist_start;
  logic        buffer_reset;
  logic        rf_done;
  logic [5:0]  rf_fail;
  logic [5:0]  rf_bist_sel;
  logic [5:0]  rf_bist_wen;
  logic [41:0] rf_bist_waddr;
  logic [383:0] rf_bist_wdata;
  logic [5:0]  rf_bist_ren;
  logic [41:0] rf_bist_raddr;

  logic         accept_enable;
  logic         buffer_room;
  logic         queue_room;
  logic         write_valid;
  logic [383:0] write_desc;
  logic         entry_valid;
  logic         entry_lookup;
  logic [1:0]   entry_bank;
  logic [7:0]   entry_bucket;
  logic [31:0]  entry_tag;
  logic         head_valid;
  logic         head_lookup;
  logic [1:0]   head_bank;
  logic         pop;
  logic         pop_hit;
  logic [383:0] read_desc;
  logic         buffer_idle;
  logic         advance;
  logic         insert_room;
  logic         insert_valid;
  logic [1:0]   insert_bank;
  logic [7:0]   insert_bucket;
  logic [31:0]  insert_tag;
  logic         egress_idle;
  logic         xbar_idle;

  logic [3:0]       link_valid;
  logic [3:0]       link_op;
  logic [3:0][7:0]  link_bucket;
  logic [3:0][31:0] link_tag;
  logic [3:0]       link_slot_free;
  logic [3:0]       link_rsp_valid;
  logic [3:0]       link_rsp_hit;
  logic [3:0]       link_pending;
  logic [3:0]       link_busy;
  logic [3:0]       link_evict;
  logic [19:0]      link_expire;
  logic [3:0]       link_bist_done;
  logic [19:0]      link_bist_fail;

  logic [3:0]       bank_rst_n;
  logic [3:0]       bank_req_valid;
  logic [3:0]       bank_req_ready;
  logic [3:0]       bank_req_op;
  logic [3:0][7:0]  bank_req_bucket;
  logic [3:0][31:0] bank_req_tag;
  logic [3:0]       bank_rsp_valid;
  logic [3:0]       bank_rsp_hit;
  logic [3:0][7:0]  bank_cfg_lifetime;
  logic [3:0][7:0]  bank_cfg_now;
  logic [3:0][15:0] bank_cfg_sweep_period;
  logic [3:0]       bank_cfg_clear;
  logic [3:0]       bank_bist_start;
  logic [3:0]       bank_stat_busy;
  logic [3:0]       bank_stat_evict;
  logic [3:0][4:0]  bank_stat_expire;
  logic [3:0]       bank_bist_done;
  logic [3:0][4:0]  bank_bist_fail;

  // Sweep wraps and partition chain ends have no use at this level
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       bank_sweep_wrap;
  logic [3:0][7:0]  bank_scan_out;
  logic             cfg_toeplitz_loaded;
  /* verilator lint_on UNUSEDSIGNAL */

  logic       clearing;
  logic [3:0] hold_wait;
  logic [3:0] clear_start;
  logic [3:0] quiet_count;
  logic       buffer_empty;
  logic       banks_idle;

  // Resets and the register clock
  // Hold the core reset 8 cycles past its release, because the partitions see it two registers later and must
  // be cleared before the response path leaves reset.
  syg_reset_sync #(
    .HOLD_CYCLES(8),
    .COPIES     (RESET_COPIES)
  ) u_core_reset (
    .clk      (clk),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n)
  );

  syg_clock_mux u_axi_clock_mux (
    .func_clk (axi_clk),
    .test_clk (clk),
    .test_mode(test_mode),
    .clk_out  (axi_clock)
  );

  syg_reset_sync u_axi_reset (
    .clk      (axi_clock),
    .rst_n_pin(axi_rst_n),
    .test_mode(test_mode),
    .rst_n    (axi_reset_n)
  );

  // Registers and counters
  syg_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n[RESET_REGS]),
    .axi_clk            (axi_clock),
    .axi_rst_n          (axi_reset_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .cfg_toeplitz_key   (cfg_toeplitz_key),
    .cfg_cookie_key0    (cfg_cookie_key0),
    .cfg_cookie_key1    (cfg_cookie_key1),
    .cfg_toeplitz_loaded(cfg_toeplitz_loaded),
    .cfg_cookie_loaded  (cfg_cookie_loaded),
    .cfg_keys_ready     (cfg_keys_ready),
    .cfg_epoch          (cfg_epoch),
    .cfg_lifetime       (cfg_lifetime),
    .cfg_now            (cfg_now),
    .cfg_sweep_period   (cfg_sweep_period),
    .cfg_enable         (cfg_enable),
    .cfg_clear          (cfg_clear),
    .stat_ready         (accept_enable),
    .stat_clearing      (clearing),
    .stat_bist_busy     (stat_bist_busy),
    .stat_draining      (stat_draining),
    .count_in           (count_in),
    .count_out          (count_out),
    .count_listed       (count_listed),
    .count_synack       (count_synack),
    .count_rst_valid    (count_rst_valid),
    .count_rst_prev     (count_rst_prev),
    .count_rst_invalid  (count_rst_invalid),
    .count_pass         (count_pass),
    .count_evict        (link_evict),
    .count_expire       (link_expire)
  );

  // Test access and memory test
  syg_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .mbist_start(tap_start),
    .mbist_done (mbist_done),
    .mbist_busy (mbist_busy),
    .mbist_fail (mbist_fail)
  );

  syg_mbist_seq u_mbist_seq (
    .clk           (clk),
    .rst_n         (core_rst_n[RESET_SEQUENCE]),
    .tap_start     (tap_start),
    .buffer_empty  (buffer_empty),
    .banks_idle    (banks_idle),
    .accept_hold   (accept_hold),
    .bist_start    (bist_start),
    .buffer_reset  (buffer_reset),
    .bank_done     (link_bist_done),
    .bank_fail     (link_bist_fail),
    .rf_done       (rf_done),
    .rf_fail       (rf_fail),
    .mbist_done    (mbist_done),
    .mbist_busy    (mbist_busy),
    .mbist_fail    (mbist_fail),
    .stat_draining (stat_draining),
    .stat_bist_busy(stat_bist_busy),
    .bist_running  (bist_running)
  );

  syg_mbist_ctrl u_mbist_ctrl (
    .clk       (clk),
    .rst_n     (core_rst_n[RESET_MBIST]),
    .bist_start(bist_start),
    .bist_sel  (rf_bist_sel),
    .bist_wen  (rf_bist_wen),
    .bist_waddr(rf_bist_waddr),
    .bist_wdata(rf_bist_wdata),
    .bist_ren  (rf_bist_ren),
    .bist_raddr(rf_bist_raddr),
    .ram_rdata (read_desc),
    .bist_done (rf_done),
    .bist_fail (rf_fail)
  );

  // Hold traffic off while a clear or a self-test may still be starting or running
  always_ff @(posedge clk) begin
    if (!core_rst_n[RESET_CONTROL] || cfg_clear || accept_hold || (link_busy != 4'd0)) begin
      hold_wait <= 4'd15;
    end else if (hold_wait != 4'd0) begin
      hold_wait <= hold_wait - 4'd1;
    end
  end

  // Close at the clear request itself, because hold_wait takes it only at the next edge
  assign accept_enable = cfg_enable & cfg_keys_ready & (hold_wait == 4'd0) & !accept_hold & !cfg_clear;

  // Show a clear from its request on, before the banks report busy
  always_ff @(posedge clk) begin
    if (!core_rst_n[RESET_CONTROL] || cfg_clear) begin
      clear_start <= 4'd15;
    end else if (clear_start != 4'd0) begin
      clear_start <= clear_start - 4'd1;
    end
  end

  // Banks are busy with their own March tests while the sequence runs, which is not a clear
  assign clearing = ((link_busy != 4'd0) & !bist_running) | (clear_start != 4'd0) | cfg_clear;

  // Ingress, buffer, crossbar and egress
  syg_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n[RESET_INGRESS]),
    .test_mode    (test_mode),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_desc      (in_desc),
    .accept_enable(accept_enable),
    .buffer_room  (buffer_room),
    .queue_room   (queue_room),
    .toeplitz_key (cfg_toeplitz_key),
    .write_valid  (write_valid),
    .write_desc   (write_desc),
    .entry_valid  (entry_valid),
    .entry_lookup (entry_lookup),
    .entry_bank   (entry_bank),
    .entry_bucket (entry_bucket),
    .entry_tag    (entry_tag)
  );

  syg_desc_buffer u_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n[RESET_BUFFER]),
    .buffer_reset  (buffer_reset),
    .write_valid   (write_valid),
    .write_desc    (write_desc),
    .accept_pending(in_ready),
    .room          (buffer_room),
    .entry_valid   (entry_valid),
    .entry_lookup  (entry_lookup),
    .entry_bank    (entry_bank),
    .head_valid    (head_valid),
    .head_lookup   (head_lookup),
    .head_bank     (head_bank),
    .pop           (pop),
    .read_desc     (read_desc),
    .empty         (buffer_idle),
    .bist_sel      (rf_bist_sel),
    .bist_wen      (rf_bist_wen),
    .bist_waddr    (rf_bist_waddr),
    .bist_wdata    (rf_bist_wdata),
    .bist_ren      (rf_bist_ren),
    .bist_raddr    (rf_bist_raddr)
  );

  syg_xbar u_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n[RESET_XBAR]),
    .test_mode    (test_mode),
    .lookup_valid (entry_valid & entry_lookup),
    .lookup_bank  (entry_bank),
    .lookup_bucket(entry_bucket),
    .lookup_tag   (entry_tag),
    .queue_room   (queue_room),
    .insert_valid (insert_valid),
    .insert_bank  (insert_bank),
    .insert_bucket(insert_bucket),
    .insert_tag   (insert_tag),
    .insert_room  (insert_room),
    .head_valid   (head_valid),
    .head_lookup  (head_lookup),
    .head_bank    (head_bank),
    .advance      (advance),
    .pop          (pop),
    .pop_hit      (pop_hit),
    .link_valid   (link_valid),
    .link_op      (link_op),
    .link_bucket  (link_bucket),
    .link_tag     (link_tag),
    .slot_free    (link_slot_free),
    .rsp_valid    (link_rsp_valid),
    .rsp_hit      (link_rsp_hit),
    .idle         (xbar_idle)
  );

  syg_synack u_synack (
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_EGRESS]),
    .test_mode        (test_mode),
    .advance          (advance),
    .pop              (pop),
    .pop_lookup       (head_lookup),
    .pop_hit          (pop_hit),
    .read_desc        (read_desc),
    .cfg_epoch        (cfg_epoch),
    .cfg_cookie_key0  (cfg_cookie_key0),
    .cfg_cookie_key1  (cfg_cookie_key1),
    .cfg_cookie_loaded(cfg_cookie_loaded),
    .cfg_toeplitz_key (cfg_toeplitz_key),
    .insert_room      (insert_room),
    .insert_valid     (insert_valid),
    .insert_bank      (insert_bank),
    .insert_bucket    (insert_bucket),
    .insert_tag       (insert_tag),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_desc         (out_desc),
    .out_verdict      (out_verdict),
    .count_out        (count_out),
    .count_listed     (count_listed),
    .count_synack     (count_synack),
    .count_rst_valid  (count_rst_valid),
    .count_rst_prev   (count_rst_prev),
    .count_rst_invalid(count_rst_invalid),
    .count_pass       (count_pass),
    .empty            (egress_idle)
  );

  assign count_in = write_valid;

  // Distance registers beside each bank
  for (genvar b = 0; b < 4; b++) begin : g_link
    syg_bank_link u_link (
      .clk                  (clk),
      .rst_n                (core_rst_n[RESET_LINK + b]),
      .test_mode            (test_mode),
      .req_valid            (link_valid[b]),
      .req_op               (link_op[b]),
      .req_bucket           (link_bucket[b]),
      .req_tag              (link_tag[b]),
      .slot_free            (link_slot_free[b]),
      .rsp_valid            (link_rsp_valid[b]),
      .rsp_hit              (link_rsp_hit[b]),
      .pending              (link_pending[b]),
      .cfg_lifetime         (cfg_lifetime),
      .cfg_now              (cfg_now),
      .cfg_sweep_period     (cfg_sweep_period),
      .cfg_clear            (cfg_clear),
      .bist_start           (bist_start),
      .stat_busy            (link_busy[b]),
      .stat_evict           (link_evict[b]),
      .stat_expire          (link_expire[5 * b +: 5]),
      .bist_done            (link_bist_done[b]),
      .bist_fail            (link_bist_fail[5 * b +: 5]),
      .bank_rst_n           (bank_rst_n[b]),
      .bank_req_valid       (bank_req_valid[b]),
      .bank_req_op          (bank_req_op[b]),
      .bank_req_bucket      (bank_req_bucket[b]),
      .bank_req_tag         (bank_req_tag[b]),
      .bank_req_ready       (bank_req_ready[b]),
      .bank_rsp_valid       (bank_rsp_valid[b]),
      .bank_rsp_hit         (bank_rsp_hit[b]),
      .bank_cfg_lifetime    (bank_cfg_lifetime[b]),
      .bank_cfg_now         (bank_cfg_now[b]),
      .bank_cfg_sweep_period(bank_cfg_sweep_period[b]),
      .bank_cfg_clear       (bank_cfg_clear[b]),
      .bank_bist_start      (bank_bist_start[b]),
      .bank_stat_busy       (bank_stat_busy[b]),
      .bank_stat_evict      (bank_stat_evict[b]),
      .bank_stat_expire     (bank_stat_expire[b]),
      .bank_bist_done       (bank_bist_done[b]),
      .bank_bist_fail       (bank_bist_fail[b])
    );
  end

  // Four partitions
  syg_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .req_valid       (bank_req_valid[0]),
    .req_ready       (bank_req_ready[0]),
    .req_op          (bank_req_op[0]),
    .req_bucket      (bank_req_bucket[0]),
    .req_tag         (bank_req_tag[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_hit         (bank_rsp_hit[0]),
    .cfg_lifetime    (bank_cfg_lifetime[0]),
    .cfg_now         (bank_cfg_now[0]),
    .cfg_sweep_period(bank_cfg_sweep_period[0]),
    .cfg_clear       (bank_cfg_clear[0]),
    .stat_busy       (bank_stat_busy[0]),
    .stat_evict      (bank_stat_evict[0]),
    .stat_expire     (bank_stat_expire[0]),
    .stat_sweep_wrap (bank_sweep_wrap[0]),
    .bist_start      (bank_bist_start[0]),
    .bist_done       (bank_bist_done[0]),
    .bist_fail       (bank_bist_fail[0]),
    .scan_in         (scan_in[7:0]),
    .scan_out        (bank_scan_out[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  syg_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .req_valid       (bank_req_valid[1]),
    .req_ready       (bank_req_ready[1]),
    .req_op          (bank_req_op[1]),
    .req_bucket      (bank_req_bucket[1]),
    .req_tag         (bank_req_tag[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_hit         (bank_rsp_hit[1]),
    .cfg_lifetime    (bank_cfg_lifetime[1]),
    .cfg_now         (bank_cfg_now[1]),
    .cfg_sweep_period(bank_cfg_sweep_period[1]),
    .cfg_clear       (bank_cfg_clear[1]),
    .stat_busy       (bank_stat_busy[1]),
    .stat_evict      (bank_stat_evict[1]),
    .stat_expire     (bank_stat_expire[1]),
    .stat_sweep_wrap (bank_sweep_wrap[1]),
    .bist_start      (bank_bist_start[1]),
    .bist_done       (bank_bist_done[1]),
    .bist_fail       (bank_bist_fail[1]),
    .scan_in         (scan_in[15:8]),
    .scan_out        (bank_scan_out[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  syg_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .req_valid       (bank_req_valid[2]),
    .req_ready       (bank_req_ready[2]),
    .req_op          (bank_req_op[2]),
    .req_bucket      (bank_req_bucket[2]),
    .req_tag         (bank_req_tag[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_hit         (bank_rsp_hit[2]),
    .cfg_lifetime    (bank_cfg_lifetime[2]),
    .cfg_now         (bank_cfg_now[2]),
    .cfg_sweep_period(bank_cfg_sweep_period[2]),
    .cfg_clear       (bank_cfg_clear[2]),
    .stat_busy       (bank_stat_busy[2]),
    .stat_evict      (bank_stat_evict[2]),
    .stat_expire     (bank_stat_expire[2]),
    .stat_sweep_wrap (bank_sweep_wrap[2]),
    .bist_start      (bank_bist_start[2]),
    .bist_done       (bank_bist_done[2]),
    .bist_fail       (bank_bist_fail[2]),
    .scan_in         (scan_in[23:16]),
    .scan_out        (bank_scan_out[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  syg_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .req_valid       (bank_req_valid[3]),
    .req_ready       (bank_req_ready[3]),
    .req_op          (bank_req_op[3]),
    .req_bucket      (bank_req_bucket[3]),
    .req_tag         (bank_req_tag[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_hit         (bank_rsp_hit[3]),
    .cfg_lifetime    (bank_cfg_lifetime[3]),
    .cfg_now         (bank_cfg_now[3]),
    .cfg_sweep_period(bank_cfg_sweep_period[3]),
    .cfg_clear       (bank_cfg_clear[3]),
    .stat_busy       (bank_stat_busy[3]),
    .stat_evict      (bank_stat_evict[3]),
    .stat_expire     (bank_stat_expire[3]),
    .stat_sweep_wrap (bank_sweep_wrap[3]),
    .bist_start      (bank_bist_start[3]),
    .bist_done       (bank_bist_done[3]),
    .bist_fail       (bank_bist_fail[3]),
    .scan_in         (scan_in[31:24]),
    .scan_out        (bank_scan_out[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // Drain state for the memory test
  // The top cannot see a bank's own queue and pipeline, so a bank counts as idle 16 cycles after it took its last
  // request, which covers its 4-entry queue and 7 stages.
  always_ff @(posedge clk) begin
    if (!core_rst_n[RESET_CONTROL] || (link_pending != 4'd0)) begin
      quiet_count <= 4'd0;
    end else if (quiet_count != 4'd15) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n[RESET_CONTROL]) begin
      buffer_empty <= 1'b0;
      banks_idle <= 1'b0;
    end else begin
      buffer_empty <= !write_valid & !entry_valid & buffer_idle & egress_idle & xbar_idle;
      banks_idle <= xbar_idle & (link_pending == 4'd0) & (link_busy == 4'd0) & (quiet_count == 4'd15);
    end
  end

  // Chains are stitched after placement
  assign scan_out = 32'd0;

endmodule
