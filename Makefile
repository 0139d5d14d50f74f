# Troon-SYG build

BUILD ?= build
LEVELS := syg_bank syg_top

.PHONY: all help
all: help

help:
	@echo "make model      model-check the bank protocol and pipeline"
	@echo "make bench      run both testbenches on RTL"
	@echo "make synth      synthesize both levels"
	@echo "make place      floorplan and place both levels"
	@echo "make ci         what CI runs"
	@echo "make signoff    rebuild every level to GDS and run the sign-off"
	@echo "make views      build the hand-off views of both levels from the final layouts"

# Tool commands
include tools/tools.mk

# Model checking
-include model/model.mk

# Testbenches and own simulations
-include tb/bench.mk

# Layout flow
-include flow/flow.mk

# Back end of the layout flow
-include flow/backend.mk

# Own netlist tests
-include tests/netlist.mk

# Flat timing across the hierarchy
-include tests/flat.mk

# Hand-off views of every level
-include flow/views.mk

# Floorplan and density pictures
-include flow/pictures.mk

# Sign-off runs
SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff-runs

.PHONY: signoff-bench-bank signoff-bench-top early-bank early-top ci

signoff-bench-bank:
	$(SIGNOFF) run signoff/syg_bank.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/syg_bank.bench

signoff-bench-top:
	$(SIGNOFF) run signoff/syg_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/syg_top.bench

early-bank: place-bank
	$(SIGNOFF) run signoff/syg_bank.toml --early $(BUILD)/syg_bank/8_stitch.def --out $(SIGNOFF_OUT)/syg_bank.early

early-top: synth-top views-bank $(BUILD)/views/fakeregfile_128x64.lef
	$(SIGNOFF) run signoff/syg_top.toml --early $(BUILD)/syg_top/synth.v --out $(SIGNOFF_OUT)/syg_top.early

# Every level from a clean checkout to GDS, the sign-off of both, the own netlist tests and flat timing
# The partition is finished first, since the top is laid out against its final views, and the own tests
# read the final netlists and sign-off's extractions. With -j2 the partition's sign-off runs beside the
# top's layout.
.PHONY: signoff
signoff:
	$(MAKE) backend-bank
	$(MAKE) signoff-bank signoff-top
	$(MAKE) netlist-tests flat-timing views

# What CI runs, one step after another, with a count at the end
CI_STEPS := model-vectors signoff-bench-bank signoff-bench-top place-bank check-floorplan scan-shift-bank xcheck-bank \
  check-floorplan-fails bump-plan equiv-bank early-bank views-bank early-top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: running $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
