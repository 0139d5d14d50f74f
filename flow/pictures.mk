# Floorplan and density pictures

OPENROAD ?= openroad
PICTURE_ENV = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_PARTITION=$(BUILD)/syg_bank/abstract QT_QPA_PLATFORM=offscreen
PICTURE_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: pictures
pictures: $(BUILD)/syg_bank/syg_bank_layout.png $(BUILD)/syg_top/syg_top_layout.png $(BUILD)/syg_top/syg_top_density.png

# The top's pictures read the partition's view but do not follow it, because its own rule would start the
# partition's layout again. The top's final DEF is always written after that view.
PICTURE_VIEWS_syg_bank =
PICTURE_VIEWS_syg_top = $(BUILD)/views/fakeregfile_128x64.lef

# Layout picture of a level
define layout_picture
$(BUILD)/$(1)/$(1)_layout.png: $(BUILD)/$(1)/final.def flow/picture.tcl $(PICTURE_VIEWS_$(1))
	@echo "picture: $(1) layout"
	$(call PICTURE_ENV,$(1)) FLOW_PICTURE=$$@ $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$(1)/picture_layout.log 2>&1 || (tail -20 $(BUILD)/$(1)/picture_layout.log; false)
	@grep "^picture:" $(BUILD)/$(1)/picture_layout.log
endef
$(foreach level,syg_bank syg_top,$(eval $(call layout_picture,$(level))))

# Cell density of the top's band
$(BUILD)/syg_top/syg_top_density.png: $(BUILD)/syg_top/final.def flow/picture_density.tcl flow/settings_syg_top.tcl $(PICTURE_VIEWS_syg_top)
	@echo "picture: syg_top density"
	$(call PICTURE_ENV,syg_top) FLOW_PICTURE=$@ $(PICTURE_RUN) flow/picture_density.tcl > $(BUILD)/syg_top/picture_density.log 2>&1 || (tail -20 $(BUILD)/syg_top/picture_density.log; false)
	@grep "^density:\|^picture:" $(BUILD)/syg_top/picture_density.log
