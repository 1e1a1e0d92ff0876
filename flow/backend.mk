# ===========================================================================
# backend.mk : clock tree, routing, ECO, final views and GDS
# ===========================================================================

BACKEND_SCRIPTS := flow/corners.tcl scripts/scale_spef.py $(SETTINGS)
PYTHON_EXE      ?= python3

.PHONY: cts route eco final views gds routed-picture fill-picture fill-timing fill-timing-fault

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(DESIGN).odb flow/cts.tcl $(BACKEND_SCRIPTS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/cts/$(DESIGN).odb $(BUILD)/cts/$(DESIGN).def &: $(BUILD)/cts/inputs.sha256
	$(LAYOUT) flow/cts.tcl $(call logged,$(@D)/cts.log)

cts: $(BUILD)/cts/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb flow/route.tcl $(BACKEND_SCRIPTS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).def &: $(BUILD)/route/inputs.sha256
	$(LAYOUT) flow/route.tcl $(call logged,$(@D)/route.log)

route: $(BUILD)/route/$(DESIGN).odb

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(DESIGN).odb flow/eco.tcl $(BACKEND_SCRIPTS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco/$(DESIGN).def &: $(BUILD)/eco/inputs.sha256
	$(LAYOUT) flow/eco.tcl $(call logged,$(@D)/eco.log)

eco: $(BUILD)/eco/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Final database and views
# ---------------------------------------------------------------------------

$(BUILD)/final/inputs.sha256: $(BUILD)/eco/$(DESIGN).odb flow/final.tcl $(BACKEND_SCRIPTS) $(SDC_FILES) FORCE
	$(stamp)

FINAL_FILES := $(addprefix $(BUILD)/final/$(DESIGN),.odb .def .v _power.v .lef .spef _slow.spef _fast.spef)

$(FINAL_FILES) &: $(BUILD)/final/inputs.sha256
	$(LAYOUT) flow/final.tcl $(call logged,$(@D)/final.log)

# One session for each corner's timing view
$(BUILD)/final/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef
	VIEW_CORNER=$* $(LAYOUT) flow/final.tcl $(call logged,$(@D)/view_$*.log)

final: $(FINAL_FILES)

views: $(BUILD)/final/$(DESIGN)_slow.lib $(BUILD)/final/$(DESIGN)_fast.lib $(BUILD)/final/$(DESIGN).lef

# ---------------------------------------------------------------------------
# GDS and picture
# ---------------------------------------------------------------------------

$(BUILD)/final/$(DESIGN)_unfilled.gds: $(BUILD)/final/$(DESIGN).def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top $(DESIGN) --out $@ > $(@D)/merge_gds.log 2>&1

# Chip-level fill stays out of the block, so the block carries its own. It
# keeps a wider distance from the clock nets and from the nets of the paths
# with less than FILL_CLEAR_SLACK of setup slack at the slow corner
KEEPOUT_SIZE := $(shell awk '$$2 == "keepout_size" {print $$3}' flow/settings.tcl)
FILL_THREADS ?= 4
FILL_CLEAR_SLACK := 0.6

$(BUILD)/final/$(DESIGN)_clear.txt: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef flow/fill_nets.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	FILL_CLEAR_SLACK=$(FILL_CLEAR_SLACK) FILL_CLEAR_OUT=$@ $(LAYOUT) flow/fill_nets.tcl > $(@D)/fill_nets.log 2>&1

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN)_unfilled.gds $(BUILD)/final/$(DESIGN)_clear.txt scripts/fill_gds.py flow/settings.tcl
	$(PYTHON_EXE) scripts/fill_gds.py --gds $< --top $(DESIGN) --keepout $(KEEPOUT_SIZE) --threads $(FILL_THREADS) \
	  --keep-clear $(BUILD)/final/$(DESIGN)_clear.txt --out $@ > $(@D)/fill_gds.log 2>&1

gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1

routed-picture: $(BUILD)/final/$(DESIGN).png

# Metal2's wires and fill in a 60 x 40 um window of the east region
$(BUILD)/final/$(DESIGN)_fill.png: $(BUILD)/final/$(DESIGN).gds scripts/fill_picture.py
	$(PYTHON_EXE) scripts/fill_picture.py --gds $< --top $(DESIGN) --out $@ > $(@D)/fill_picture.log 2>&1

fill-picture: $(BUILD)/final/$(DESIGN)_fill.png

# ---------------------------------------------------------------------------
# Timing with the metal fill
# ---------------------------------------------------------------------------

# The final database with the GDS's metal fill as grounded metal, timed as
# the final stage times it: setup and hold must hold at both corners
$(BUILD)/fill/boxes.txt: $(BUILD)/final/$(DESIGN).gds scripts/fill_boxes.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/fill_boxes.py --gds $< --top $(DESIGN) --out $@ > $(@D)/fill_boxes.log 2>&1

$(BUILD)/fill/$(DESIGN).rpt: $(BUILD)/fill/boxes.txt $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef flow/fill_timing.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)
	FILL_BOXES=$< FILL_DIR=$(@D) $(LAYOUT) flow/fill_timing.tcl > $(@D)/fill_timing.log 2>&1 \
	  || { grep 'FILL TIMING' $(@D)/fill_timing.log; rm -f $@; exit 1; }

fill-timing: $(BUILD)/fill/$(DESIGN).rpt
	@grep '^FILL TIMING PASS' $<

# A fill that keeps only the kit's distance from every wire, as the fill of
# run 41 did, must fail the check
$(BUILD)/fill-fault/$(DESIGN).gds: $(BUILD)/final/$(DESIGN)_unfilled.gds scripts/fill_gds.py flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/fill_gds.py --gds $< --top $(DESIGN) --keepout $(KEEPOUT_SIZE) --threads $(FILL_THREADS) \
	  --out $@ > $(@D)/fill_gds.log 2>&1

fill-timing-fault: $(BUILD)/fill-fault/$(DESIGN).gds $(BUILD)/final/$(DESIGN).odb scripts/fill_boxes.py flow/fill_timing.tcl
	$(PYTHON_EXE) scripts/fill_boxes.py --gds $< --top $(DESIGN) --out $(BUILD)/fill-fault/boxes.txt > $(BUILD)/fill-fault/fill_boxes.log 2>&1
	! FILL_BOXES=$(BUILD)/fill-fault/boxes.txt FILL_DIR=$(BUILD)/fill-fault $(LAYOUT) flow/fill_timing.tcl > $(BUILD)/fill-fault/fill_timing.log 2>&1
	grep -q '^FILL TIMING FAIL setup' $(BUILD)/fill-fault/$(DESIGN).rpt
	@grep '^FILL TIMING FAIL' $(BUILD)/fill-fault/$(DESIGN).rpt
	@echo "the fill timing check refused the fill without cleared wires"
