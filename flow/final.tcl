# ===========================================================================
# final.tcl : final database, netlist, parasitics and hand-off views
# ===========================================================================

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads

# ---------------------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------------------

# Each corner's view is written in a session that holds only that corner's
# libraries, because with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the chip level
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_db $build/final/$design.odb

  read_spef $build/final/${design}_$corner.spef

  # The view leaves out the ports' driving cells, which a timing model
  # would otherwise count into every arc
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $func_sdc

  write_timing_model -library_name ${design}_$corner $build/final/${design}_$corner.lib
  exit
}

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------

read_corners
read_db $build/eco/$design.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

global_connect
check_placement

write_db      $build/final/$design.odb
write_def     $build/final/$design.def
write_verilog $build/final/$design.v
write_verilog -include_pwr_gnd $build/final/${design}_power.v
write_abstract_lef -bloat_occupied_layers $build/final/$design.lef

# ---------------------------------------------------------------------------
# Parasitics and checks
# ---------------------------------------------------------------------------

# The platform's extraction rules hold one model; each corner reads a copy
# of its SPEF scaled as sign-off scales it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$design.spef
read_corner_spefs $build/final/$design.spef
read_constraints

set antennas [check_antennas -report_file $build/final/antenna.rpt]
drt::check_drc -output_file $build/final/drc.rpt
set markers 0
set in [open $build/final/drc.rpt]
while {[gets $in line] >= 0} {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
}
close $in

foreach clock {clk hclk} {
  report_checks -path_group $clock -path_delay max -corner slow -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $build/final/paths_$clock.rpt
  report_checks -path_group $clock -path_delay min -corner fast -group_path_count 20 \
    -endpoint_path_count 1 -digits 3 > $build/final/hold_$clock.rpt
}
report_stage "Final" $build/final/$design.rpt [dict create \
  "router violations" $markers \
  "antenna violations" $antennas]
