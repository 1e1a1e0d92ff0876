# ===========================================================================
# handoff.tcl : resolved constraints and timing views for integration
# ===========================================================================

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $::env(HANDOFF_THREADS)
set handoff $build/handoff

# ---------------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------------

# Both corners and their wires are loaded, so that the port budgets take the
# reference pin that suits both, as sign-off's helper picks it
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  read_corners
  read_db $build/final/$design.odb
  foreach corner $corners {
    read_spef -corner $corner $build/final/${design}_$corner.spef
  }

  set ::clock_tree_built 1
  read_sdc sdc/xpic_$mode.sdc
  set sdc_file $handoff/${design}_$mode.sdc
  write_sdc -digits 6 $sdc_file

  # The writer names the slow library in every set_driving_cell, which a
  # session at the fast corner does not hold, so the name is taken out
  set in [open $sdc_file]
  set text [read $in]
  close $in
  set text [regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell }]
  set out [open $sdc_file w]
  puts -nonewline $out $text
  close $out

  # Slack that the written file must give again on the hand-off views
  set out [open $handoff/log/${design}_$mode.slack w]
  foreach corner $corners {
    puts $out [format "%-6s setup %.4f hold %.4f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  close $out
  exit
}

# ---------------------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------------------

# Each corner's view is written in a session that holds only that corner's
# libraries, because with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the chip level
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_db $build/final/$design.odb
  read_spef $build/final/${design}_$corner.spef

  # The view leaves out the ports' driving cells, which a timing model
  # would otherwise count into every arc
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
  read_sdc $handoff/${design}_func.sdc

  write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
  exit
}

error "handoff.tcl: set HANDOFF_MODE or HANDOFF_CORNER"
