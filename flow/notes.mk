# ===========================================================================
# notes.mk : clock figures of the final layout for the integration notes
# ===========================================================================

NOTES         := $(BUILD)/notes
CLOCK_CORNERS := slow typical fast
FINAL_TIMING  := $(addprefix $(BUILD)/final/$(DESIGN),.odb .spef _slow.spef _fast.spef)

.PHONY: clock-report

# One session for each corner, as for the timing views
$(NOTES)/clock_%.rpt: $(FINAL_TIMING) flow/clock_report.tcl flow/corners.tcl $(SETTINGS) $(SDC_FILES)
	@mkdir -p $(@D)
	CLOCK_CORNER=$* CLOCK_REPORT=$@ $(LAYOUT) flow/clock_report.tcl > $(@D)/clock_$*.log 2>&1

clock-report: $(foreach corner,$(CLOCK_CORNERS),$(NOTES)/clock_$(corner).rpt)
