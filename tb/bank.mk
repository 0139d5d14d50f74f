# Bank partition testbench

VERILATOR ?= verilator
THREADS ?= 4
BUILD ?= build

BANK_BENCH_DIR := $(BUILD)/bench/syg_bank
BANK_BENCH_PERIOD_NS ?= 0.943

# Runs, with plusargs joined by commas
BANK_BENCH_RUNS ?= test=workload test=latency test=insert_insert test=insert_lookup \
  test=sweep_insert test=flood test=flood_now test=clear test=bist \
  test=mixed,seed=1 test=mixed,seed=2 test=lifetime_raise

# Packages first
BANK_RTL ?= $(wildcard rtl/common/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/bank/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/bank/*.sv))
BANK_MODELS ?= $(wildcard tb/models/*.sv) $(wildcard tb/models/cells/*.sv)
BANK_BENCH_FILES := tb/syg_bank_ref_pkg.sv tb/syg_bank_tb.sv

.PHONY: bench-bank
bench-bank: $(BANK_BENCH_DIR)/syg_bank_tb
	@failed=0; \
	for run in $(BANK_BENCH_RUNS); do \
	  log=$(BANK_BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BANK_BENCH_DIR)/syg_bank_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BANK_BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -o 'BENCH .*' $$log | tail -n 1); \
	  echo "$$run ($$seconds s): $${last:-no verdict, see $$log}"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed

$(BANK_BENCH_DIR)/syg_bank_tb: $(BANK_RTL) $(BANK_MODELS) $(BANK_BENCH_FILES)
	@mkdir -p $(BANK_BENCH_DIR)
	@echo "building the bank testbench in $(BANK_BENCH_DIR)"
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(THREADS) --top-module syg_bank_tb --Mdir $(BANK_BENCH_DIR)/obj -o ../syg_bank_tb \
	  $^ > $(BANK_BENCH_DIR)/build.log 2>&1 || (tail -n 40 $(BANK_BENCH_DIR)/build.log; exit 1)

# Survivors of the mutation check
# Survivor 17 must fail lifetime_raise, and survivor 11 the memory test with a stuck age cell, while
# the unmodified RTL passes both. Survivors 3 and 15 are proved equivalent to the pipeline instead.
BANK_MUTANT_DIR := $(BUILD)/bank_mutants
BANK_STUCK_MODELS := tests/bank_mutant_stuck_ram.sv tb/models/fakeregfile_128x64.sv $(wildcard tb/models/cells/*.sv)

.PHONY: bank-mutants
bank-mutants:
	@tests/bank_mutant_survivors.sh $(BANK_MUTANT_DIR) "$(BANK_STUCK_MODELS)"
