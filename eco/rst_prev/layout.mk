# Layout of the rst_prev ECO on release 1.1's routed top

ECO_LEVEL := syg_top_rst_prev
ECO_TOP := $(BUILD)/$(ECO_LEVEL)
ECO_PATCH := $(ECO_BUILD)/patch
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_BUILD)/design/rtl/%,$(TOP_RTL))

.PHONY: synth-eco

# Synthesis of the patched RTL with the frozen script and constraints
synth-eco: $(ECO_TOP)/synth.v

$(ECO_TOP)/synth.stamp: $(ECO_BUILD)/design/.patched FORCE
	@$(STAMP) $@ tools/synth.tcl tools/tools.mk constraints/syg_top.sdc constraints/syg_top_func.sdc $(ECO_TOP_RTL)

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.stamp
	@echo "synthesis: $(ECO_LEVEL)"
	$(SYNTH_RUN) syg_top $(ECO_TOP) constraints/syg_top_func.sdc $(THREADS) $(ECO_TOP_RTL) > $(ECO_TOP)/synth.log 2>&1 || (tail -20 $(ECO_TOP)/synth.log; false)
	python3 flow/cell_report.py $(ECO_LEVEL) $@ > $(ECO_TOP)/cell_report.txt
	@cat $(ECO_TOP)/cell_report.txt

# Patch from the two synthesized netlists
# The release's netlists and layout are read, never remade here: make backend-top builds them first.
ECO_RELEASE := $(BUILD)/syg_top
ECO_PATCH_LEFS = $(KIT_LEFS) $(BLOCK_LEFS_syg_top)
ECO_PATCH_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
ECO_RELEASE_FILES = $(ECO_RELEASE)/synth.v $(ECO_RELEASE)/final.v $(ECO_RELEASE)/12_final.odb $(ECO_RELEASE)/scan_chains.txt

.PHONY: eco-patch eco-layout backend-eco eco-release-check
eco-patch: $(ECO_PATCH)/patch.txt

eco-release-check:
	@for file in $(ECO_RELEASE_FILES); do \
	  test -s $$file || { echo "eco: $$file is missing, so build release 1.1's top first (make backend-top)"; exit 1; }; \
	done

$(ECO_PATCH)/patch.stamp: eco-release-check $(ECO_TOP)/synth.v FORCE
	@$(STAMP) $@ $(ECO_DIR)/patch.py $(ECO_RELEASE)/synth.v $(ECO_RELEASE)/final.v $(ECO_RELEASE)/12_final.stamp $(ECO_TOP)/synth.stamp

$(ECO_PATCH)/patch.txt: $(ECO_PATCH)/patch.stamp $(ECO_TOP)/synth.v
	@echo "eco: patch from $(ECO_RELEASE)/synth.v to $(ECO_TOP)/synth.v"
	python3 $(ECO_DIR)/patch.py --old $(ECO_RELEASE)/synth.v --new $(ECO_TOP)/synth.v --layout $(ECO_RELEASE)/final.v \
	  --lef $(ECO_PATCH_LEFS) --lib $(ECO_PATCH_LIBS) --patch $@ --estimate $(ECO_PATCH)/estimate.txt > $(ECO_PATCH)/patch.log 2>&1 \
	  || (tail -20 $(ECO_PATCH)/patch.log; false)
	@grep -v "^  " $(ECO_PATCH)/patch.log

# Layout stages, each redone when its script, the corners or the stage before it change
ECO_ENV = FLOW_BUILD=$(ECO_TOP) FLOW_LEVEL=syg_top FLOW_PARTITION=$(BUILD)/syg_bank/abstract FLOW_THREADS=$(THREADS) \
  FLOW_ROUTE_THREADS=$(ROUTE_THREADS) FLOW_PNR_SETTINGS="$(PNR_SETTINGS)" ECO_START=$(ECO_RELEASE) ECO_PATCH=$(ECO_PATCH) \
  ECO_PREFIX=eco_rst_prev_

# $(1) script, $(2) database written, $(3) stamp of the stage before, $(4) file read
define eco_stage
$(ECO_TOP)/$(2).stamp: $(4) FORCE
	@$(STAMP) $$@ $(3) $(ECO_DIR)/$(1).tcl $(ECO_DIR)/common.tcl flow/corners.tcl flow/settings_syg_top.tcl \
	  $(wildcard constraints/syg_top_*.sdc) $(PNR_SETTINGS)

$(ECO_TOP)/$(2).odb: $(ECO_TOP)/$(2).stamp
	@echo "eco: $(1)"
	$(ECO_ENV) $(PNR_RUN) $(ECO_DIR)/$(1).tcl > $(ECO_TOP)/$(2).log 2>&1 || (tail -20 $(ECO_TOP)/$(2).log; false)
	@grep "^$(1):" $(ECO_TOP)/$(2).log | tail -12 || true
endef
$(eval $(call eco_stage,patch,1_patch,$(ECO_PATCH)/patch.stamp $(ECO_RELEASE)/12_final.stamp,$(ECO_PATCH)/patch.txt))
$(eval $(call eco_stage,place,2_place,$(ECO_TOP)/1_patch.stamp,$(ECO_TOP)/1_patch.odb))
$(eval $(call eco_stage,repair,3_repair,$(ECO_TOP)/2_place.stamp,$(ECO_TOP)/2_place.odb))
$(eval $(call eco_stage,route,4_route,$(ECO_TOP)/3_repair.stamp,$(ECO_TOP)/3_repair.odb))
$(eval $(call eco_stage,final,12_final,$(ECO_TOP)/4_route.stamp,$(ECO_TOP)/4_route.odb))

# Every register of the final netlist against the new synthesis, by simulation on random patterns
# It runs in seconds, ahead of sign-off's proof. make eco-verify-fails checks that it fails on release
# 1.1's unpatched netlist.
ECO_VERIFY = python3 $(ECO_DIR)/patch.py --old $(ECO_RELEASE)/synth.v --new $(ECO_TOP)/synth.v \
  --lef $(ECO_PATCH_LEFS) --lib $(ECO_PATCH_LIBS) --verify
.PHONY: eco-verify eco-verify-fails
eco-verify: $(ECO_TOP)/12_final.odb
	$(ECO_VERIFY) --layout $(ECO_TOP)/final.v

eco-verify-fails: $(ECO_TOP)/synth.v
	@if $(ECO_VERIFY) --layout $(ECO_RELEASE)/final.v > $(ECO_PATCH)/verify_fails.log 2>&1; \
	then echo "eco-verify-fails: the check passed release 1.1's netlist"; exit 1; \
	else grep "verify:" $(ECO_PATCH)/verify_fails.log | head -3; echo "eco-verify-fails: the check failed as it must"; fi

# Final views of the ECO
# The release's merge takes the level's name for the top cell too, so the ECO gives it syg_top, the
# DEF's own design name, and reads its DEF from the ECO's folder.
BLOCK_LEFS_$(ECO_LEVEL) = $(BLOCK_LEFS_syg_top)
BLOCK_GDS_$(ECO_LEVEL) = $(BLOCK_GDS_syg_top)

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/scan_chains.txt: $(ECO_TOP)/12_final.odb
	@test -s $@ || { echo "eco: $@ was not written"; false; }

$(ECO_TOP)/final.gds: $(ECO_TOP)/12_final.odb flow/merge_gds.py
	@echo "eco: GDS merge of $(ECO_TOP)/final.def"
	MERGE_DESIGN=syg_top MERGE_DEF=$(ECO_TOP)/final.def MERGE_LEFS="$(KIT_LEFS) $(BLOCK_LEFS_$(ECO_LEVEL))" \
	  MERGE_GDS="$(KIT_GDS) $(BLOCK_GDS_$(ECO_LEVEL))" MERGE_ALLOW_EMPTY='^fake(ram|regfile)_' \
	  MERGE_TECHNOLOGY=$(ASAP7)/KLayout/asap7.lyt MERGE_OUT=$@ \
	  $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO_TOP)/merge_final.log 2>&1 || (tail -20 $(ECO_TOP)/merge_final.log; false)

$(ECO_TOP)/$(ECO_LEVEL)_layout.png: $(ECO_TOP)/final.def flow/picture.tcl $(PICTURE_VIEWS_syg_top)
	@echo "picture: $(ECO_LEVEL) layout"
	FLOW_LEVEL=syg_top FLOW_BUILD=$(ECO_TOP) FLOW_PARTITION=$(BUILD)/syg_bank/abstract QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$@ $(PICTURE_RUN) flow/picture.tcl > $(ECO_TOP)/picture_layout.log 2>&1 \
	  || (tail -20 $(ECO_TOP)/picture_layout.log; false)

# Everything the ECO's sign-off reads, from release 1.1's build
eco-layout backend-eco: eco-verify $(ECO_TOP)/final.gds $(ECO_TOP)/$(ECO_LEVEL)_layout.png

# Frozen check's exceptions: the removed cells and the added flops and clock leaf buffers
# make eco-except writes them into the configuration; eco-except-check fails when the committed list is
# not the one that the ECO's own output gives.
ECO_CONFIG := signoff/syg_top_rst_prev.toml
.PHONY: eco-except eco-except-check
eco-except: $(ECO_TOP)/12_final.odb
	python3 $(ECO_DIR)/frozen_except.py $(ECO_TOP)/eco_changes.txt $(ECO_RELEASE)/final.v --write $(ECO_CONFIG)

eco-except-check: $(ECO_TOP)/12_final.odb
	python3 $(ECO_DIR)/frozen_except.py $(ECO_TOP)/eco_changes.txt $(ECO_RELEASE)/final.v --check $(ECO_CONFIG)
