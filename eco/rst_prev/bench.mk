# Top testbench of the rst_prev ECO

ECO_BENCH_BUILD := $(ECO_BUILD)/bench_build
ECO_BENCH_RUNS := $(TOP_BENCH_RUNS) rst_prev

# Sources of the patched copies, in the order of the released bench
ECO_BENCH_SOURCES := $(ECO_BUILD)/bench/tb/syg_ref_pkg.sv \
  $(patsubst rtl/%,$(ECO_BUILD)/design/rtl/%,$(RTL_PACKAGES) $(filter-out %_pkg.sv,$(RTL_SOURCES))) \
  $(patsubst tb/%,$(ECO_BUILD)/bench/tb/%,$(MODEL_SOURCES)) \
  $(ECO_BUILD)/bench/tb/syg_top_tb.sv

.PHONY: bench-eco

$(ECO_BENCH_BUILD)/Vsyg_top_tb: $(ECO_BUILD)/design/.patched $(ECO_BUILD)/bench/.patched
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_BENCH_FLAGS) --top-module syg_top_tb --Mdir $(@D) $(ECO_BENCH_SOURCES)

# Run every released run and rst_prev, one after another
bench-eco: $(ECO_BENCH_BUILD)/Vsyg_top_tb
	@failed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || failed=1; \
	  end=$$(date +%s%N); \
	  printf '%-14s %6d ms  %s\n' $$run $$(( (end - start) / 1000000 )) "$$(grep -v '^- ' $$log | tail -n 1)"; \
	  grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH PASS' || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bench-eco: all $(words $(ECO_BENCH_RUNS)) runs passed"; \
	else echo "bench-eco: FAIL, see the logs in $(ECO_BENCH_BUILD)"; fi; \
	exit $$failed

# Run rst_prev with seeds 1 to ECO_SEEDS; sign-off runs seed 1 alone
ECO_SEEDS ?= 40
.PHONY: bench-eco-seeds
bench-eco-seeds: $(ECO_BENCH_BUILD)/Vsyg_top_tb
	@failed=0; \
	for seed in $$(seq 1 $(ECO_SEEDS)); do \
	  log=$(ECO_BENCH_BUILD)/rst_prev_seed$$seed.log; \
	  $< +test=rst_prev +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last="$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)"; \
	  echo "$$last" | grep -q '^BENCH PASS' || { echo "seed $$seed: $${last:-no verdict}"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bench-eco-seeds: rst_prev passed with seeds 1 to $(ECO_SEEDS)"; \
	else echo "bench-eco-seeds: FAIL, $$failed of $(ECO_SEEDS) seeds"; fi; \
	exit $$(( failed > 0 ))
