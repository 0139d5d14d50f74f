# Back end of the layout flow: clock tree, routing, fill, GDS, views and sign-off runs

ROUTE_THREADS ?= 8
KLAYOUT ?= klayout
OPENROAD ?= openroad
SIGNOFF_RUNS ?= $(BUILD)/signoff-runs
# Cores of each whole sign-off run
SIGNOFF_JOBS ?= 8
ASAP7 = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_LEFS_syg_bank = $(ASAP7)/lef/fakeram_256x128.lef
BLOCK_LEFS_syg_top = $(ASAP7)/lef/fakeram_256x128.lef $(BUILD)/views/fakeregfile_128x64.lef $(BUILD)/syg_bank/abstract/syg_bank.lef
BLOCK_GDS_syg_bank =
BLOCK_GDS_syg_top = $(BUILD)/syg_bank/final.gds
# The tool settings may give the tree options of the router's own, and a file of its own settings that
# each repairing stage sources.
TREE_OPTIONS ?=
PNR_SETTINGS ?=
# ROUTE_KEEP_GOING = 1 runs on through an unclosed detailed route, for a pass that only measures.
ROUTE_KEEP_GOING ?= 0
BACKEND_ENV = FLOW_BUILD=$(BUILD)/$(1) FLOW_LEVEL=$(1) FLOW_PARTITION=$(BUILD)/syg_bank/abstract FLOW_THREADS=$(THREADS) \
  FLOW_ROUTE_THREADS=$(ROUTE_THREADS) FLOW_TREE_OPTIONS="$(TREE_OPTIONS)" \
  FLOW_ROUTE_KEEP_GOING=$(ROUTE_KEEP_GOING) FLOW_PNR_SETTINGS="$(PNR_SETTINGS)"

.PHONY: backend-bank backend-top views-bank signoff-bank signoff-top slack-bank slack-top

# GDS merge of a level's DEF: $(1) level, $(2) name of the DEF and the GDS
# The RAM and register file models have no layout, so they stay black boxes.
merge_gds = @echo "layout: $(1) GDS merge of $(2).def"; \
  MERGE_DESIGN=$(1) MERGE_DEF=$(BUILD)/$(1)/$(2).def MERGE_LEFS="$(KIT_LEFS) $(BLOCK_LEFS_$(1))" \
  MERGE_GDS="$(KIT_GDS) $(BLOCK_GDS_$(1))" MERGE_ALLOW_EMPTY='^fake(ram|regfile)_' \
  MERGE_TECHNOLOGY=$(ASAP7)/KLayout/asap7.lyt MERGE_OUT=$(BUILD)/$(1)/$(2).gds \
  $(KLAYOUT) -zz -r flow/merge_gds.py > $(BUILD)/$(1)/merge_$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/merge_$(2).log; false)

# One back-end stage of a level, redone when its script, the corners or the stage before it change
# $(1) level, $(2) script, $(3) database written, $(4) stamp of the stage before, $(5) database read
define backend_stage
$(BUILD)/$(1)/$(3).stamp: $(BUILD)/$(1)/$(5).odb FORCE
	@$(STAMP) $$@ $(4) flow/$(2).tcl flow/corners.tcl flow/settings_$(1).tcl constraints/$(1).sdc $(filter-out %_views.sdc,$(wildcard constraints/$(1)_*.sdc)) $(EXTRA_$(1)) $(PNR_SETTINGS) "$(TREE_OPTIONS)" "keep_going=$(ROUTE_KEEP_GOING)"

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).stamp
	@echo "layout: $(1) $(2)"
	$(call BACKEND_ENV,$(1)) $(PNR_RUN) flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(3).log; false)
	@grep "^[a-z_]*: stage" $(BUILD)/$(1)/$(3).log || true
endef

define backend_level
$(call backend_stage,$(1),cts,9_cts,$(BUILD)/$(1)/8_stitch.stamp,8_stitch)
$(call backend_stage,$(1),route,11_route,$(BUILD)/$(1)/9_cts.stamp,9_cts)
$(call backend_stage,$(1),eco,11_eco,$(BUILD)/$(1)/11_route.stamp,11_route)
$(call backend_stage,$(1),finish,12_final,$(BUILD)/$(1)/11_eco.stamp,11_eco)

# The final stage writes the DEF, netlist and parasitics beside its database
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/12_final.odb
	@test -s $$@ || { echo "layout: $$@ was not written"; false; }

# Merge the kit's cells and the blocks into the final GDS
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/12_final.odb flow/merge_gds.py $(BLOCK_GDS_$(1))
	$(call merge_gds,$(1),final)
endef
$(foreach level,syg_bank syg_top,$(eval $(call backend_level,$(level))))

# Partition views from the routed layout, one corner a session: SS, TT for power and FF
# They replace the placed abstract in the same folder, so that one is made first.
$(BUILD)/syg_bank/views_final.stamp: $(BUILD)/syg_bank/12_final.odb FORCE
	@$(STAMP) $@ $(BUILD)/syg_bank/12_final.stamp flow/views_final.tcl flow/corners.tcl flow/backend.mk constraints/syg_bank.sdc constraints/syg_bank_views.sdc

$(BUILD)/syg_bank/abstract/syg_bank_ff.lib: $(BUILD)/syg_bank/views_final.stamp $(BUILD)/syg_bank/abstract/syg_bank.lef
	@echo "layout: syg_bank views"
	for corner in ss tt ff; do \
	  $(call BACKEND_ENV,syg_bank) FLOW_CORNER=$$corner $(PNR_RUN) flow/views_final.tcl > $(BUILD)/syg_bank/views_$$corner.log 2>&1 || (tail -20 $(BUILD)/syg_bank/views_$$corner.log; exit 1) || exit 1; \
	done

views-bank: $(BUILD)/syg_bank/abstract/syg_bank_ff.lib
backend-bank: $(BUILD)/syg_bank/final.gds $(BUILD)/syg_bank/syg_bank_layout.png views-bank
backend-top: $(BUILD)/syg_top/final.gds $(BUILD)/syg_top/syg_top_layout.png $(BUILD)/syg_top/syg_top_density.png

# Sign-off of each level, whole or only its slack and electrical checks
# Each run empties its own folder, so every kind of run gets one of its own. The configurations name
# their files under build/, so these runs need the default build folder.
SIGNOFF_BUILD_CHECK = $(if $(filter build,$(BUILD)),,$(error sign-off reads build/, but BUILD is $(BUILD)))

signoff-bank: backend-bank
	$(SIGNOFF_BUILD_CHECK)
	$(SIGNOFF) run signoff/syg_bank.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_RUNS)/syg_bank

signoff-top: backend-top
	$(SIGNOFF_BUILD_CHECK)
	$(SIGNOFF) run signoff/syg_top.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_RUNS)/syg_top

slack-bank: backend-bank
	$(SIGNOFF_BUILD_CHECK)
	$(SIGNOFF) run signoff/syg_bank.toml --only slack,electrical --out $(SIGNOFF_RUNS)/syg_bank.slack

slack-top: backend-top
	$(SIGNOFF_BUILD_CHECK)
	$(SIGNOFF) run signoff/syg_top.toml --only slack,electrical --out $(SIGNOFF_RUNS)/syg_top.slack

# Time borrowed at the top's partition-exit latches and slack by endpoint class, from its final layout
# Each corner is timed in a session of its own, and the two corners' tables are joined at the end.
.PHONY: exit-borrow
exit-borrow:
	rm -f $(BUILD)/syg_top/exit_borrow.txt $(BUILD)/syg_top/exit_borrow_ss.txt $(BUILD)/syg_top/exit_borrow_ff.txt
	for corner in ss ff; do \
	  $(call BACKEND_ENV,syg_top) FLOW_CORNER=$$corner $(PNR_RUN) tests/exit_borrow.tcl > $(BUILD)/syg_top/exit_borrow_$$corner.log 2>&1 || (tail -20 $(BUILD)/syg_top/exit_borrow_$$corner.log; exit 1) || exit 1; \
	done
	@grep -h '^exit:' $(BUILD)/syg_top/exit_borrow_ss.log $(BUILD)/syg_top/exit_borrow_ff.log
	cat $(BUILD)/syg_top/exit_borrow_ss.txt $(BUILD)/syg_top/exit_borrow_ff.txt > $(BUILD)/syg_top/exit_borrow.txt

# Drop trial of a candidate top grid (flow/grid_trial.tcl): make grid-trial TRIAL=NAME TRIAL_GRID=FILE
# lays the grid of FILE on the placed top, derives the bump feed points at the nominal site and moved by
# the tolerance to the north, south, east and west, and solves both rails for each. The instance powers
# come from the top's last sign-off power run (TRIAL_POWER), the partitions' and register files' from
# the limits.
TRIAL ?= trial
TRIAL_GRID ?= /dev/null
TRIAL_POWER ?= $(SIGNOFF_RUNS)/syg_top/power/instances.tsv
TRIAL_DIR = $(BUILD)/grid_trials/$(TRIAL)
TRIAL_SHIFTS := nominal:0:0 north:0:2 south:0:-2 east:2:0 west:-2:0
TRIAL_ENV = $(call BACKEND_ENV,syg_top) TRIAL_OUT=$(TRIAL_DIR) TRIAL_POWER=$(TRIAL_POWER) \
  TRIAL_PARTITION_W=0.03320988 TRIAL_FILE_W=0.0015
.PHONY: grid-trial
grid-trial: $(BUILD)/syg_top/9_cts.odb
	@mkdir -p $(TRIAL_DIR)
	$(TRIAL_ENV) TRIAL_STEP=grid TRIAL_ODB=$(BUILD)/syg_top/9_cts.odb TRIAL_GRID=$(abspath $(TRIAL_GRID)) $(PNR_RUN) flow/grid_trial.tcl > $(TRIAL_DIR)/grid.log 2>&1 || (tail -20 $(TRIAL_DIR)/grid.log; false)
	@for shift in $(TRIAL_SHIFTS); do \
	  name=$${shift%%:*}; rest=$${shift#*:}; dx=$${rest%%:*}; dy=$${rest#*:}; \
	  mkdir -p $(TRIAL_DIR)/$$name; ln -sf ../grid.odb $(TRIAL_DIR)/$$name/grid.odb; \
	  python3 flow/bump_sources.py $(TRIAL_DIR)/grid.def --shift-x $$dx --shift-y $$dy --vsrc $(TRIAL_DIR)/$$name || exit 1; \
	  for net in VDD VSS; do \
	    $(TRIAL_ENV) TRIAL_OUT=$(TRIAL_DIR)/$$name TRIAL_STEP=solve TRIAL_NET=$$net $(PNR_RUN) flow/grid_trial.tcl > $(TRIAL_DIR)/$$name/$$net.log 2>&1 || (tail -20 $(TRIAL_DIR)/$$name/$$net.log; exit 1) || exit 1; \
	    printf 'grid-trial: %s %s %s %s\n' $(TRIAL) $$name $$net "$$(grep 'Percentage drop' $(TRIAL_DIR)/$$name/$$net.log | awk '{print $$(NF-1) "%"}')"; \
	  done; \
	done

# Drop of the top with the bump array moved to each end of its tolerance
# The committed feed points must be those that flow/bump_sources.py derives from the final DEF; each
# shifted run then judges the same layout with a copy of the configuration whose feed points are moved
# 2 um (make -j4 ir-shifts). BUMP_DEF names another DEF for the check alone.
IR_SHIFTS := north:0:2 south:0:-2 east:2:0 west:-2:0
IR_SHIFT_DIR = $(BUILD)/ir_shift
BUMP_DEF ?= $(BUILD)/syg_top/final.def
.PHONY: ir-shifts bump-sources-check
bump-sources-check: $(BUMP_DEF)
	@mkdir -p $(IR_SHIFT_DIR)
	python3 flow/bump_sources.py $(BUMP_DEF) > $(IR_SHIFT_DIR)/nominal.sources
	@grep '^sources\.' signoff/syg_top.toml | diff -q - $(IR_SHIFT_DIR)/nominal.sources > /dev/null \
	  || (echo "bump-sources-check: the feed points in signoff/syg_top.toml are not those of the final DEF"; false)
	@echo "bump-sources-check: the configuration's feed points are those of the final DEF"

define ir_shift
ir-shifts: ir-shift-$(word 1,$(subst :, ,$(1)))
.PHONY: ir-shift-$(word 1,$(subst :, ,$(1)))
ir-shift-$(word 1,$(subst :, ,$(1))): bump-sources-check
	$(SIGNOFF_BUILD_CHECK)
	python3 flow/bump_sources.py $(BUILD)/syg_top/final.def --shift-x $(word 2,$(subst :, ,$(1))) --shift-y $(word 3,$(subst :, ,$(1))) > $(IR_SHIFT_DIR)/$(word 1,$(subst :, ,$(1))).sources
	python3 flow/ir_shift_config.py signoff/syg_top.toml $(IR_SHIFT_DIR)/$(word 1,$(subst :, ,$(1))).sources > $(IR_SHIFT_DIR)/syg_top_$(word 1,$(subst :, ,$(1))).toml
	$$(SIGNOFF) run $(IR_SHIFT_DIR)/syg_top_$(word 1,$(subst :, ,$(1))).toml --only power,ir -j 2 --out $(SIGNOFF_RUNS)/syg_top.ir.$(word 1,$(subst :, ,$(1))) > $(IR_SHIFT_DIR)/$(word 1,$(subst :, ,$(1))).log 2>&1; \
	  status=$$$$?; tail -3 $(IR_SHIFT_DIR)/$(word 1,$(subst :, ,$(1))).log; exit $$$$status
endef
$(foreach shift,$(IR_SHIFTS),$(eval $(call ir_shift,$(shift))))

# Worst slack of each port group in every mode at SS and FF, from a level's final layout
# Each corner is timed in a session of its own: make port-slack-syg_top, make port-slack-syg_bank.
.PHONY: port-slack-syg_bank port-slack-syg_top
port-slack-syg_bank port-slack-syg_top: port-slack-%:
	rm -f $(BUILD)/$*/port_slack.txt $(BUILD)/$*/port_slack_ss.txt $(BUILD)/$*/port_slack_ff.txt
	for corner in ss ff; do \
	  $(call BACKEND_ENV,$*) FLOW_CORNER=$$corner $(PNR_RUN) tests/port_slack.tcl > $(BUILD)/$*/port_slack_$$corner.log 2>&1 || (tail -20 $(BUILD)/$*/port_slack_$$corner.log; exit 1) || exit 1; \
	done
	cat $(BUILD)/$*/port_slack_ss.txt $(BUILD)/$*/port_slack_ff.txt > $(BUILD)/$*/port_slack.txt
	cat $(BUILD)/$*/port_slack.txt
