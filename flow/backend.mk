# ===========================================================================
# backend.mk : clock tree, routing, ECO, final views and GDS
# ===========================================================================

BACKEND_SCRIPTS := flow/corners.tcl scripts/scale_spef.py $(SETTINGS)
PYTHON_EXE      ?= python3

.PHONY: cts route eco final views gds routed-picture fill-picture

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(DESIGN).odb flow/cts.tcl $(BACKEND_SCRIPTS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/cts/$(DESIGN).odb $(BUILD)/cts/$(DESIGN).def &: $(BUILD)/cts/inputs.sha256
	$(LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1

cts: $(BUILD)/cts/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb flow/route.tcl $(BACKEND_SCRIPTS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).def &: $(BUILD)/route/inputs.sha256
	$(LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1

route: $(BUILD)/route/$(DESIGN).odb

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(DESIGN).odb flow/eco.tcl $(BACKEND_SCRIPTS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco/$(DESIGN).def &: $(BUILD)/eco/inputs.sha256
	$(LAYOUT) flow/eco.tcl > $(@D)/eco.log 2>&1

eco: $(BUILD)/eco/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Final database and views
# ---------------------------------------------------------------------------

$(BUILD)/final/inputs.sha256: $(BUILD)/eco/$(DESIGN).odb flow/final.tcl $(BACKEND_SCRIPTS) $(SDC_FILES) FORCE
	$(stamp)

FINAL_FILES := $(addprefix $(BUILD)/final/$(DESIGN),.odb .def .v _power.v .lef .spef _slow.spef _fast.spef)

$(FINAL_FILES) &: $(BUILD)/final/inputs.sha256
	$(LAYOUT) flow/final.tcl > $(@D)/final.log 2>&1

# One session for each corner's timing view
$(BUILD)/final/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef
	VIEW_CORNER=$* $(LAYOUT) flow/final.tcl > $(@D)/view_$*.log 2>&1

final: $(FINAL_FILES)

views: $(BUILD)/final/$(DESIGN)_slow.lib $(BUILD)/final/$(DESIGN)_fast.lib $(BUILD)/final/$(DESIGN).lef

# ---------------------------------------------------------------------------
# GDS and picture
# ---------------------------------------------------------------------------

$(BUILD)/final/$(DESIGN)_unfilled.gds: $(BUILD)/final/$(DESIGN).def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top $(DESIGN) --out $@ > $(@D)/merge_gds.log 2>&1

# Chip-level fill stays out of the block, so the block carries its own
KEEPOUT_SIZE := $(shell awk '$$2 == "keepout_size" {print $$3}' flow/settings.tcl)
FILL_THREADS ?= 4

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN)_unfilled.gds scripts/fill_gds.py flow/settings.tcl
	$(PYTHON_EXE) scripts/fill_gds.py --gds $< --top $(DESIGN) --keepout $(KEEPOUT_SIZE) --threads $(FILL_THREADS) --out $@ > $(@D)/fill_gds.log 2>&1

gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

routed-picture: $(BUILD)/final/$(DESIGN).png

# Metal2's wires and fill in a 60 x 40 um window of the east region
$(BUILD)/final/$(DESIGN)_fill.png: $(BUILD)/final/$(DESIGN).gds scripts/fill_picture.py
	$(PYTHON_EXE) scripts/fill_picture.py --gds $< --top $(DESIGN) --out $@ > $(@D)/fill_picture.log 2>&1

fill-picture: $(BUILD)/final/$(DESIGN)_fill.png
