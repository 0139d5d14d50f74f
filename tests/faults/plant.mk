# Faults planted in a built layout

BUILD ?= build
include tools/tools.mk

.PHONY: swap-scan-flops-bank swap-scan-pins-top

# Swap the flop at position 10 of partition segment 3 with the farthest flop of that segment
swap-scan-flops-bank:
	FAULT_DB=$(BUILD)/syg_bank/8_stitch.odb FAULT_CHAINS=$(BUILD)/syg_bank/scan_chains.txt FAULT_SEGMENT=3 \
	  FAULT_POSITION=10 $(PNR_RUN) tests/faults/swap_scan_flops.tcl

# Swap the scan inputs of chains 1 and 9, so that each stands over the other's partition
swap-scan-pins-top:
	FAULT_DB=$(BUILD)/syg_top/8_stitch.odb FAULT_PINS="scan_in[1] scan_in[9]" $(PNR_RUN) tests/faults/swap_scan_pins.tcl
