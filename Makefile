# ===========================================================================
# Makefile : xpic block, built stage by stage
# ===========================================================================

DESIGN    := xpic
BUILD     := build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

SDC_FILES := sdc/xpic_func.sdc sdc/xpic_shift.sdc sdc/xpic_common.tcl sdc/xpic_crossings.tcl
SETTINGS  := flow/settings.tcl tools/tools.mk

.PHONY: all synth floorplan scan pdn place early check-floorplan check-floorplan-broken picture clean FORCE
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and is rewritten only when
# one of them changes, so a stage is redone for new content, never for a
# newer date alone
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage writes its log to a file. When the stage fails, the log's last
# lines and the free space of the build folder are printed too, so that a
# failure on a machine with no access to the build can still be read.
logged = > $(1) 2>&1 || { status=$$?; echo "stage failed (exit $$status); last lines of $(1):"; \
  tail -n 40 $(1); df -Ph $(dir $(1)) | tail -n 1 | awk '{print "free space in the build folder: " $$4}'; exit $$status; }

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(BUILD)/synth/inputs.sha256: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/units.awk tools/tools.mk FORCE
	$(stamp)

$(BUILD)/synth/xpic_synth.v: $(BUILD)/synth/inputs.sha256
	$(SYNTH) flat $(@D) $(RTL_FILES) $(call logged,$(@D)/synth.log)

$(BUILD)/synth/units.rpt: $(BUILD)/synth/inputs.sha256
	@mkdir -p $(@D)/units
	$(SYNTH) units $(@D)/units $(RTL_FILES) $(call logged,$(@D)/units/synth.log)
	$(UNIT_COUNT) $(@D)/units/xpic_units.v > $@

synth: $(BUILD)/synth/xpic_synth.v $(BUILD)/synth/units.rpt

# ---------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ---------------------------------------------------------------------------

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/xpic_synth.v flow/floorplan.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/floorplan/$(DESIGN).def &: $(BUILD)/floorplan/inputs.sha256
	$(LAYOUT) flow/floorplan.tcl $(call logged,$(@D)/floorplan.log)

$(BUILD)/scan/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb flow/scan_swap.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD)/scan/$(DESIGN).odb $(BUILD)/scan/$(DESIGN).def &: $(BUILD)/scan/inputs.sha256
	$(LAYOUT) flow/scan_swap.tcl $(call logged,$(@D)/scan_swap.log)

$(BUILD)/pdn/inputs.sha256: $(BUILD)/scan/$(DESIGN).odb flow/pdn.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD)/pdn/$(DESIGN).odb $(BUILD)/pdn/$(DESIGN).def &: $(BUILD)/pdn/inputs.sha256
	$(LAYOUT) flow/pdn.tcl $(call logged,$(@D)/pdn.log)

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/$(DESIGN).odb flow/place.tcl flow/scan_stitch.tcl $(SDC_FILES) $(SETTINGS) FORCE
	$(stamp)

$(BUILD)/place/$(DESIGN).odb $(BUILD)/place/$(DESIGN).def &: $(BUILD)/place/inputs.sha256
	$(LAYOUT) flow/place.tcl $(call logged,$(@D)/place.log)

place: $(BUILD)/place/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

early: $(BUILD)/place/$(DESIGN).def
	$(SIGNOFF) run signoff/xpic.toml --early $< --out build/signoff-early

check-floorplan: $(BUILD)/pdn/$(DESIGN).def $(BUILD)/place/$(DESIGN).def
	python3 scripts/check_floorplan.py --start --settings flow/settings.tcl $(BUILD)/pdn/$(DESIGN).def
	python3 scripts/check_floorplan.py --chains --settings flow/settings.tcl $(BUILD)/place/$(DESIGN).def

# The check must refuse a copy of the placed block with one macro turned R90
# and in_valid moved to the east edge
check-floorplan-broken: $(BUILD)/place/$(DESIGN).def
	@mkdir -p $(BUILD)/check
	width=$$(awk '/^DIEAREA/ {print $$7}' $<); \
	sed -e '0,/RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED/s/\(RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 E ;/' \
	    -e "/^ *- in_valid + NET/,/FIXED/s/FIXED ( [0-9]* /FIXED ( $$width /" $< > $(BUILD)/check/broken.def
	! python3 scripts/check_floorplan.py --chains --settings flow/settings.tcl $(BUILD)/check/broken.def > $(BUILD)/check/broken.log 2>&1
	grep -q 'orientation E' $(BUILD)/check/broken.log
	grep -q 'in_valid is on the east edge' $(BUILD)/check/broken.log
	@echo "the floorplan check refused the broken copy"

# ---------------------------------------------------------------------------
# Picture and cleaning
# ---------------------------------------------------------------------------

$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

picture: $(BUILD)/place/$(DESIGN).png

clean:
	rm -rf $(BUILD) build/signoff-early

# ---------------------------------------------------------------------------
# Back end
# ---------------------------------------------------------------------------

include flow/backend.mk

# ---------------------------------------------------------------------------
# Function and continuous integration
# ---------------------------------------------------------------------------

.PHONY: model-test bench ci

model-test:
	python3 -m unittest tests.test_model

bench:
	$(SIGNOFF) run signoff/xpic.toml --only lock,design,bench -j $(THREADS) --out build/signoff-bench

CI_CHECKS := lock,design,bench,coverage,mutants

check-route: $(BUILD)/route/$(DESIGN).odb
	python3 scripts/check_route.py $(BUILD)/route/$(DESIGN).rpt

# The check must refuse a report with router violations or unlisted overflow
check-route-broken: $(BUILD)/route/$(DESIGN).odb
	@mkdir -p $(BUILD)/check
	sed -e 's/^router violations .*/router violations                   3/' $(BUILD)/route/$(DESIGN).rpt > $(BUILD)/check/route_broken.rpt
	! python3 scripts/check_route.py $(BUILD)/check/route_broken.rpt
	sed -e 's/^global overflow .*/global overflow                     2/' $(BUILD)/route/$(DESIGN).rpt > $(BUILD)/check/route_overflow.rpt
	! python3 scripts/check_route.py --pending /dev/null $(BUILD)/check/route_overflow.rpt
	@echo "the route check refused the broken reports"

ci: model-test
	$(MAKE) unit unit-mutant
	$(SIGNOFF) run signoff/xpic.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff-ci
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-broken
	$(MAKE) route
	$(MAKE) check-route check-route-broken
	$(MAKE) equiv-layout
include tools/checks.mk
include tools/eqcheck.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

.PHONY: signoff

# Every stage to GDS, the sign-off command, then the project's own checks,
# timing with the metal fill among them.
# The own checks run after a failed verdict too, and the target then fails.
SIGNOFF_FLAGS ?=

signoff: final views gds
	@mkdir -p build/signoff
	{ $(SIGNOFF) run signoff/xpic.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/xpic; echo $$? > build/signoff/xpic.status; } 2>&1 | tee build/signoff/xpic.log
	$(MAKE) check-floorplan check-route checks xcheck-netlist fill-timing fill-timing-fault
	@status=$$(cat build/signoff/xpic.status); verdict=$$(tail -n 1 build/signoff/xpic.log); \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) echo "sign-off verdict is not SIGNOFF PASS (exit status $$status): $$verdict"; exit 1;; esac
include flow/notes.mk
include flow/handoff.mk
