# Hand-off views of every level

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture mbist

# Stage handed over, for both levels or for each alone
# Stage NAME hands over NAME.gds and NAME.v with the database STAGE_DB_NAME that wrote them. A later ECO
# of a signed-off level adds its own name here.
HANDOFF_STAGE ?= final
HANDOFF_STAGE_syg_bank ?= $(HANDOFF_STAGE)
HANDOFF_STAGE_syg_top ?= $(HANDOFF_STAGE)
STAGE_DB_final := 12_final

# Extraction rules of every corner
# ASAP7 has one set of rules with one model, which sign-off also extracts at SS, TT and FF alike.
RCX_RULES ?= $(ASAP7)/rcx_patterns.rules

# Partition instances, in the order in which the top's chains pass them
TOP_PARTITIONS := u_bank0 u_bank1 u_bank2 u_bank3

PARTITION_VIEWS := $(BUILD)/syg_bank/abstract/syg_bank_ff.lib $(BUILD)/syg_bank/abstract/syg_bank.lef

.PHONY: views handoff-bank handoff-top views-fails

# Copy a file into the hand-off, failing when it is missing: $(1) source, $(2) view
copy_view = @test -s $(1) || { echo "handoff: $(1) is missing"; exit 1; }; \
  mkdir -p $(dir $(2)) && cp $(1) $(2) && echo "handoff: $(2)"

# Views that every level hands over: $(1) level
define handoff_level
$(if $(STAGE_DB_$(HANDOFF_STAGE_$(1))),,$(error handoff: no database is named for stage $(HANDOFF_STAGE_$(1))))
handoff_db_$(1) := $(BUILD)/$(1)/$(STAGE_DB_$(HANDOFF_STAGE_$(1))).odb
handoff_spef_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
handoff_sdc_$(1) := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
handoff_env_$(1) = FLOW_BUILD=$(BUILD)/$(1) FLOW_LEVEL=$(1) FLOW_PARTITION=$(BUILD)/syg_bank/abstract \
  FLOW_HANDOFF=$(HANDOFF)/$(1) FLOW_HANDOFF_DB=$$(handoff_db_$(1))

# Layout and scan-inserted netlist of the stage handed over
# The netlist is written beside the database, so the copy follows the database.
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/$(HANDOFF_STAGE_$(1)).gds
	$$(call copy_view,$$<,$$@)

$(HANDOFF)/$(1)/$(1).v: $$(handoff_db_$(1))
	$$(call copy_view,$(BUILD)/$(1)/$(HANDOFF_STAGE_$(1)).v,$$@)

# Parasitics of each corner, redone when the database, the rules or the script change
$(BUILD)/$(1)/handoff_spef.stamp: $$(handoff_db_$(1)) FORCE
	@$(STAMP) $$@ $$(handoff_db_$(1)) flow/handoff_spef.tcl $(RCX_RULES)

$$(handoff_spef_$(1)) &: $(BUILD)/$(1)/handoff_spef.stamp
	@echo "handoff: $(1) parasitics"
	@mkdir -p $(HANDOFF)/$(1)
	$$(handoff_env_$(1)) FLOW_RCX_RULES=$(RCX_RULES) $(PNR_RUN) flow/handoff_spef.tcl > $(BUILD)/$(1)/handoff_spef.log 2>&1 || (tail -20 $(BUILD)/$(1)/handoff_spef.log; false)
	@grep "^handoff:" $(BUILD)/$(1)/handoff_spef.log

# Constraints of each mode, written out resolved and then read back alone
$(BUILD)/$(1)/handoff_sdc.stamp: $$(handoff_spef_$(1)) $(if $(filter syg_top,$(1)),$(PARTITION_VIEWS)) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/handoff_spef.stamp flow/handoff_sdc.tcl flow/corners.tcl constraints/$(1).sdc \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) /opt/signoff/sdc.tcl \
	  $(if $(filter syg_top,$(1)),$(foreach corner,ss ff,$(BUILD)/syg_bank/abstract/syg_bank_$(corner).lib))

$$(handoff_sdc_$(1)) &: $(BUILD)/$(1)/handoff_sdc.stamp
	@echo "handoff: $(1) constraints"
	@for mode in $(HANDOFF_MODES); do \
	  $$(handoff_env_$(1)) FLOW_MODE=$$$$mode $(PNR_RUN) flow/handoff_sdc.tcl > $(BUILD)/$(1)/handoff_sdc_$$$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/handoff_sdc_$$$$mode.log; exit 1; }; \
	  $$(handoff_env_$(1)) FLOW_MODE=$$$$mode FLOW_SDC_CHECK=1 $(PNR_RUN) flow/handoff_sdc.tcl > $(BUILD)/$(1)/handoff_sdc_check_$$$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/handoff_sdc_check_$$$$mode.log; rm -f $(HANDOFF)/$(1)/$(1)_$$$$mode.sdc; exit 1; }; \
	  grep -h "^handoff:" $(BUILD)/$(1)/handoff_sdc_$$$$mode.log $(BUILD)/$(1)/handoff_sdc_check_$$$$mode.log; \
	done
endef
$(foreach level,syg_bank syg_top,$(eval $(call handoff_level,$(level))))

# Timing views and abstract of the partition: the ones that the top was signed off against
# They are written from the final database alone, so an ECO of the partition must first renew them.
$(HANDOFF)/syg_bank/syg_bank.lef: $(PARTITION_VIEWS)
	$(call copy_view,$(BUILD)/syg_bank/abstract/syg_bank.lef,$@)

$(HANDOFF)/syg_bank/syg_bank_%.lib: $(PARTITION_VIEWS)
	@test "$(HANDOFF_STAGE_syg_bank)" = final || (echo "handoff: the partition's timing views come from its final database"; false)
	$(call copy_view,$(BUILD)/syg_bank/abstract/syg_bank_$*.lib,$@)

# Timing views and abstract of the top, each corner in a run of its own
# The partitions inside it are timed by their own views.
handoff_lib_syg_top := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/syg_top/syg_top_$(corner).lib)

$(BUILD)/syg_top/handoff_lib.stamp: $(handoff_spef_syg_top) $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(BUILD)/syg_top/handoff_spef.stamp flow/handoff_views.tcl flow/corners.tcl constraints/syg_top.sdc \
	  constraints/syg_top_views.sdc /opt/signoff/sdc.tcl $(BUILD)/syg_bank/abstract/syg_bank.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/syg_bank/abstract/syg_bank_$(corner).lib)

$(handoff_lib_syg_top) $(HANDOFF)/syg_top/syg_top.lef &: $(BUILD)/syg_top/handoff_lib.stamp
	@echo "handoff: syg_top timing views"
	@for corner in $(HANDOFF_CORNERS); do \
	  $(handoff_env_syg_top) FLOW_CORNER=$$corner $(PNR_RUN) flow/handoff_views.tcl > $(BUILD)/syg_top/handoff_views_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/syg_top/handoff_views_$$corner.log; exit 1; }; \
	  grep -h "^handoff:" $(BUILD)/syg_top/handoff_views_$$corner.log; \
	done

# Chain order, checked against the netlist handed over
# The top's chains each pass one partition chain first, whose length comes from the partition's own order.
KIT_PIN_LEFS = $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeram_256x128.lef
CHAIN_LEFS_syg_bank = $(KIT_PIN_LEFS)
CHAIN_LEFS_syg_top = $(KIT_PIN_LEFS) $(BUILD)/views/fakeregfile_128x64.lef $(BUILD)/syg_bank/abstract/syg_bank.lef

CHAIN_INPUTS_syg_bank =
CHAIN_INPUTS_syg_top = $(HANDOFF)/syg_bank/syg_bank_chains.csv $(PARTITION_VIEWS)
CHAIN_OPTIONS_syg_bank =
CHAIN_OPTIONS_syg_top = --partition-order $(HANDOFF)/syg_bank/syg_bank_chains.csv

define chain_order
$(HANDOFF)/$(1)/$(1)_chains.csv: $(HANDOFF)/$(1)/$(1).v $(BUILD)/$(1)/8_stitch.odb flow/chain_order.py $(CHAIN_INPUTS_$(1))
	@test -s $(BUILD)/$(1)/scan_chains.txt || (echo "handoff: $(BUILD)/$(1)/scan_chains.txt is missing"; false)
	python3 flow/chain_order.py write --netlist $$< --lef $(CHAIN_LEFS_$(1)) --stitch $(BUILD)/$(1)/scan_chains.txt \
	  $(if $(filter syg_top,$(1)),--partitions $(TOP_PARTITIONS)) $(CHAIN_OPTIONS_$(1)) --output $$@.new
	python3 flow/chain_order.py check --netlist $$< --lef $(CHAIN_LEFS_$(1)) --order $$@.new $(CHAIN_OPTIONS_$(1)) \
	  || (rm -f $$@.new; false)
	mv $$@.new $$@
endef
$(foreach level,syg_bank syg_top,$(eval $(call chain_order,$(level))))

# The checks must fail on a chain order with two flops swapped and on constraints naming a port that is not there
views-fails: $(HANDOFF)/syg_bank/syg_bank_chains.csv $(HANDOFF)/syg_bank/syg_bank_func.sdc
	@mkdir -p $(BUILD)/syg_bank/broken_handoff
	awk 'NR == 4 { held = $$0; next } NR == 5 { print; print held; next } { print }' $< > $(BUILD)/syg_bank/broken_handoff/syg_bank_chains.csv
	@if python3 flow/chain_order.py check --netlist $(HANDOFF)/syg_bank/syg_bank.v --lef $(CHAIN_LEFS_syg_bank) \
	  --order $(BUILD)/syg_bank/broken_handoff/syg_bank_chains.csv > $(BUILD)/syg_bank/broken_handoff/chains.log 2>&1; \
	then echo "views-fails: the chain check passed a swapped order"; exit 1; \
	else grep -m 2 "FAIL" $(BUILD)/syg_bank/broken_handoff/chains.log; echo "views-fails: the chain check failed as it must"; fi
	sed 's/{cfg_clear}/{cfg_clearing}/' $(HANDOFF)/syg_bank/syg_bank_func.sdc > $(BUILD)/syg_bank/broken_handoff/syg_bank_func.sdc
	@if $(handoff_env_syg_bank) FLOW_HANDOFF=$(BUILD)/syg_bank/broken_handoff FLOW_MODE=func FLOW_SDC_CHECK=1 \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(BUILD)/syg_bank/broken_handoff/sdc.log 2>&1; \
	then echo "views-fails: the constraints check passed a missing port"; exit 1; \
	else grep -m 1 "does not read back" $(BUILD)/syg_bank/broken_handoff/sdc.log; echo "views-fails: the constraints check failed as it must"; fi

# Every view of a level
handoff_views = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(HANDOFF)/$(1)/$(1).v $(handoff_sdc_$(1)) $(HANDOFF)/$(1)/$(1)_chains.csv

handoff-bank: $(call handoff_views,syg_bank)
handoff-top: $(call handoff_views,syg_top)
views: handoff-bank handoff-top
