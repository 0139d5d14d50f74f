# Troon-SYG partition: faults planted in the own checks

# Floorplan and scan check
# Two flops of segment 3, about 110 um apart, change places in the stitched chain.
[[fault]]
name = "swapped_scan_flops"
build = "make -f tests/faults/plant.mk swap-scan-flops-bank"
command = "make -o build/syg_bank/8_stitch.odb check-floorplan"
says = "check: FAIL chain_hops"
release = true
needs = ["build/syg_bank/8_stitch.odb"]

# Scan shift through every chain
# The routed netlist feeds the flop after position 10 of segment 3 from that flop's own scan input.
[[fault]]
name = "dropped_scan_flop"
build = "tclsh tests/faults/drop_scan_flop.tcl build/syg_bank/final.v build/syg_bank/scan_chains.txt 3 10"
command = "make scan-shift-bank"
says = ": FAIL"
release = true
needs = ["build/syg_bank/final.v"]

# Four-state reset check
# The reset register takes a constant 0 in the routed netlist, so rst never rises.
[[fault]]
name = "reset_register_tied_low"
build = "tclsh tests/faults/tie_pin.tcl build/syg_bank/final.v D \"1'b0\" 'rst$_DFF_P_'"
command = "make xcheck-bank"
says = "samples unknown: FAIL"
release = true
needs = ["build/syg_bank/final.v"]
