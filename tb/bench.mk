# Testbenches

BUILD ?= build
BENCH_BUILD := $(BUILD)/bench
VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.943
VERILATOR_BENCH_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS)

.PHONY: bench bench-top bench-bank model-vectors

bench: model-vectors bench-top bench-bank

# Sources of the top, packages first
RTL_SOURCES := $(wildcard rtl/common/*.sv) $(wildcard rtl/bank/*.sv) $(wildcard rtl/top/*.sv)
RTL_PACKAGES := $(filter %_pkg.sv,$(RTL_SOURCES))
MODEL_SOURCES := $(wildcard tb/models/*.sv) $(wildcard tb/models/cells/*.sv)
TOP_BENCH_SOURCES := tb/syg_ref_pkg.sv $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(RTL_SOURCES)) \
  $(MODEL_SOURCES) tb/syg_top_tb.sv

# Runs of the top testbench, one per plusargs entry
TOP_BENCH_RUNS := workload one_source latency cookie enable victim age_wrap backpressure \
  registers tap resets sweep rst_prev

# Reference model vectors
$(BENCH_BUILD)/vectors/Vmodel_vectors_tb: tb/syg_ref_pkg.sv tests/model_vectors_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_BENCH_FLAGS) --top-module model_vectors_tb --Mdir $(@D) $^

model-vectors: $(BENCH_BUILD)/vectors/Vmodel_vectors_tb
	$< +vectors=tests/cases/hash_vectors.txt +verilator+quiet

# Top-level testbench
$(BENCH_BUILD)/top/Vsyg_top_tb: $(TOP_BENCH_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_BENCH_FLAGS) --top-module syg_top_tb --Mdir $(@D) $^

bench-top: $(BENCH_BUILD)/top/Vsyg_top_tb
	@failed=0; \
	for run in $(TOP_BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/top/$$run.log; \
	  start=$$(date +%s%N); \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || failed=1; \
	  end=$$(date +%s%N); \
	  printf '%-14s %6d ms  %s\n' $$run $$(( (end - start) / 1000000 )) "$$(grep -v '^- ' $$log | tail -n 1)"; \
	  grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH PASS' || failed=1; \
	done; \
	exit $$failed

# Run rst_prev with seeds 1 to BENCH_SEEDS; sign-off runs seed 1 alone
BENCH_SEEDS ?= 40

.PHONY: bench-seeds bench-wrong-designs

bench-seeds: $(BENCH_BUILD)/top/Vsyg_top_tb
	@failed=0; \
	for seed in $$(seq 1 $(BENCH_SEEDS)); do \
	  log=$(BENCH_BUILD)/top/rst_prev_seed$$seed.log; \
	  $< +test=rst_prev +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last="$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)"; \
	  echo "$$last" | grep -q '^BENCH PASS' || { echo "seed $$seed: $${last:-no verdict}"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bench-seeds: rst_prev passed with seeds 1 to $(BENCH_SEEDS)"; \
	else echo "bench-seeds: FAIL, $$failed of $(BENCH_SEEDS) seeds"; fi; \
	exit $$(( failed > 0 ))

# Wrong designs that the rst_prev run must reject, each a patch in tests/cases/rst_prev_wrong/ applied to
# a copy of rtl/. A wrong design that passes is a surviving mutant, and the target fails.
WRONG_DIR ?= tests/cases/rst_prev_wrong
WRONG ?= $(patsubst $(WRONG_DIR)/%.patch,%,$(sort $(wildcard $(WRONG_DIR)/*.patch)))
WRONG_BUILD := $(BENCH_BUILD)/wrong

bench-wrong-designs:
	@survived=0; \
	for name in $(WRONG); do \
	  dir=$(WRONG_BUILD)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp -r rtl $$dir/; \
	  patch -d $$dir -p1 --no-backup-if-mismatch --quiet < $(WRONG_DIR)/$$name.patch || exit 1; \
	  echo "$$name: building the bench"; \
	  $(VERILATOR) $(VERILATOR_BENCH_FLAGS) --top-module syg_top_tb --Mdir $$dir/obj \
	    $(patsubst rtl/%,$$dir/rtl/%,$(TOP_BENCH_SOURCES)) > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; exit 1; }; \
	  $$dir/obj/Vsyg_top_tb +test=rst_prev +period_ns=$(BENCH_PERIOD_NS) > $$dir/rst_prev.log 2>&1; \
	  last="$$(grep -v '^- ' $$dir/rst_prev.log | tail -n 1)"; \
	  if echo "$$last" | grep -q '^BENCH PASS'; then \
	    echo "$$name: survived, rst_prev passed"; survived=1; \
	  else \
	    echo "$$name: rejected, first error: $$(grep -m 1 -E '^MISMATCH|^BENCH FAIL' $$dir/rst_prev.log)"; \
	  fi; \
	done; \
	if [ $$survived -eq 0 ]; then echo "bench-wrong-designs: $(words $(WRONG)) of $(words $(WRONG)) rejected"; \
	else echo "bench-wrong-designs: FAIL, a wrong design passed rst_prev"; fi; \
	exit $$survived

# Partition testbench, defined beside its bench
ifneq ($(wildcard tb/bank.mk),)
include tb/bank.mk
else
bench-bank:
	@echo "bench-bank: tb/bank.mk is missing, so the partition testbench cannot run"
	@exit 1
endif
