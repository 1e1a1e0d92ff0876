# ===========================================================================
# eqcheck.mk : equivalence of the netlists with the RTL
# ===========================================================================

EQUIV         := build/equiv
EQUIV_CHECK   := eqcheck
EQUIV_REF     := gatesyn ref --top $(DESIGN)
EQUIV_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis run and last layout stage
EQUIV_SYNTH ?= $(BUILD)/synth
EQUIV_DEF   ?= $(lastword $(wildcard $(foreach stage,place cts route eco final,$(BUILD)/$(stage)/$(DESIGN).def)))

.PHONY: equiv-synth equiv-layout equiv-fault

# ---------------------------------------------------------------------------
# Check folders
# ---------------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level below
define equiv_folder
	rm -rf $(EQUIV)/$(1)
	mkdir -p $(EQUIV)/$(1)/inputs
	$(EQUIV_REF) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(2) -o $(EQUIV)/$(1)/inputs/ref.v \
	  --findings $(EQUIV)/$(1)/inputs/findings.txt $(RTL_FILES) > $(EQUIV)/$(1)/ref.log 2>&1
	{ cat $(3); echo 'liberty_files:'; printf "  - '%s'\n" $(EQUIV_LIBERTY); } > $(EQUIV)/$(1)/job.yaml
endef

define equiv_run
	cd "$$(realpath $(EQUIV)/$(1))" && { $(EQUIV_CHECK) --config job.yaml > check.log 2>&1 || { tail -n 4 check.log; exit 1; }; }
	@grep -h 'Verdict' $(EQUIV)/$(1)/check.log
endef

# ---------------------------------------------------------------------------
# Synthesized netlist
# ---------------------------------------------------------------------------

equiv-synth: $(EQUIV_SYNTH)/xpic_synth.v $(RTL_FILES) tools/eqcheck_synth.yaml
	$(call equiv_folder,synth,,tools/eqcheck_synth.yaml)
	cp $(EQUIV_SYNTH)/xpic_synth.v $(EQUIV)/synth/inputs/netlist.v
	cp -r $(EQUIV_SYNTH)/stages $(EQUIV)/synth/inputs/stages
	$(call equiv_run,synth)

# ---------------------------------------------------------------------------
# Layout netlist
# ---------------------------------------------------------------------------

equiv-layout: $(EQUIV_DEF) $(RTL_FILES) tools/eqcheck_layout.yaml tools/eqcheck_netlist.tcl
	@test -n "$(EQUIV_DEF)" || { echo "no layout stage has written $(DESIGN).def"; exit 1; }
	@echo "layout netlist from $(EQUIV_DEF)"
	$(call equiv_folder,layout,--remove-port scan_out,tools/eqcheck_layout.yaml)
	EQUIV_DEF=$(EQUIV_DEF) EQUIV_NETLIST=$(EQUIV)/layout/inputs/netlist.v \
	  $(LAYOUT) tools/eqcheck_netlist.tcl > $(EQUIV)/layout/netlist.log 2>&1
	$(call equiv_run,layout)

# ---------------------------------------------------------------------------
# Fault
# ---------------------------------------------------------------------------

# The check must refuse, with a difference and not an open end, a copy of the
# synthesized netlist whose OR gate before ahb_hresp is an AND gate
equiv-fault: $(EQUIV_SYNTH)/xpic_synth.v $(RTL_FILES) tools/eqcheck_synth.yaml
	$(call equiv_folder,fault,,tools/eqcheck_synth.yaml)
	awk 'previous ~ /^ *sg13g2_or2_1 / && /\.X\(ahb_hresp\)/ { sub(/sg13g2_or2_1/, "sg13g2_and2_1", previous); changed = 1 } \
	  NR > 1 { print previous } { previous = $$0 } END { print previous; exit !changed }' \
	  $(EQUIV_SYNTH)/xpic_synth.v > $(EQUIV)/fault/inputs/netlist.v \
	  || { echo "no sg13g2_or2_1 drives ahb_hresp"; exit 1; }
	cp -r $(EQUIV_SYNTH)/stages $(EQUIV)/fault/inputs/stages
	cd "$$(realpath $(EQUIV)/fault)" && { $(EQUIV_CHECK) --config job.yaml > check.log 2>&1; echo $$? > status; }
	@grep -h 'Verdict' $(EQUIV)/fault/check.log
	test "$$(cat $(EQUIV)/fault/status)" = 1
	grep -q 'Found difference for PO: ahb_hresp' $(EQUIV)/fault/check.log
	@echo "the equivalence check refused the netlist with an AND gate before ahb_hresp"
