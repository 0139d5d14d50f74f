# Faults planted in the rst_prev ECO's layout

BUILD ?= build
include tools/tools.mk

ECO_FAULT_DB ?= $(BUILD)/syg_top_rst_prev/12_final.odb

.PHONY: swap-scan-pins-rst-prev

# Swap the scan inputs of chains 1 and 9 on the final layout, so that each stands over the other's partition
swap-scan-pins-rst-prev:
	FAULT_DB=$(ECO_FAULT_DB) FAULT_PINS="scan_in[1] scan_in[9]" $(PNR_RUN) tests/faults/swap_scan_pins.tcl
