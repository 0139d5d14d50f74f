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
  registers tap resets sweep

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

# Partition testbench, defined beside its bench
ifneq ($(wildcard tb/bank.mk),)
include tb/bank.mk
else
bench-bank:
	@echo "bench-bank: tb/bank.mk is missing, so the partition testbench cannot run"
	@exit 1
endif
