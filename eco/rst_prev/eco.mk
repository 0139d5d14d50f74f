# Release 1.2's functional ECO on release 1.1's routed top: CNT_RST_PREV and ID 0x5359_4702
#
# The patches in eco/rst_prev/ apply to copies of rtl/ and tb/ under the build folder, never to the
# committed sources, so that make still rebuilds release 1.1 unchanged. The RTL copy and the bench
# copy are made apart, so that a change to the bench leaves the patched RTL and its netlist alone.

ECO_DIR := eco/rst_prev
ECO_BUILD := $(BUILD)/eco_rst_prev
ECO_RTL_PATCHES := $(ECO_DIR)/rtl.patch
ECO_BENCH_PATCHES := $(wildcard $(ECO_DIR)/model.patch $(ECO_DIR)/tb.patch)
ECO_RTL_ORIGINALS := $(sort $(wildcard rtl/*/*.sv))
ECO_BENCH_ORIGINALS := $(sort $(wildcard tb/*.sv tb/models/*.sv tb/models/cells/*.sv))

.PHONY: eco-src eco-rtl eco-bench-src

# Patched copy of a tree, redone when a patch or a source changes
# $(1) name of the copy, $(2) folder copied, $(3) patches, $(4) sources
define eco_copy
$(ECO_BUILD)/$(1).stamp: FORCE
	@$(STAMP) $$@ $(3) $(4)

$(ECO_BUILD)/$(1)/.patched: $(ECO_BUILD)/$(1).stamp
	rm -rf $(ECO_BUILD)/$(1)
	mkdir -p $(ECO_BUILD)/$(1)
	cp -r $(2) $(ECO_BUILD)/$(1)/
	for patch in $(3); do \
	  patch -d $(ECO_BUILD)/$(1) -p1 --no-backup-if-mismatch --quiet < $$$$patch || exit 1; \
	done
	touch $$@
endef
$(eval $(call eco_copy,design,rtl,$(ECO_RTL_PATCHES),$(ECO_RTL_ORIGINALS)))
$(eval $(call eco_copy,bench,tb,$(ECO_BENCH_PATCHES),$(ECO_BENCH_ORIGINALS)))

eco-rtl: $(ECO_BUILD)/design/.patched
eco-bench-src: $(ECO_BUILD)/bench/.patched
eco-src: eco-rtl eco-bench-src

# Further parts of the ECO, each beside its own files
-include $(ECO_DIR)/bench.mk
-include $(ECO_DIR)/layout.mk
-include $(ECO_DIR)/downstream.mk
-include $(ECO_DIR)/wrong.mk

# Sign-off of the ECO's layout, and of its RTL and bench alone
.PHONY: signoff-eco signoff-bench-eco
signoff-eco: eco-src backend-eco
	$(SIGNOFF_BUILD_CHECK)
	$(SIGNOFF) run signoff/syg_top_rst_prev.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_RUNS)/syg_top_rst_prev

signoff-bench-eco: eco-src
	$(SIGNOFF) run signoff/syg_top_rst_prev.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/syg_top_rst_prev.bench

# Time borrowed at the ECO's partition-exit latches and slack by endpoint class, as make exit-borrow
.PHONY: eco-exit-borrow
eco-exit-borrow:
	rm -f $(BUILD)/syg_top_rst_prev/exit_borrow.txt $(BUILD)/syg_top_rst_prev/exit_borrow_ss.txt $(BUILD)/syg_top_rst_prev/exit_borrow_ff.txt
	for corner in ss ff; do \
	  $(call BACKEND_ENV,syg_top) FLOW_BUILD=$(BUILD)/syg_top_rst_prev FLOW_CORNER=$$corner $(PNR_RUN) tests/exit_borrow.tcl > $(BUILD)/syg_top_rst_prev/exit_borrow_$$corner.log 2>&1 || (tail -20 $(BUILD)/syg_top_rst_prev/exit_borrow_$$corner.log; exit 1) || exit 1; \
	done
	@grep -h '^exit:' $(BUILD)/syg_top_rst_prev/exit_borrow_ss.log $(BUILD)/syg_top_rst_prev/exit_borrow_ff.log
	cat $(BUILD)/syg_top_rst_prev/exit_borrow_ss.txt $(BUILD)/syg_top_rst_prev/exit_borrow_ff.txt > $(BUILD)/syg_top_rst_prev/exit_borrow.txt

# The ECO's layout picture with its added cells in red
.PHONY: eco-picture
eco-picture: $(BUILD)/syg_top_rst_prev/syg_top_rst_prev_added.png

$(BUILD)/syg_top_rst_prev/syg_top_rst_prev_added.png: $(BUILD)/syg_top_rst_prev/syg_top_rst_prev_layout.png $(ECO_DIR)/picture.tcl
	@echo "picture: syg_top_rst_prev added cells"
	FLOW_BUILD=$(BUILD)/syg_top_rst_prev FLOW_PARTITION=$(BUILD)/syg_bank/abstract QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$@ \
	  FLOW_BASE_PICTURE=$< $(PICTURE_RUN) $(ECO_DIR)/picture.tcl > $(BUILD)/syg_top_rst_prev/picture_added.log 2>&1 \
	  || (tail -20 $(BUILD)/syg_top_rst_prev/picture_added.log; false)
	@grep "^picture:" $(BUILD)/syg_top_rst_prev/picture_added.log

# Cells of release 1.1's top by stage and kind, from its stage databases (runs/eco_rst_prev.rst)
.PHONY: cell-origin
cell-origin:
	FLOW_BUILD=$(BUILD)/syg_top $(PNR_RUN) flow/cell_origin.tcl
