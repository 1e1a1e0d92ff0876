# ===========================================================================
# tools.mk : command lines of the tools that build each stage
# ===========================================================================

THREADS    := 6

# Synthesis, place and route
SYNTH      := gatesyn tools/synth.tcl
LAYOUT     := laypnr -exit

# Pictures come from OpenROAD, which reads the layout tool's DEF
PICTURE    := QT_QPA_PLATFORM=offscreen openroad -exit

# Cells by unit, from the names of the unit pass's netlist
UNIT_COUNT := awk -f tools/units.awk

SIGNOFF    := signoff
