# Layout flow: synthesis, floorplan and placement of both levels, checks

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
STAMP := flow/stamp.sh
STAGES := floorplan macros pins taps power scan place stitch
BANK_RTL = $(sort $(wildcard rtl/common/*.sv rtl/bank/*.sv))
TOP_RTL = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) rtl/bank/syg_bank.sv
RTL_syg_bank = $(BANK_RTL)
RTL_syg_top = $(TOP_RTL)
SHORT_syg_bank := bank
SHORT_syg_top := top

.PHONY: synth place synth-bank synth-top place-bank place-top check-floorplan check-floorplan-top check-floorplan-fails check-floorplan-top-fails equiv-bank FORCE
FORCE:

synth: synth-bank synth-top
place: place-bank place-top

# Synthesis of one level
define synthesis
synth-$(SHORT_$(1)): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/synth.stamp: FORCE
	@$(STAMP) $$@ tools/synth.tcl tools/tools.mk constraints/$(1).sdc constraints/$(1)_func.sdc $(RTL_$(1))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@echo "synthesis: $(1)"
	$(SYNTH_RUN) $(1) $(BUILD)/$(1) constraints/$(1)_func.sdc $(THREADS) $(RTL_$(1)) > $(BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth.log; false)
	python3 flow/cell_report.py $(1) $(BUILD)/$(1)/synth.v > $(BUILD)/$(1)/cell_report.txt
	@cat $(BUILD)/$(1)/cell_report.txt
endef
$(foreach level,syg_bank syg_top,$(eval $(call synthesis,$(level))))

# Layout stages of one level, each redone when its script, settings or the stage before it change
# $(1) level, $(2) stage, $(3) number, $(4) stamp of the stage before, $(5) files that must exist first
define stage
$(SHORT_$(1))-$(2): $(BUILD)/$(1)/$(3)_$(2).odb

$(BUILD)/$(1)/$(3)_$(2).stamp: $(5) FORCE
	@$(STAMP) $$@ $(4) flow/$(2).tcl flow/views.tcl flow/settings_$(1).tcl constraints/$(1).sdc $(EXTRA_$(1)) $(PNR_SETTINGS)

$(BUILD)/$(1)/$(3)_$(2).odb: $(BUILD)/$(1)/$(3)_$(2).stamp
	@echo "layout: $(1) $(2)"
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_PARTITION=$(BUILD)/syg_bank/abstract FLOW_PNR_SETTINGS="$(PNR_SETTINGS)" $(PNR_RUN) flow/$(2).tcl > $(BUILD)/$(1)/$(3)_$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(3)_$(2).log; false)
endef

# The top follows the content of the partition's views, placed or routed, whichever was written last
EXTRA_syg_bank :=
EXTRA_syg_top = flow/power_grid_top.tcl $(BUILD)/syg_bank/abstract/syg_bank.lef $(BUILD)/syg_bank/abstract/syg_bank_ss.lib \
  $(BUILD)/views/fakeregfile_128x64.lef

# Register file view with its supply bars trimmed
# The kit's view starts the M4 supply bars 0.024 um from the signal pins, inside M4's 0.072 um wide-metal
# spacing, while the M4 obstruction starts at 0.100 um. No pin can then be entered without a spacing
# error. The derived view starts the bars at 0.100 um, flush with the obstruction, and changes nothing
# else. It is made in the build folder at run time and read by layout and sign-off alike.
$(BUILD)/views/fakeregfile_128x64.lef: $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	sed 's/RECT 0.048 \([0-9.]*\) 8.312 /RECT 0.100 \1 8.312 /' $< > $@
	@test "$$(grep -c 'RECT 0.100 [0-9.]* 8.312 ' $@)" -eq 88 || (echo "register file view: expected 88 trimmed bars"; false)
define level_stages
$(call stage,$(1),floorplan,1,$(BUILD)/$(1)/synth.stamp,$(BUILD)/$(1)/synth.v $(if $(filter syg_top,$(1)),$(BUILD)/syg_bank/abstract/syg_bank.lef $(BUILD)/views/fakeregfile_128x64.lef))
$(call stage,$(1),macros,2,$(BUILD)/$(1)/1_floorplan.stamp,$(BUILD)/$(1)/1_floorplan.odb)
$(call stage,$(1),pins,3,$(BUILD)/$(1)/2_macros.stamp,$(BUILD)/$(1)/2_macros.odb)
$(call stage,$(1),taps,4,$(BUILD)/$(1)/3_pins.stamp,$(BUILD)/$(1)/3_pins.odb)
$(call stage,$(1),power,5,$(BUILD)/$(1)/4_taps.stamp,$(BUILD)/$(1)/4_taps.odb)
$(call stage,$(1),scan,6,$(BUILD)/$(1)/5_power.stamp,$(BUILD)/$(1)/5_power.odb)
$(call stage,$(1),place,7,$(BUILD)/$(1)/6_scan.stamp,$(BUILD)/$(1)/6_scan.odb)
$(call stage,$(1),stitch,8,$(BUILD)/$(1)/7_place.stamp,$(BUILD)/$(1)/7_place.odb)
endef
$(foreach level,syg_bank syg_top,$(eval $(call level_stages,$(level))))

# Partition views for the top
$(BUILD)/syg_bank/abstract.stamp: $(BUILD)/syg_bank/8_stitch.odb FORCE
	@$(STAMP) $@ $(BUILD)/syg_bank/8_stitch.stamp flow/abstract.tcl flow/views.tcl constraints/syg_bank.sdc constraints/syg_bank_views.sdc

$(BUILD)/syg_bank/abstract/syg_bank.lef: $(BUILD)/syg_bank/abstract.stamp
	@echo "layout: syg_bank abstract"
	FLOW_LEVEL=syg_bank FLOW_BUILD=$(BUILD)/syg_bank $(PNR_RUN) flow/abstract.tcl > $(BUILD)/syg_bank/abstract.log 2>&1 || (tail -20 $(BUILD)/syg_bank/abstract.log; false)

place-bank: $(BUILD)/syg_bank/8_stitch.odb $(BUILD)/syg_bank/abstract/syg_bank.lef
place-top: $(BUILD)/syg_top/8_stitch.odb

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/syg_bank/8_stitch.odb
	FLOW_LEVEL=syg_bank FLOW_BUILD=$(BUILD)/syg_bank $(PNR_RUN) flow/check_floorplan.tcl

check-floorplan-top: $(BUILD)/syg_top/8_stitch.odb
	FLOW_LEVEL=syg_top FLOW_BUILD=$(BUILD)/syg_top FLOW_PARTITION=$(BUILD)/syg_bank/abstract $(PNR_RUN) flow/check_floorplan.tcl

# The check must fail on a partition and a top broken on purpose
check-floorplan-fails: $(BUILD)/syg_bank/8_stitch.odb
	FLOW_LEVEL=syg_bank FLOW_BUILD=$(BUILD)/syg_bank $(PNR_RUN) flow/break_floorplan.tcl > $(BUILD)/syg_bank/broken.log 2>&1
	@if FLOW_LEVEL=syg_bank FLOW_BUILD=$(BUILD)/syg_bank FLOW_CHECK_DB=$(BUILD)/syg_bank/broken.odb $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD)/syg_bank/broken_check.log 2>&1; \
	then echo "check-floorplan-fails: the check passed a broken partition"; exit 1; \
	else grep "check: FAIL" $(BUILD)/syg_bank/broken_check.log; echo "check-floorplan-fails: the check failed as it must"; fi

check-floorplan-top-fails: $(BUILD)/syg_top/8_stitch.odb
	FLOW_LEVEL=syg_top FLOW_BUILD=$(BUILD)/syg_top FLOW_PARTITION=$(BUILD)/syg_bank/abstract $(PNR_RUN) flow/break_floorplan.tcl > $(BUILD)/syg_top/broken.log 2>&1
	@if FLOW_LEVEL=syg_top FLOW_BUILD=$(BUILD)/syg_top FLOW_PARTITION=$(BUILD)/syg_bank/abstract FLOW_CHECK_DB=$(BUILD)/syg_top/broken.odb $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD)/syg_top/broken_check.log 2>&1; \
	then echo "check-floorplan-top-fails: the check passed a broken top"; exit 1; \
	else grep "check: FAIL" $(BUILD)/syg_top/broken_check.log; echo "check-floorplan-top-fails: the check failed as it must"; fi

# Equivalence of the synthesized and the stitched netlists with the RTL
equiv-bank: $(BUILD)/syg_bank/synth.v $(BUILD)/syg_bank/8_stitch.odb
	$(EQUIV_RUN) syg_bank $(BUILD)/syg_bank synth.v $(BANK_RTL)
	$(EQUIV_RUN) syg_bank $(BUILD)/syg_bank 8_stitch.v $(BANK_RTL)

# Bump plan check: the top's array on the grid's M9 straps passes, and a site under the pitch, a
# pad off the die and release 1.0's sparse straps each fail it
.PHONY: bump-plan
bump-plan:
	@mkdir -p $(BUILD)/bump_plan
	python3 tests/bump_plan_def.py 5.8 1.9 > $(BUILD)/bump_plan/grid.def
	python3 tests/bump_plan_def.py 12.5 1.6 > $(BUILD)/bump_plan/sparse.def
	python3 flow/bump_sources.py $(BUILD)/bump_plan/grid.def --sites > $(BUILD)/bump_plan/sites.txt
	@test "$$(grep -c VDD $(BUILD)/bump_plan/sites.txt) $$(grep -c VSS $(BUILD)/bump_plan/sites.txt)" = "23 22" || (echo "bump-plan: expected 23 VDD and 22 VSS sites"; false)
	@for bad in "grid.def --extra-site 200,35,VSS" "grid.def --extra-site 481.66,10,VSS" "sparse.def"; do \
	  set -- $$bad; file=$$1; shift; \
	  if python3 flow/bump_sources.py $(BUILD)/bump_plan/$$file "$$@" > /dev/null 2> $(BUILD)/bump_plan/bad.log; \
	  then echo "bump-plan: the check passed a bad plan: $$bad"; exit 1; \
	  else echo "bump-plan: failed as it must on $$bad: $$(head -1 $(BUILD)/bump_plan/bad.log)"; fi; \
	done
