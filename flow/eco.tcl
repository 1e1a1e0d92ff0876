# ===========================================================================
# eco.tcl : timing and limit repair on the routed block
# ===========================================================================

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads

read_corners
read_db $build/route/$design.odb

# The port budgets count from the mean register arrival, so the constraints
# are read once the wires have their extracted values
source $platform/setRC.tcl
read_corner_spefs $build/route/$design.spef
read_constraints

set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# What is left after routing
# ---------------------------------------------------------------------------

proc misses {} {
  set count 0
  foreach corner $::corners {
    if {[worst_slack -max -corner $corner] < $::setup_margin} { incr count }
    if {[worst_slack -min -corner $corner] < 0} { incr count }
  }
  expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}

report_stage "Before the ECO" $build/eco/before.rpt

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

# The wires are timed as sign-off reads them at each corner, and setup is
# still repaired with a margin, since sign-off read run 15's worst path
# 0.08 ns slower than the scaled copy did; slew and load stay well inside
# their limits
set setup_margin 0.10
set slew_margin  40
set cap_margin   20

# Hold is padded only a little here: on the routed block the repair pads
# every end under its margin, and a 0.05 ns margin put 1,352 buffers into
# the pin channels, which then did not route clean
set eco_hold_margin 0.02

# Each round repairs on extracted wires, routes what it changed and extracts
# again; rounds go on while anything misses, up to three
proc eco_round {round} {
  global block build design eco_hold_margin fill_masters platform slew_margin cap_margin setup_margin

  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental

  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement

  # Nets of new, resized or moved cells lose their wires and are routed anew
  set touched 0
  foreach inst [$block getInsts] {
    set name  [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }

  global_route -end_incremental

  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  check_placement

  filler_placement $fill_masters
  global_connect

  detailed_route \
    -output_drc $build/eco/drc.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -droute_end_iter 64 \
    -verbose 1

  # Extraction may drop the router's patches, so the database goes first
  write_db  $build/eco/$design.odb
  write_def $build/eco/$design.def

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco/$design.spef
  read_corner_spefs $build/eco/$design.spef

  puts [format "eco: round %d rerouted %d wires, setup %.3f ns, hold %.3f ns, %d misses" $round $touched \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [misses]]
  return $touched
}

set rounds  0
set touched 0
while {[misses] > 0 && $rounds < 3} {
  incr rounds
  incr touched [eco_round $rounds]
}

set violations [expr {$rounds ? [detailed_route_num_drvs] : 0}]
set antennas   [check_antennas -report_file $build/eco/antenna.rpt]

# ---------------------------------------------------------------------------
# Checkpoint and reports
# ---------------------------------------------------------------------------

# A block that needs no repair goes on as routed
if {!$rounds} {
  file copy -force $build/route/$design.odb $build/eco/$design.odb
  file copy -force $build/route/$design.def $build/eco/$design.def
}

foreach clock {clk hclk} {
  report_checks -path_group $clock -path_delay max -corner slow -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $build/eco/paths_$clock.rpt
  report_checks -path_group $clock -path_delay min -corner fast -group_path_count 20 \
    -endpoint_path_count 1 -digits 3 > $build/eco/hold_$clock.rpt
}
report_stage "ECO" $build/eco/$design.rpt [dict create \
  "repair rounds" $rounds \
  "wires rerouted" $touched \
  "router violations" $violations \
  "antenna violations" $antennas]
