# Netlist tests, flat timing and hand-off views of the rst_prev ECO

# ECO layout read and folder written
DOWNSTREAM_LAYOUT ?= $(BUILD)/syg_top_rst_prev
DOWNSTREAM_DB ?= $(DOWNSTREAM_LAYOUT)/12_final.odb
DOWNSTREAM_NETLIST ?= $(DOWNSTREAM_LAYOUT)/final.v
DOWNSTREAM_CHAINS ?= $(DOWNSTREAM_LAYOUT)/scan_chains.txt
DOWNSTREAM_OUT ?= $(DOWNSTREAM_LAYOUT)

# Released partition
# The ECO leaves the partition alone, so its final netlist, views and chain order are release 1.1's.
DOWNSTREAM_BANK ?= $(BUILD)/syg_bank
DOWNSTREAM_BANK_CHAINS ?= $(HANDOFF)/syg_bank/syg_bank_chains.csv

.PHONY: eco-downstream eco-netlist-tests eco-flat-timing eco-views eco-check-floorplan

# Every downstream check of the ECO, each run even when one before it fails
DOWNSTREAM_STEPS := eco-check-floorplan eco-netlist-tests eco-flat-timing eco-views

eco-downstream:
	@passed=0; failed=0; \
	for step in $(DOWNSTREAM_STEPS); do \
	  echo "eco-downstream: running $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	    echo "eco-downstream: $$step passed in $$(($$(date +%s) - start)) s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "eco-downstream: $$step failed in $$(($$(date +%s) - start)) s"; \
	  fi; \
	done; \
	echo "eco-downstream: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Floorplan, pin and scan check of the final layout
# The check traces chains from cell to cell, so it reads a copy in which each scan input sits on the net
# ahead of the repair buffers.
DOWNSTREAM_CHAIN_VIEW := $(DOWNSTREAM_OUT)/chain_view.odb

eco-check-floorplan:
	@test -s $(DOWNSTREAM_DB) || { echo "check: cannot run: $(DOWNSTREAM_DB) is missing"; exit 1; }
	@mkdir -p $(DOWNSTREAM_OUT)
	FLOW_LEVEL=syg_top CHAIN_COUNT=32 CHAIN_SOURCE_DB=$(DOWNSTREAM_DB) CHAIN_VIEW_DB=$(DOWNSTREAM_CHAIN_VIEW) \
	  $(PNR_RUN) eco/rst_prev/chain_view.tcl
	FLOW_LEVEL=syg_top FLOW_BUILD=$(DOWNSTREAM_LAYOUT) FLOW_PARTITION=$(DOWNSTREAM_BANK)/abstract \
	  FLOW_CHECK_DB=$(DOWNSTREAM_CHAIN_VIEW) $(PNR_RUN) flow/check_floorplan.tcl

# Netlist tests
# The released tests run on the ECO's netlist and chain order, and the RTL tests on the patched copy.
DOWNSTREAM_TESTS := scan-shift-top xcheck-rtl xcheck-top mbist-tap-rtl mbist-tap-top
DOWNSTREAM_TEST_SETTINGS = NETLIST_TEST_BUILD=$(DOWNSTREAM_OUT)/tests \
  TOP_NETLIST=$(DOWNSTREAM_NETLIST) TOP_CHAINS=$(DOWNSTREAM_CHAINS) \
  BANK_NETLIST=$(DOWNSTREAM_BANK)/final.v BANK_CHAINS=$(DOWNSTREAM_BANK)/scan_chains.txt \
  NETLIST_TEST_RTL="$(patsubst rtl/%,$(ECO_BUILD)/design/rtl/%,$(NETLIST_TEST_RTL))"

.PHONY: $(addprefix eco-,$(DOWNSTREAM_TESTS))
eco-xcheck-rtl eco-mbist-tap-rtl: eco-rtl

$(addprefix eco-,$(DOWNSTREAM_TESTS)): eco-%:
	@$(MAKE) --no-print-directory $* $(DOWNSTREAM_TEST_SETTINGS)

eco-netlist-tests:
	@passed=0; failed=0; \
	for test in $(DOWNSTREAM_TESTS); do \
	  echo "eco-netlist-tests: $$test"; \
	  if $(MAKE) --no-print-directory eco-$$test; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "eco-netlist-tests: $$test failed"; \
	  fi; \
	done; \
	echo "eco-netlist-tests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Flat timing with the partitions, from sign-off's extraction of each level
DOWNSTREAM_FLAT_TOP ?= $(SIGNOFF_RUNS)/syg_top_rst_prev
DOWNSTREAM_FLAT_BANK ?= $(SIGNOFF_RUNS)/syg_bank

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(DOWNSTREAM_FLAT_TOP) FLAT_BANK=$(DOWNSTREAM_FLAT_BANK) \
	  FLAT_OUT=$(DOWNSTREAM_OUT)/flat_timing

# Hand-off views of the top after the ECO
# The views follow the content of the layout and never remake it, because make signoff builds the ECO
# before it runs these.
DOWNSTREAM_HANDOFF := $(DOWNSTREAM_OUT)/handoff
DOWNSTREAM_LOGS := $(DOWNSTREAM_OUT)/handoff_logs
DOWNSTREAM_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(DOWNSTREAM_HANDOFF)/syg_top_$(corner).spef)
DOWNSTREAM_SDC := $(foreach mode,$(HANDOFF_MODES),$(DOWNSTREAM_HANDOFF)/syg_top_$(mode).sdc)
DOWNSTREAM_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(DOWNSTREAM_HANDOFF)/syg_top_$(corner).lib)
DOWNSTREAM_ENV = FLOW_BUILD=$(DOWNSTREAM_LAYOUT) FLOW_LEVEL=syg_top FLOW_PARTITION=$(DOWNSTREAM_BANK)/abstract \
  FLOW_HANDOFF=$(DOWNSTREAM_HANDOFF) FLOW_HANDOFF_DB=$(DOWNSTREAM_DB)
DOWNSTREAM_STAMP := $(DOWNSTREAM_OUT)/handoff.stamp

eco-views: $(DOWNSTREAM_HANDOFF)/syg_top.gds $(DOWNSTREAM_HANDOFF)/syg_top.v $(DOWNSTREAM_HANDOFF)/syg_top.lef \
  $(DOWNSTREAM_LIB) $(DOWNSTREAM_SPEF) $(DOWNSTREAM_SDC) $(DOWNSTREAM_HANDOFF)/syg_top_chains.csv
	@echo "eco-views: $(words $^) views in $(DOWNSTREAM_HANDOFF)"

# Stamp of the layout, the released partition's views and the scripts
$(DOWNSTREAM_STAMP): FORCE
	@$(STAMP) $@ $(DOWNSTREAM_DB) $(DOWNSTREAM_LAYOUT)/final.gds $(DOWNSTREAM_NETLIST) $(DOWNSTREAM_CHAINS) \
	  $(DOWNSTREAM_BANK_CHAINS) $(sort $(wildcard $(DOWNSTREAM_BANK)/abstract/syg_bank*)) flow/handoff_spef.tcl \
	  flow/handoff_sdc.tcl flow/handoff_views.tcl flow/corners.tcl flow/chain_order.py \
	  $(sort $(wildcard constraints/syg_top*.sdc)) $(RCX_RULES)

# Layout and scan-inserted netlist
$(DOWNSTREAM_HANDOFF)/syg_top.gds: $(DOWNSTREAM_STAMP)
	$(call copy_view,$(DOWNSTREAM_LAYOUT)/final.gds,$@)

$(DOWNSTREAM_HANDOFF)/syg_top.v: $(DOWNSTREAM_STAMP)
	$(call copy_view,$(DOWNSTREAM_NETLIST),$@)

# Parasitics of each corner
$(DOWNSTREAM_SPEF) &: $(DOWNSTREAM_STAMP)
	@echo "handoff: ECO parasitics"
	@test -s $(DOWNSTREAM_DB) || { echo "handoff: $(DOWNSTREAM_DB) is missing"; exit 1; }
	@mkdir -p $(DOWNSTREAM_HANDOFF) $(DOWNSTREAM_LOGS)
	$(DOWNSTREAM_ENV) FLOW_RCX_RULES=$(RCX_RULES) $(PNR_RUN) flow/handoff_spef.tcl > $(DOWNSTREAM_LOGS)/spef.log 2>&1 \
	  || (tail -20 $(DOWNSTREAM_LOGS)/spef.log; false)
	@grep "^handoff:" $(DOWNSTREAM_LOGS)/spef.log

# Constraints of each mode, written out resolved and then read back alone
$(DOWNSTREAM_SDC) &: $(DOWNSTREAM_SPEF)
	@echo "handoff: ECO constraints"
	@for mode in $(HANDOFF_MODES); do \
	  $(DOWNSTREAM_ENV) FLOW_MODE=$$mode $(PNR_RUN) flow/handoff_sdc.tcl > $(DOWNSTREAM_LOGS)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(DOWNSTREAM_LOGS)/sdc_$$mode.log; exit 1; }; \
	  $(DOWNSTREAM_ENV) FLOW_MODE=$$mode FLOW_SDC_CHECK=1 $(PNR_RUN) flow/handoff_sdc.tcl > $(DOWNSTREAM_LOGS)/sdc_check_$$mode.log 2>&1 \
	    || { tail -20 $(DOWNSTREAM_LOGS)/sdc_check_$$mode.log; rm -f $(DOWNSTREAM_HANDOFF)/syg_top_$$mode.sdc; exit 1; }; \
	  grep -h "^handoff:" $(DOWNSTREAM_LOGS)/sdc_$$mode.log $(DOWNSTREAM_LOGS)/sdc_check_$$mode.log; \
	done

# Timing views and abstract, each corner in a run of its own
$(DOWNSTREAM_LIB) $(DOWNSTREAM_HANDOFF)/syg_top.lef &: $(DOWNSTREAM_SPEF)
	@echo "handoff: ECO timing views"
	@for corner in $(HANDOFF_CORNERS); do \
	  $(DOWNSTREAM_ENV) FLOW_CORNER=$$corner $(PNR_RUN) flow/handoff_views.tcl > $(DOWNSTREAM_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(DOWNSTREAM_LOGS)/views_$$corner.log; exit 1; }; \
	  grep -h "^handoff:" $(DOWNSTREAM_LOGS)/views_$$corner.log; \
	done

# Chain order, checked against the netlist handed over
$(DOWNSTREAM_HANDOFF)/syg_top_chains.csv: $(DOWNSTREAM_HANDOFF)/syg_top.v
	@test -s $(DOWNSTREAM_CHAINS) || (echo "handoff: $(DOWNSTREAM_CHAINS) is missing"; false)
	@test -s $(DOWNSTREAM_BANK_CHAINS) || (echo "handoff: $(DOWNSTREAM_BANK_CHAINS) is missing"; false)
	python3 flow/chain_order.py write --netlist $< --lef $(CHAIN_LEFS_syg_top) --stitch $(DOWNSTREAM_CHAINS) \
	  --partitions $(TOP_PARTITIONS) --partition-order $(DOWNSTREAM_BANK_CHAINS) --output $@.new
	python3 flow/chain_order.py check --netlist $< --lef $(CHAIN_LEFS_syg_top) --order $@.new \
	  --partition-order $(DOWNSTREAM_BANK_CHAINS) || (rm -f $@.new; false)
	mv $@.new $@
