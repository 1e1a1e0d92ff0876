# ===========================================================================
# handoff.mk : views for chip integration and their cross-check
# ===========================================================================

HANDOFF         := $(BUILD)/handoff
FINAL           := $(BUILD)/final
VIEWS_CHECK     := build/views-check
HANDOFF_THREADS := 4
HANDOFF_STAGES  := synth floorplan scan pdn place cts route eco final
KEEPOUT         := $(shell awk '$$2 == "keepout_size" {print $$3}' flow/settings.tcl)

FINAL_INPUTS    := $(addprefix $(FINAL)/$(DESIGN),.odb .def .lef .v _power.v .spef _slow.spef _fast.spef .gds)
HANDOFF_COPIES  := $(addprefix $(HANDOFF)/$(DESIGN),.gds .v _power.v _slow.spef _fast.spef)
HANDOFF_VIEWS   := $(HANDOFF_COPIES) $(HANDOFF)/$(DESIGN)_typical.spef $(HANDOFF)/$(DESIGN).lef \
                   $(addprefix $(HANDOFF)/$(DESIGN)_,func.sdc shift.sdc slow.lib fast.lib)
HANDOFF_READS   := $(addprefix $(HANDOFF)/log/read_,func_slow.log func_fast.log shift_slow.log shift_fast.log)

.PHONY: handoff handoff-sdc-broken check-views check-views-broken

handoff: $(HANDOFF)/MANIFEST

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------

# The hand-off takes the final database as it stands and rebuilds no stage,
# so it refuses a database whose stage inputs have changed since. Its stamp
# holds the hashes of the files it reads.
$(HANDOFF)/final.sha256: FORCE
	@for stage in $(HANDOFF_STAGES); do \
	  sha256sum --check --quiet $(BUILD)/$$stage/inputs.sha256 || \
	    { echo "the $$stage stage is out of date; run make final views gds first"; exit 1; }; \
	done
	@mkdir -p $(@D)/log
	@sha256sum $(FINAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------------
# Layout, netlists and parasitics
# ---------------------------------------------------------------------------

# The GDS is the merged one that the gds target wrote, taken as it stands
$(HANDOFF_COPIES): $(HANDOFF)/%: $(HANDOFF)/final.sha256
	cp $(FINAL)/$* $@

$(HANDOFF)/$(DESIGN)_typical.spef: $(HANDOFF)/final.sha256
	cp $(FINAL)/$(DESIGN).spef $@

# TopMetal2 is left to the chip, so it gets no obstruction
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/final.sha256 scripts/abstract_lef.py
	python3 scripts/abstract_lef.py --lef $(FINAL)/$(DESIGN).lef --def $(FINAL)/$(DESIGN).def \
	  --layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --out $@ > $(@D)/log/lef.log 2>&1

# ---------------------------------------------------------------------------
# Constraints and timing views
# ---------------------------------------------------------------------------

HANDOFF_SCRIPTS := flow/handoff.tcl flow/corners.tcl $(SETTINGS)

$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF)/final.sha256 $(HANDOFF_SCRIPTS) $(SDC_FILES)
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_MODE=$* $(LAYOUT) flow/handoff.tcl > $(@D)/log/sdc_$*.log 2>&1

# One session for each corner's view, from the resolved functional constraints
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_SCRIPTS)
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$* $(LAYOUT) flow/handoff.tcl > $(@D)/log/view_$*.log 2>&1

# Each mode's constraints in a fresh session on the netlist, the kit's
# Liberty and the SPEF of one corner. Any warning fails, an unmatched name
# among them.
define read_constraints
HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) CHECK_SETUP_REPORT=$(4) \
	  $(LAYOUT) flow/handoff_sdc.tcl
endef

$(HANDOFF)/log/read_%.log: $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
                           $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_slow.spef $(HANDOFF)/$(DESIGN)_fast.spef \
                           flow/handoff_sdc.tcl
	$(call read_constraints,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(HANDOFF)/$(DESIGN)_$(word 1,$(subst _, ,$*)).sdc,$(@D)/check_setup_$*.rpt) > $@.new 2>&1
	! grep -i 'warning\|error' $@.new
	mv $@.new $@

# The read must refuse a copy of the functional constraints in which one
# crossing bound names a pin that the netlist does not have
handoff-sdc-broken: $(HANDOFF)/log/read_func_slow.log
	@mkdir -p $(VIEWS_CHECK)/broken
	sed -e 's|u_status_sync.stage1\[0\]\$$_DFF_PN0_/D|u_status_sync.stage1[0]$$_DFF_PN0_/DX|' \
	  $(HANDOFF)/$(DESIGN)_func.sdc > $(VIEWS_CHECK)/broken/$(DESIGN)_func.sdc
	if $(call read_constraints,func,slow,$(VIEWS_CHECK)/broken/$(DESIGN)_func.sdc,$(VIEWS_CHECK)/broken/check_setup.rpt) \
	  > $(VIEWS_CHECK)/broken/read_func_slow.log 2>&1 && \
	  ! grep -qi 'warning\|error' $(VIEWS_CHECK)/broken/read_func_slow.log; then exit 1; fi
	grep -q "pin 'u_status_sync.stage1\[0\]\$$_DFF_PN0_/DX' not found" $(VIEWS_CHECK)/broken/read_func_slow.log
	@echo "the constraints read refused the broken copy"

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_READS)
	{ echo "commit $$(git rev-parse HEAD)"; \
	  if [ -n "$$(git status --porcelain)" ]; then \
	    echo "built from a tree that differs from the commit in:"; git status --porcelain | sed 's/^/  /'; \
	  fi; \
	  echo; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST ! -name '*.new' | sed 's|^\./||' | sort | xargs sha256sum; \
	} > $@.new
	mv $@.new $@
	@echo "hand-off views in $(HANDOFF), listed in $@"

# ---------------------------------------------------------------------------
# Views against each other and flat timing
# ---------------------------------------------------------------------------

# The views are held to 20 ps or 3% of the flat time, whichever is larger.
# 20 ps is about one small buffer at the fast corner, and 3% keeps a view's
# error well inside the 5% derate that the chip applies to it.
VIEWS_TOLERANCE := --tolerance-ps 20 --tolerance-pct 3

$(VIEWS_CHECK)/flat_%.txt: $(HANDOFF)/final.sha256 flow/views_timing.tcl flow/corners.tcl $(SETTINGS) $(SDC_FILES)
	@mkdir -p $(@D)
	HANDOFF_THREADS=$(HANDOFF_THREADS) VIEW_CORNER=$* FLAT_TIMING=$@.new $(LAYOUT) flow/views_timing.tcl > $(@D)/flat_$*.log 2>&1
	mv $@.new $@

define check_views
python3 scripts/check_views.py --spec doc/interface.rst --keepout $(KEEPOUT) $(VIEWS_TOLERANCE) \
	  --lef $(1)/$(DESIGN).lef --netlist $(1)/$(DESIGN).v --power-netlist $(1)/$(DESIGN)_power.v \
	  --liberty slow=$(1)/$(DESIGN)_slow.lib --liberty fast=$(1)/$(DESIGN)_fast.lib \
	  --flat slow=$(VIEWS_CHECK)/flat_slow.txt --flat fast=$(VIEWS_CHECK)/flat_fast.txt
endef

check-views: $(HANDOFF)/MANIFEST $(VIEWS_CHECK)/flat_slow.txt $(VIEWS_CHECK)/flat_fast.txt scripts/check_views.py
	$(call check_views,$(HANDOFF)) --report $(VIEWS_CHECK)/views.rpt

# The check must refuse a copy of the views whose LEF has lost irq and whose
# slow Liberty puts the clock-to-output of out_sosf near 10 ns
check-views-broken: $(HANDOFF)/MANIFEST $(VIEWS_CHECK)/flat_slow.txt $(VIEWS_CHECK)/flat_fast.txt scripts/check_views.py
	@mkdir -p $(VIEWS_CHECK)/broken
	cp $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_power.v $(HANDOFF)/$(DESIGN)_fast.lib $(VIEWS_CHECK)/broken/
	sed -e '/^  PIN irq$$/,/^  END irq$$/d' $(HANDOFF)/$(DESIGN).lef > $(VIEWS_CHECK)/broken/$(DESIGN).lef
	sed -e '/pin("out_sosf")/,/^    }$$/s/^ values("[-0-9.]*,/ values("9.9,/' $(HANDOFF)/$(DESIGN)_slow.lib \
	  > $(VIEWS_CHECK)/broken/$(DESIGN)_slow.lib
	! $(call check_views,$(VIEWS_CHECK)/broken) --report $(VIEWS_CHECK)/broken.rpt > $(VIEWS_CHECK)/broken.log 2>&1
	grep -q 'xpic.lef: no port irq' $(VIEWS_CHECK)/broken.log
	grep -q 'slow: out_sosf late (rise) view' $(VIEWS_CHECK)/broken.log
	@echo "the views check refused the broken copy"
