# Power and static IR drop of the top

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
POWER_BUILD ?= $(BUILD)
POWER_OUT ?= $(BUILD)/top_power
POWER_SIM_BUILD ?= $(BUILD)/power_sim
POWER_TIMEOUT ?= 1800

# Routed top and its typical parasitics, the sign-off extraction first
POWER_DB ?= $(POWER_BUILD)/syg_top/12_final.odb
POWER_SPEF ?= $(firstword $(wildcard $(POWER_BUILD)/signoff-runs/syg_top/parasitics/TT.spef) \
  $(POWER_BUILD)/syg_top/final.spef)
POWER_BANK_LIB ?= $(POWER_BUILD)/syg_bank/abstract/syg_bank_tt.lib

# Flood window: cycles after the flood starts, then cycles dumped
POWER_SETTLE_CYCLES ?= 500
POWER_WINDOW_CYCLES ?= 500

# Partition power and drop from the partition's own sign-off run (runs/signoff.csv, power_mw)
POWER_BANK_MW ?= 33.2
POWER_BANK_DROP_PCT ?= 0.30

# Limits: the top's share of the drop at the flood's power, and the whole drop at the margin above it
POWER_TOP_LIMIT_PCT ?= 1.9
POWER_TOTAL_LIMIT_PCT ?= 3.0
POWER_SCALE ?= 1.25

# M8 and M9 resistance from the extraction rules, in kilohm per micron
POWER_M8_RES ?= 8.4e-3
POWER_M9_RES ?= 8.9e-3

POWER_TRACE_FLAGS := --trace --trace-max-array 256 -Wno-MULTITOP
POWER_SIM := $(POWER_SIM_BUILD)/Vsyg_top_power
POWER_VCD := $(POWER_OUT)/flood.vcd

# One check session: $(1) feed point folder, $(2) report folder, then extra settings
power_session = POWER_BUILD=$(POWER_BUILD) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
  POWER_BANK_LIB=$(POWER_BANK_LIB) POWER_VCD=$(POWER_VCD) POWER_INPUTS=$(1) POWER_OUT=$(2) \
  POWER_BANK_MW=$(POWER_BANK_MW) POWER_BANK_DROP_PCT=$(POWER_BANK_DROP_PCT) \
  POWER_TOP_LIMIT_PCT=$(POWER_TOP_LIMIT_PCT) POWER_TOTAL_LIMIT_PCT=$(POWER_TOTAL_LIMIT_PCT) \
  POWER_SCALE=$(POWER_SCALE) POWER_WINDOW_CYCLES=$(POWER_WINDOW_CYCLES) POWER_PERIOD_NS=$(BENCH_PERIOD_NS) \
  POWER_M8_RES=$(POWER_M8_RES) POWER_M9_RES=$(POWER_M9_RES) FLOW_HOME=$(FLOW_HOME) \
  timeout $(POWER_TIMEOUT) $(TIMER_RUN) tests/top_power.tcl

.PHONY: top-power-ir top-power-ir-fails power-dump

# Build the top testbench with the dump module beside it as a second top level
$(POWER_SIM): $(TOP_BENCH_SOURCES) tests/power/syg_top_power_dump.sv
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_BENCH_FLAGS) $(POWER_TRACE_FLAGS) --Mdir $(@D) -o $(notdir $@) $^

# Run the flood workload and dump its steady state
$(POWER_VCD): $(POWER_SIM)
	@mkdir -p $(@D); rm -f $@; \
	echo "power-dump: workload run, $(POWER_WINDOW_CYCLES) cycles dumped after $(POWER_SETTLE_CYCLES) of flood"; \
	$(POWER_SIM) +test=workload +period_ns=$(BENCH_PERIOD_NS) +dump_file=$@ +dump_settle=$(POWER_SETTLE_CYCLES) \
	  +dump_cycles=$(POWER_WINDOW_CYCLES) > $(POWER_OUT)/workload.log 2>&1; \
	status=$$?; \
	grep -E '^power:|^FIGURE' $(POWER_OUT)/workload.log; \
	if [ $$status -ne 0 ] || ! grep -v '^- ' $(POWER_OUT)/workload.log | tail -1 | grep -q '^BENCH PASS'; then \
	  echo "power-dump: the workload run failed, see $(POWER_OUT)/workload.log"; rm -f $@; exit 1; \
	fi; \
	test -s $@

power-dump: $(POWER_VCD)

# Measure the power and drop of the routed top against its share of the limit
top-power-ir: $(POWER_VCD)
	@mkdir -p $(POWER_OUT)/inputs; \
	python3 tests/power/power_inputs.py signoff/syg_top.toml $(POWER_OUT)/inputs || exit 1; \
	log=$(POWER_OUT)/top_power.log; \
	$(call power_session,$(POWER_OUT)/inputs,$(POWER_OUT)) > $$log 2>&1; \
	status=$$?; \
	grep '^power:' $$log; \
	tail -1 $$log; \
	if [ $$status -ne 0 ] || ! tail -1 $$log | grep -q '^[0-9]* passed, 0 failed$$'; then \
	  echo "top-power-ir: failed with status $$status, see $$log"; exit 1; \
	fi

# The check must stop without the feed points of one rail and fail when the bumps of the east are left out
top-power-ir-fails: $(POWER_VCD)
	@passed=0; failed=0; \
	echo "top-power-ir-fails: feed points of VSS removed"; \
	inputs=$(POWER_OUT)/fail_no_vss/inputs; mkdir -p $$inputs; \
	python3 tests/power/power_inputs.py signoff/syg_top.toml $$inputs --drop-net VSS || exit 1; \
	log=$(POWER_OUT)/fail_no_vss.log; \
	if $(call power_session,$$inputs,$(POWER_OUT)/fail_no_vss) > $$log 2>&1; then \
	  echo "top-power-ir-fails: a rail without feed points passed"; failed=$$((failed + 1)); \
	elif grep -q '^power: cannot run: feed points of VSS' $$log; then \
	  grep '^power: cannot run' $$log; passed=$$((passed + 1)); \
	else \
	  echo "top-power-ir-fails: it failed for another reason"; tail -3 $$log; failed=$$((failed + 1)); \
	fi; \
	echo "top-power-ir-fails: only the bumps west of x = 130 um"; \
	inputs=$(POWER_OUT)/fail_west/inputs; mkdir -p $$inputs; \
	python3 tests/power/power_inputs.py signoff/syg_top.toml $$inputs --keep-west-of 130 || exit 1; \
	log=$(POWER_OUT)/fail_west.log; \
	if $(call power_session,$$inputs,$(POWER_OUT)/fail_west) > $$log 2>&1; then \
	  echo "top-power-ir-fails: a grid fed from the west alone passed"; failed=$$((failed + 1)); \
	elif grep -q '^power: FAIL' $$log; then \
	  grep -E '^power: (FAIL|PASS)' $$log; passed=$$((passed + 1)); \
	else \
	  echo "top-power-ir-fails: it failed for another reason"; tail -3 $$log; failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
