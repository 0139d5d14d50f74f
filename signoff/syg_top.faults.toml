# Troon-SYG top: faults planted in the own checks

# Floorplan and scan check
# The scan inputs of chains 1 and 9 change places, so each stands over the other's partition.
[[fault]]
name = "swapped_scan_pins"
build = "make -f tests/faults/plant.mk swap-scan-pins-top"
command = "make -o build/syg_top/8_stitch.odb check-floorplan-top"
says = "check: FAIL pin_sides"
release = true
needs = ["build/syg_top/8_stitch.odb"]

# Scan shift through all 32 chains
# The routed netlist feeds the flop after position 10 of top segment 20 from that flop's own scan input.
[[fault]]
name = "dropped_scan_flop"
build = "tclsh tests/faults/drop_scan_flop.tcl build/syg_top/final.v build/syg_top/scan_chains.txt 20 10"
command = "make scan-shift-top"
says = ": FAIL"
release = true
needs = ["build/syg_bank/final.v", "build/syg_top/final.v"]

# March C- through the TAP
[[fault]]
patch = "tests/faults/regfile_stuck_bit.patch"
command = "make mbist-tap-top"
says = "expected 00000000000000000000000000: FAIL"
release = true
needs = ["build/syg_bank/final.v", "build/syg_top/final.v"]

# Four-state reset check
# Both flops of the AXI reset synchronizer have their reset pins tied high, so the AXI logic never resets.
[[fault]]
name = "axi_reset_sync_tied_off"
build = "tclsh tests/faults/tie_pin.tcl build/syg_top/final.v RESETN \"1'b1\" 'u_axi_reset.stage1_n$_DFF_PN0_' 'u_axi_reset.stage2_n$_DFF_PN0_'"
command = "make xcheck-top"
says = "samples unknown: FAIL"
release = true
needs = ["build/syg_bank/final.v", "build/syg_top/final.v"]

# Flat timing across the hierarchy
# The functional constraints take 300 ps more setup uncertainty. The sign-off runs' own folders are not
# copied with the project, so the check reads the layout builds and their one extraction.
[[fault]]
name = "tight_clock"
build = "cat tests/cases/flat_tight_clock.sdc >> constraints/syg_top_func.sdc"
command = "make flat-timing FLAT_TOP=build/syg_top FLAT_BANK=build/syg_bank FLAT_MODES=func FLAT_CORNERS=SS"
says = "flat: FAIL setup"
release = true
needs = ["build/syg_bank/final.v", "build/syg_bank/final.spef", "build/syg_top/final.v", "build/syg_top/final.spef"]

# Top testbench
# CNT_RST_PREV counts every valid RST, whichever epoch it echoes.
[[fault]]
name = "rst_prev_counts_every_valid"
patch = "tests/faults/rst_prev_counts_every_valid.patch"
fails = "bench"

# accept_enable ignores the clear request, so in_ready is high for one cycle after ENABLE is set.
[[fault]]
name = "enable_ready_pulse"
patch = "tests/faults/enable_ready_pulse.patch"
fails = "bench"

# The TAP shows the last test's done to the captures straight after a start.
[[fault]]
name = "mbist_done_unmasked"
patch = "tests/faults/mbist_done_unmasked.patch"
fails = "bench"

# Memory test through the TAP on RTL
# rst_n clears the fail bits with done, so a capture just after a core reset reads a broken macro as intact.
[[fault]]
name = "mbist_fail_reset"
patch = "tests/faults/mbist_fail_reset.patch"
command = "make mbist-tap-rtl MBIST_BROKEN_RTL=19"
says = "expected done 1 and 00000010000000000000000000: FAIL"
