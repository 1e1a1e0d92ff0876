# ===========================================================================
# checks.mk : the project's own checks beside sign-off
# ===========================================================================

CHECKS := $(BUILD)/checks
KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO  := RM_IHPSG13_1P_256x48_c2_bm_bist

.PHONY: xcheck xcheck-netlist xcheck-fault scan-sim scan-sim-fault loop-slack loop-slack-fault \
        bench-figures bench-figures-fault checks checks-fault

checks: xcheck scan-sim loop-slack bench-figures
checks-fault: xcheck-fault scan-sim-fault loop-slack-fault bench-figures-fault

# ---------------------------------------------------------------------------
# Simulator and models
# ---------------------------------------------------------------------------

# The kit's own models, used in place. The SRAM model holds its behavioral
# core only under FUNCTIONAL.
KIT_MODELS := $(KIT)/sg13g2_sram/verilog/$(MACRO).v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

SIMULATE   := timeout 120 poppy sim --seed 1 --threads 4 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL
LAYOUT_STA := timeout 600 openroad -no_init -exit

TRACE_LIBERTY := --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 --liberty $(KIT)/sg13g2_sram/lib/$(MACRO)_slow_1p08V_125C.lib

# ---------------------------------------------------------------------------
# Stitched netlist
# ---------------------------------------------------------------------------

# The final netlist once the flow writes it, else one written from the placed
# DEF, because the layout tool's database does not open in OpenROAD
STITCHED     ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).v) $(CHECKS)/netlist/$(DESIGN)_place.v)
CHAIN_REPORT ?= $(BUILD)/place/scan_chains.rpt

$(CHECKS)/netlist/$(DESIGN)_place.v: $(BUILD)/place/$(DESIGN).def
	@mkdir -p $(@D)
	printf '%s\n' 'source flow/settings.tcl' 'read_lef $$tech_lef' 'read_lef $$cell_lef' \
	  'read_lef $$macro_lef' 'read_def $<' 'write_verilog $@' | $(LAYOUT_STA) > $(@D)/write_verilog.log 2>&1
	@test -s $@

# ---------------------------------------------------------------------------
# Four-state check
# ---------------------------------------------------------------------------

xcheck: $(RTL_FILES) tests/xcheck_tb.sv
	@mkdir -p $(CHECKS)/xcheck
	$(SIMULATE) --top xcheck_tb $(RTL_FILES) tests/xcheck_tb.sv $(KIT_MODELS) \
	  > $(CHECKS)/xcheck/rtl.log 2>&1 || { tail -25 $(CHECKS)/xcheck/rtl.log; exit 1; }
	@grep -q '^XCHECK PASS' $(CHECKS)/xcheck/rtl.log
	@tail -2 $(CHECKS)/xcheck/rtl.log

# In the netlist the scan outputs follow the last flop of each chain
xcheck-netlist: $(STITCHED) tests/xcheck_tb.sv
	@mkdir -p $(CHECKS)/xcheck
	$(SIMULATE) --top xcheck_tb $(STITCHED) tests/xcheck_tb.sv $(KIT_MODELS) \
	  > $(CHECKS)/xcheck/netlist.log 2>&1 || { tail -25 $(CHECKS)/xcheck/netlist.log; exit 1; }
	@grep -q '^XCHECK PASS' $(CHECKS)/xcheck/netlist.log
	@tail -2 $(CHECKS)/xcheck/netlist.log

# The check must refuse a copy of the top level whose out_valid has no reset
xcheck-fault: $(RTL_FILES) tests/xcheck_tb.sv
	@mkdir -p $(CHECKS)/xcheck-fault
	sed '/^ *out_valid <= 1.b0;/d' rtl/xpic.sv > $(CHECKS)/xcheck-fault/xpic.sv
	! cmp -s rtl/xpic.sv $(CHECKS)/xcheck-fault/xpic.sv
	! $(SIMULATE) --top xcheck_tb $(filter-out rtl/xpic.sv,$(RTL_FILES)) $(CHECKS)/xcheck-fault/xpic.sv \
	  tests/xcheck_tb.sv $(KIT_MODELS) > $(CHECKS)/xcheck-fault/rtl.log 2>&1
	grep -q 'XCHECK FAIL at .*: out_valid is unknown' $(CHECKS)/xcheck-fault/rtl.log
	@grep -m 2 'XCHECK FAIL' $(CHECKS)/xcheck-fault/rtl.log
	@echo "the four-state check refused out_valid without its reset"

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

scan-sim: $(STITCHED) $(CHAIN_REPORT) scripts/trace_chains.py tests/scan_tb.sv
	@mkdir -p $(CHECKS)/scan
	python3 scripts/trace_chains.py $(STITCHED) $(TRACE_LIBERTY) --report $(CHAIN_REPORT) \
	  --plusargs $(CHECKS)/scan/chains.args > $(CHECKS)/scan/trace.log || { cat $(CHECKS)/scan/trace.log; exit 1; }
	@cat $(CHECKS)/scan/trace.log
	$(SIMULATE) --top scan_tb tests/scan_tb.sv $(STITCHED) $(KIT_MODELS) $$(cat $(CHECKS)/scan/chains.args) \
	  > $(CHECKS)/scan/shift.log 2>&1 || { tail -25 $(CHECKS)/scan/shift.log; exit 1; }
	@grep -q '^SCAN PASS' $(CHECKS)/scan/shift.log
	@grep '^SCAN' $(CHECKS)/scan/shift.log

# In a copy of the netlist one flop in the middle of chain 7 is bypassed. The
# tracer must refuse the copy, and the shift, run with the chains of the
# intact netlist, must fail on chain 7 alone.
scan-sim-fault: $(STITCHED) $(CHAIN_REPORT) scripts/trace_chains.py tests/scan_tb.sv
	@mkdir -p $(CHECKS)/scan-fault
	python3 scripts/trace_chains.py $(STITCHED) $(TRACE_LIBERTY) --plusargs $(CHECKS)/scan-fault/chains.args \
	  --break-chain 7 --broken $(CHECKS)/scan-fault/broken.v > $(CHECKS)/scan-fault/break.log
	@tail -1 $(CHECKS)/scan-fault/break.log
	! python3 scripts/trace_chains.py $(CHECKS)/scan-fault/broken.v $(TRACE_LIBERTY) --report $(CHAIN_REPORT) \
	  > $(CHECKS)/scan-fault/trace.log
	@grep 'SCAN TRACE FAIL' $(CHECKS)/scan-fault/trace.log
	! $(SIMULATE) --top scan_tb tests/scan_tb.sv $(CHECKS)/scan-fault/broken.v $(KIT_MODELS) \
	  $$(cat $(CHECKS)/scan-fault/chains.args) > $(CHECKS)/scan-fault/shift.log 2>&1
	grep -q '^SCAN FAIL 1 of 16 chains' $(CHECKS)/scan-fault/shift.log
	@grep '^SCAN FAIL' $(CHECKS)/scan-fault/shift.log
	@echo "the scan check refused the broken chain"

# ---------------------------------------------------------------------------
# Loop slack
# ---------------------------------------------------------------------------

# The final DEF with the slow corner's SPEF once the flow writes them (the
# nominal extraction with its capacitance scaled by 1.12, as sign-off reads
# that corner), else the placed DEF with parasitics estimated from placement
LOOP_DEF        ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).def) $(BUILD)/place/$(DESIGN).def)
LOOP_SPEF       ?= $(if $(findstring /final/,$(LOOP_DEF)),$(BUILD)/final/$(DESIGN)_slow.spef)
LOOP_CLOCK_TREE ?= $(if $(findstring /place/,$(LOOP_DEF)),0,1)

loop-slack: $(LOOP_DEF) $(LOOP_SPEF) scripts/loop_slack.tcl $(SDC_FILES)
	@mkdir -p $(CHECKS)/loops
	LOOP_DEF=$(LOOP_DEF) LOOP_SPEF=$(LOOP_SPEF) LOOP_CLOCK_TREE=$(LOOP_CLOCK_TREE) LOOP_SDC=sdc/xpic_func.sdc \
	  LOOP_REPORT=$(CHECKS)/loops/loops.rpt $(LAYOUT_STA) scripts/loop_slack.tcl > $(CHECKS)/loops/loops.log 2>&1 \
	  || { grep -v '^\[INFO' $(CHECKS)/loops/loops.log | tail -30; exit 1; }
	@grep -q '^LOOP SLACK PASS' $(CHECKS)/loops/loops.rpt
	@cat $(CHECKS)/loops/loops.rpt

# A copy of the constraints at a 3.0 ns clk period must give negative loop
# slack, and a copy of the layout with one accumulator bit renamed must show
# that register as incomplete
loop-slack-fault: $(LOOP_DEF) scripts/loop_slack.tcl $(SDC_FILES)
	@mkdir -p $(CHECKS)/loops-fault
	sed 's/^set clk_period .*/set clk_period  3.0/' sdc/xpic_func.sdc > $(CHECKS)/loops-fault/func.sdc
	sed 's/u_corr_h22\.acc_im\\\[5\\\]/u_corr_h22.spare\\[5\\]/g' $(LOOP_DEF) > $(CHECKS)/loops-fault/broken.def
	! LOOP_DEF=$(CHECKS)/loops-fault/broken.def LOOP_CLOCK_TREE=$(LOOP_CLOCK_TREE) \
	  LOOP_SDC=$(CHECKS)/loops-fault/func.sdc LOOP_REPORT=$(CHECKS)/loops-fault/loops.rpt \
	  $(LAYOUT_STA) scripts/loop_slack.tcl > $(CHECKS)/loops-fault/loops.log 2>&1
	grep -q 'has negative setup slack' $(CHECKS)/loops-fault/loops.rpt
	grep -q 'u_corr_h22.acc_im has 27 of its 28 bits' $(CHECKS)/loops-fault/loops.rpt
	@grep 'LOOP SLACK FAIL' $(CHECKS)/loops-fault/loops.rpt | head -4
	@echo "the loop check refused the short clock and the incomplete register"

# ---------------------------------------------------------------------------
# Testbench figures
# ---------------------------------------------------------------------------

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_LOGS  ?=

# Without sign-off's logs the testbench runs here, once for each of its
# runs. Registers start at zero, as in sign-off's two-state run, because the
# testbench clocks the block for a few cycles before its first reset. A run
# that the simulator ends with an error leaves a BENCH FAIL line in its log.
bench-figures: $(RTL_FILES) $(BENCH_FILES) scripts/bench_figures.py signoff/xpic.limits.toml
	@mkdir -p $(CHECKS)/bench
	@if [ -z "$(BENCH_LOGS)" ]; then \
	  rm -f $(CHECKS)/bench/*.log; \
	  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	  while read -r plusargs; do \
	    log=$(CHECKS)/bench/$$(echo "$$plusargs" | tr -d '+' | tr -c 'A-Za-z0-9.=\n' '_').log; \
	    echo "bench $$plusargs"; \
	    $(SIMULATE) --x-initial 0 --top xpic_tb $(RTL_FILES) $(BENCH_FILES) $(KIT_MODELS) $$plusargs > $$log 2>&1 \
	      || echo "BENCH FAIL the simulator ended with status $$?" >> $$log; \
	  done; \
	fi
	python3 scripts/bench_figures.py --limits signoff/xpic.limits.toml $(or $(BENCH_LOGS),$(CHECKS)/bench/*.log)

# The script must refuse a log with a latency of 41 cycles, and a set of logs
# without a throughput figure and with a line it cannot read
bench-figures-fault: scripts/bench_figures.py signoff/xpic.limits.toml
	@mkdir -p $(CHECKS)/bench-fault
	printf 'FIGURE latency_cycles 41\nFIGURE msym_per_s 640.0\nBENCH PASS\n' > $(CHECKS)/bench-fault/late.log
	printf 'FIGURE latency_cycles 29\nFIGURE latency_cycles twelve\nBENCH PASS\n' > $(CHECKS)/bench-fault/short.log
	! python3 scripts/bench_figures.py --limits signoff/xpic.limits.toml $(CHECKS)/bench-fault/late.log \
	  > $(CHECKS)/bench-fault/late.txt
	grep -q 'bench_max_latency_cycles is 41, above 40' $(CHECKS)/bench-fault/late.txt
	! python3 scripts/bench_figures.py --limits signoff/xpic.limits.toml $(CHECKS)/bench-fault/short.log \
	  > $(CHECKS)/bench-fault/short.txt
	grep -q 'no log holds a FIGURE msym_per_s line' $(CHECKS)/bench-fault/short.txt
	grep -q 'unparsed line: FIGURE latency_cycles twelve' $(CHECKS)/bench-fault/short.txt
	@grep -h 'BENCH FIGURES FAIL' $(CHECKS)/bench-fault/late.txt $(CHECKS)/bench-fault/short.txt
	@echo "the figures script refused the late and the incomplete logs"

# ---------------------------------------------------------------------------
# Unit testbenches
# ---------------------------------------------------------------------------

.PHONY: unit unit-mutant

UNIT        := $(CHECKS)/unit
UNIT_BENCH  := corr apply interp tracker matinv ahb dbuf
UNIT_COMMON := rtl/xpic_pkg.sv rtl/xpic_clock_gate.sv tests/unit/sg13g2_slgcp_1_model.sv

unit_corr_rtl    := rtl/xpic_corr.sv
unit_apply_rtl   := rtl/xpic_apply.sv
unit_interp_rtl  := rtl/xpic_interp.sv
unit_tracker_rtl := rtl/xpic_sf_tracker.sv
unit_matinv_rtl  := rtl/xpic_recip_table.sv rtl/xpic_recip.sv rtl/xpic_matinv.sv
unit_ahb_rtl     := rtl/xpic_sync.sv rtl/xpic_reset_sync.sv rtl/xpic_cdc_handshake.sv rtl/xpic_ahb_regs.sv
unit_dbuf_rtl    := rtl/xpic_sram_256x48.sv rtl/xpic_dbuf.sv \
                    $(KIT)/sg13g2_sram/verilog/$(MACRO).v \
                    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

unit_corr_vectors    := $(UNIT)/corr.vec
unit_apply_vectors   := $(UNIT)/apply.vec
unit_interp_vectors  := $(UNIT)/interp.vec
unit_tracker_vectors := $(UNIT)/tracker.vec
unit_matinv_vectors  := tests/unit/matinv_vectors.hex

unit_corr_pass    := ^corr_tb: PASS
unit_apply_pass   := ^apply_tb: PASS
unit_interp_pass  := ^interp_tb: PASS
unit_tracker_pass := ^tracker_tb: PASS
unit_matinv_pass  := ^[0-9]* passed, 0 failed
unit_ahb_pass     := ^ahb_tb: [0-9]* passed, 0 failed
unit_dbuf_pass    := ^[0-9]* passed, 0 failed

# Vectors from the reference model
$(UNIT)/%.vec: tests/unit/gen_%.py model/xpic_model.py
	@mkdir -p $(@D)
	python3 tests/unit/gen_$*.py --out $@ > $(@D)/gen_$*.log

define unit_rule
$(UNIT)/$(1).log: $(UNIT_COMMON) tests/unit/$(1)_tb.sv $(unit_$(1)_rtl) $(unit_$(1)_vectors)
	@mkdir -p $$(@D)
	$(SIMULATE) --top $(1)_tb $(UNIT_COMMON) $(unit_$(1)_rtl) tests/unit/$(1)_tb.sv $(addprefix +vectors=,$(unit_$(1)_vectors)) > $$@.new 2>&1 \
	  || { tail -20 $$@.new; exit 1; }
	@grep -q '$(unit_$(1)_pass)' $$@.new || { tail -20 $$@.new; echo "$(1)_tb: no pass line"; exit 1; }
	@mv $$@.new $$@
	@grep -h '$(unit_$(1)_pass)' $$@ | sed 's/^/$(1): /'
endef

$(foreach bench,$(UNIT_BENCH),$(eval $(call unit_rule,$(bench))))

unit: $(addprefix $(UNIT)/,$(addsuffix .log,$(UNIT_BENCH)))

# The top-level testbench cannot bring an accumulator near its 28-bit limit,
# so sign-off's mutant that holds the positive saturation term of the h11
# accumulator's imaginary part at 1 survives there. The correlation bench
# reaches it: the copy must fail with h11's imaginary part (part 1) held on
# the positive rail. The compute reset synchronizer holds the compute domain
# in reset for two clk edges after rst_n rises, when no configuration is
# active and no port can show it, so sign-off's mutant that bypasses the
# synchronizer survives there too. The register file bench compares it with
# a reference of its two stages, and must fail on the bypassed copy.
unit-mutant: $(UNIT)/corr.vec $(UNIT_COMMON) tests/unit/corr_tb.sv rtl/xpic_corr.sv tests/unit/ahb_tb.sv \
             $(unit_ahb_rtl)
	@mkdir -p $(UNIT)/mutant
	sed -e "s/if (!negative \&\& carry \&\& high ==/if (1'b1 \&\& high ==/" rtl/xpic_corr.sv > $(UNIT)/mutant/xpic_corr.sv
	! cmp -s rtl/xpic_corr.sv $(UNIT)/mutant/xpic_corr.sv
	! $(SIMULATE) --top corr_tb $(UNIT_COMMON) $(UNIT)/mutant/xpic_corr.sv tests/unit/corr_tb.sv \
	  +vectors=$(UNIT)/corr.vec > $(UNIT)/mutant/corr.log 2>&1
	grep -q '^corr_tb: cycle [0-9]* part 1 got 134217727 expected' $(UNIT)/mutant/corr.log
	@grep -m 1 'part 1 got' $(UNIT)/mutant/corr.log
	@echo "the correlation bench caught the held saturation term"
	sed -e "s/assign rst_out_n = test_mode ? rst_in_n : stage2;/assign rst_out_n = 1'b1 ? rst_in_n : stage2;/" \
	  rtl/xpic_reset_sync.sv > $(UNIT)/mutant/xpic_reset_sync.sv
	! cmp -s rtl/xpic_reset_sync.sv $(UNIT)/mutant/xpic_reset_sync.sv
	! $(SIMULATE) --top ahb_tb $(UNIT_COMMON) rtl/xpic_sync.sv $(UNIT)/mutant/xpic_reset_sync.sv \
	  rtl/xpic_cdc_handshake.sv rtl/xpic_ahb_regs.sv tests/unit/ahb_tb.sv > $(UNIT)/mutant/ahb.log 2>&1
	grep -q 'FAIL at .*: the compute reset is released two clk edges after rst_n rises' $(UNIT)/mutant/ahb.log
	@grep -m 1 'compute reset is released' $(UNIT)/mutant/ahb.log
	@echo "the register file bench caught the bypassed compute reset synchronizer"
