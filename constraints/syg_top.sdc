# Troon-SYG top constraints

if {![info exists mode]} {
    set mode func
}
if {![info exists with_drivers]} {
    set with_drivers 1
}
set test_modes {shift capture}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 943
}
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]

# The test clock multiplexer takes the AXI domain onto clk in test_mode, so axi_clk exists only in func and mbist.
# Both clocks come from one source with rising edges aligned, so they are timed as one synchronous pair.
if {$mode ni $test_modes} {
    create_clock -name axi_clk -period 1886 -waveform {0 943} [get_ports axi_clk]
}
create_clock -name tck -period 20000 -waveform {0 10000} [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Case analysis by mode
switch $mode {
    func -
    mbist {
        # Mission and memory test modes run with scan off and the functional clocks selected
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Shift loads the chains at 100 MHz with the TAP held in reset, so its flops stay out of the chains' way
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 0 [get_ports trst_n]
    }
    capture {
        # Capture pulses clk at speed from the shifted state with the TAP still held in reset
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports trst_n]
    }
}

# Drivers and loads
if {$with_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tap_outside [at_mean_arrival tck]

# Descriptor links
set descriptor_inputs [get_ports {in_valid in_desc[*] out_ready}]
set descriptor_outputs [get_ports {in_ready out_valid out_desc[*] out_verdict[*]}]
set_input_delay {*}$core_outside -max 380 $descriptor_inputs
set_input_delay {*}$core_outside -min 0 $descriptor_inputs
set_output_delay {*}$core_outside -max 420 $descriptor_outputs
set_output_delay {*}$core_outside -min 0 $descriptor_outputs

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
switch $mode {
    func -
    mbist {
        set axi_outside [at_mean_arrival axi_clk]
        set axi_budget 940
    }
    shift {
        set axi_outside $core_outside
        set axi_budget 940
    }
    capture {
        # The tester sets these inputs in the last shift and holds them through the capture pulse, and it strobes
        # the outputs at shift rate afterwards. Nothing outside runs at speed, so a nominal 100 ps only keeps the
        # ports timed while the AXI logic behind them closes at the core period.
        set axi_outside $core_outside
        set axi_budget 100
    }
}
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# TAP
set_input_delay {*}$tap_outside -max 10000 [get_ports {tdi tms}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tdi tms}]
# TDO is launched on the falling edge of tck and the board samples it one full period later, so its budget
# counts from the falling edge. Against the rising edge the launch flop would have no time at all.
set_output_delay {*}$tap_outside -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tap_outside -clock_fall -min 0 [get_ports tdo]

# Scan
if {$mode eq "shift"} {
    set scan_budget 4000
} else {
    # Outside shift the tester holds scan_in and ignores scan_out, so a nominal budget keeps them timed
    set scan_budget 100
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# Each reset is asserted asynchronously and released through a two-flop synchronizer, so its pin has no clock.
# The bound keeps the release within one core period of the synchronizer, and no hold check applies.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n trst_n}]

# TAP and core crossings
# MBIST start and status cross between tck and core_clk through two-flop synchronizers. The start leaves the
# TAP on the falling edge of tck. The bound keeps each crossing within one core period, and hold is
# meaningless between unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has a typical view only, so it is derated twice as far as the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
