// Memory test through the TAP

`timescale 1ns / 1ps

module mbist_tap_tb;

  localparam real CORE_HALF = 0.4715;
  localparam real TCK_HALF = 10.0;
  localparam logic [31:0] IDCODE = 32'h1535_9001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam int MBIST_BITS = 28;
  localparam int POLL_GAP = 40;
  localparam int POLL_LIMIT = 200;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  int passed = 0;
  int failed = 0;

  // Clocks
  initial begin
    forever begin
      #(CORE_HALF);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CORE_HALF);
      clk = 1'b0;
    end
  end

  always #(TCK_HALF) tck = ~tck;

  // Guard with every functional input idle
  syg_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .in_valid     (1'b0),
    .in_ready     (),
    .in_desc      (384'd0),
    .out_valid    (),
    .out_ready    (1'b1),
    .out_desc     (),
    .out_verdict  (),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr (8'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_bvalid (),
    .s_axi_bready (1'b1),
    .s_axi_bresp  (),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr (8'd0),
    .s_axi_rvalid (),
    .s_axi_rready (1'b1),
    .s_axi_rdata  (),
    .s_axi_rresp  (),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .scan_in      (32'd0),
    .scan_out     (),
    .scan_en      (1'b0),
    .test_mode    (1'b0)
  );

  task automatic judge(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("mbist: %s: pass", what);
    end else begin
      failed++;
      $display("mbist: %s: FAIL", what);
    end
  endtask

  // Change TMS and TDI on the falling edge of tck and take TDO on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    logic ignored;
    repeat (count) tap_step(1'b0, 1'b0, ignored);
  endtask

  // Shift a data register from Run-Test/Idle and return to it
  task automatic tap_dr(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Shift the instruction register from Run-Test/Idle and return to it
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  initial begin
    logic [31:0] data;
    logic [3:0]  captured;
    logic [25:0] expected_fail;
    logic        bit_out;
    int          broken;
    int          polls;
    realtime     started;

    // Expect the fail bit of the macro that the run breaks, if any
    expected_fail = '0;
    if ($value$plusargs("expect_fail=%d", broken)) begin
      expected_fail[broken] = 1'b1;
      $display("mbist: one macro is broken, fail bit %0d expected", broken);
    end else begin
      $display("mbist: every macro intact, no fail bit expected");
    end

    // Reset every domain, then release trst_n with TMS high
    // The design's assertions wait for the release, because its registers start unknown until reset reaches them.
    $assertoff;
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b1;
    $asserton;
    $display("mbist: resets released at %0.1f ns", $realtime);

    // Read IDCODE by the shortest path: Run-Test/Idle, Select-DR, Capture-DR, Shift-DR
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, bit_out);
      data[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    judge(data === IDCODE, $sformatf("IDCODE after trst_n reads %h, expected %h", data, IDCODE));

    // Select the memory test and start it from Update-DR
    tap_ir(IR_MBIST, captured);
    judge(captured === 4'b0001, $sformatf("instruction register captures %b, expected 0001", captured));
    tap_dr(MBIST_BITS, 32'd1, data);
    started = $realtime;
    $display("mbist: started at %0.1f ns", started);

    // Poll the status until done
    polls = 0;
    do begin
      tap_idle(POLL_GAP);
      tap_dr(MBIST_BITS, 32'd0, data);
      polls++;
      $display("mbist: poll %0d at %0.1f ns: done %b busy %b fail %b", polls, $realtime, data[0], data[1],
               data[27:2]);
    end while (data[0] !== 1'b1 && polls < POLL_LIMIT);

    judge(data[0] === 1'b1, $sformatf("done within %0.1f ns (%0d core cycles)", $realtime - started,
          int'(($realtime - started) / (2 * CORE_HALF))));
    judge(data[1] === 1'b0, "busy low once done");
    judge(data[27:2] === expected_fail, $sformatf("fail bits %b, expected %b", data[27:2], expected_fail));

    // Start again with done still set, and go from Update-DR straight to Select-DR, Capture-DR and
    // Shift-DR. That capture must show done low.
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < MBIST_BITS; i++) begin
      tap_step(i == MBIST_BITS - 1, i == 0, bit_out);
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < MBIST_BITS; i++) begin
      tap_step(i == MBIST_BITS - 1, 1'b0, bit_out);
      data[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    judge(data[0] === 1'b0, $sformatf("capture straight after the restart shows done %b, expected 0", data[0]));

    polls = 0;
    do begin
      tap_idle(POLL_GAP);
      tap_dr(MBIST_BITS, 32'd0, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < POLL_LIMIT);
    judge(data[0] === 1'b1 && data[27:2] === expected_fail,
          $sformatf("second test done %b, fail bits %b, expected %b", data[0], data[27:2], expected_fail));

    // Assert rst_n just after the edge that enters Select-DR, so that the core clears done while the
    // TAP's synchronized done still reads high at the capture two edges later. That capture must show
    // the fail bits of the test that set done.
    tap_step(1'b1, 1'b0, bit_out);
    #(1.0);
    rst_n = 1'b0;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < MBIST_BITS; i++) begin
      tap_step(i == MBIST_BITS - 1, 1'b0, bit_out);
      data[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    judge(data[0] === 1'b1 && data[27:2] === expected_fail,
          $sformatf("capture across rst_n shows done %b, fail bits %b, expected done 1 and %b", data[0],
                    data[27:2], expected_fail));
    @(negedge clk);
    rst_n = 1'b1;
    tap_dr(MBIST_BITS, 32'd0, data);
    judge(data[27:0] === 28'd0, $sformatf("capture after rst_n reads %h, expected 0", data[27:0]));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "mbist: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
