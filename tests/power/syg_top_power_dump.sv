// Flood activity dump

`timescale 1ns/1ps

module syg_top_power_dump;

  localparam int GEN_FLOOD = 1;

  string file_name;
  int settle_cycles;
  int window_cycles;
  longint accepted;
  longint first_cycle;

  // Count the descriptors accepted in the window
  always @(posedge syg_top_tb.clk) begin
    if (syg_top_tb.in_valid && syg_top_tb.in_ready) begin
      accepted <= accepted + 1;
    end
  end

  // Dump the top from the flood's steady state on for a window of cycles
  initial begin
    if (!$value$plusargs("dump_file=%s", file_name)) begin
      file_name = "flood.vcd";
    end
    if (!$value$plusargs("dump_settle=%d", settle_cycles)) begin
      settle_cycles = 500;
    end
    if (!$value$plusargs("dump_cycles=%d", window_cycles)) begin
      window_cycles = 500;
    end
    accepted = 0;
    wait (syg_top_tb.generator == GEN_FLOOD);
    repeat (settle_cycles) @(posedge syg_top_tb.clk);
    #(syg_top_tb.period_ns / 2.0);
    first_cycle = syg_top_tb.cycle;
    accepted = 0;
    $display("power: dump from cycle %0d at %0.3f ns to %s", first_cycle, $realtime, file_name);
    $dumpfile(file_name);
    $dumpvars(0, syg_top_tb.dut);
    repeat (window_cycles) @(posedge syg_top_tb.clk);
    #(syg_top_tb.period_ns / 2.0);
    $dumpoff;
    $display("power: dump ends at cycle %0d at %0.3f ns, %0d descriptors accepted in %0d cycles",
             syg_top_tb.cycle, $realtime, accepted, syg_top_tb.cycle - first_cycle);
  end

endmodule
