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
proc repair_all {} {
  global eco_hold_margin slew_margin cap_margin setup_margin
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
}

proc eco_round {round {repair repair_all}} {
  global block build design fill_masters platform

  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental

  $repair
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

  puts [format "eco: round %s rerouted %d wires, setup %.3f ns, hold %.3f ns, %d misses" $round $touched \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [misses]]
  return $touched
}

set rounds  0
set touched 0
while {[misses] > 0 && $rounds < 3} {
  incr rounds
  incr touched [eco_round $rounds]
}

# ---------------------------------------------------------------------------
# Sizing of the last paths
# ---------------------------------------------------------------------------

# After three rounds run 17A still missed setup on one lane data register by
# 0.056 ns, through an inv_2 driving 0.34 pF and an inv_1 driving 0.10 pF
# that the repair had left, and several inversion paths met by under
# 0.05 ns, the amount by which sign-off read that block slower. Each cell on
# the paths under the margin is tried at every larger drive of its kind, and
# the size that gains most on its endpoint stays, if it costs no other
# endpoint its setup margin or its hold. Cells of drive 1, 2 and 4 are
# tried on every path under 0.15 ns, in up to two rounds. In run 17D one
# round of drives 1 and 2 took the block from -0.056 to -0.013 ns, and the
# worst paths were then the inversion's, met by under 0.03 ns.
proc endpoint_slack {pin} {
  set path [find_timing_paths -to $pin -path_delay max -corner slow]
  if {![llength $path]} { return 1e9 }
  return [get_property $path slack]
}

proc larger_sizes {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> kind drive]} { return {} }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${kind}_*] {
    set name [get_name $cell]
    if {![regexp {_([0-9]+)$} $name -> other] || "${kind}_$other" ne $name} continue
    if {$other > $drive && $name ni $::layout_dont_use && $name ni $sizes} {
      lappend sizes $name
    }
  }
  return [lsort -dictionary $sizes]
}

proc size_paths {} {
  global setup_margin sizing_margin
  set resized 0
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $sizing_margin \
    -group_path_count 500 -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || [get_property $inst is_macro]} continue
      if {[[$::block findInst [get_full_name $inst]] isDoNotTouch]} continue
      set master [get_property $inst ref_name]
      # Only drives up to 4 are tried, and no register
      if {[string match sg13g2_sdf* $master] || ![regexp {_[124]$} $master]} continue
      set best_master $master
      set best_slack  [endpoint_slack $endpoint]
      set floor_setup [expr {min([worst_slack -max -corner slow], $setup_margin)}]
      set floor_hold  [expr {min([worst_slack -min -corner fast], 0.0)}]
      foreach size [larger_sizes $master] {
        replace_cell $inst $size
        set slack [endpoint_slack $endpoint]
        if {$slack > $best_slack + 0.001 && [worst_slack -max -corner slow] >= $floor_setup - 0.001 \
            && [worst_slack -min -corner fast] >= $floor_hold} {
          set best_master $size
          set best_slack  $slack
        }
      }
      replace_cell $inst $best_master
      if {$best_master ne $master} {
        incr resized
      }
    }
  }
  puts "eco: sizing resized $resized cells"
}

set sizing_margin 0.15
set sizing 0
while {[worst_slack -max -corner slow] < $setup_margin && $sizing < 2} {
  incr sizing
  incr rounds
  incr touched [eco_round "sizing $sizing" size_paths]
}

set violations [expr {$rounds ? [detailed_route_num_drvs] : 0}]
set antennas   [check_antennas -report_file $build/eco/antenna.rpt]

# ---------------------------------------------------------------------------
# Checkpoint and reports
# ---------------------------------------------------------------------------

# A block that needs no repair goes on as routed. The copies get the time
# of this run, since a copy keeps the routed files' time and make would
# then take the stage for out of date on every call.
if {!$rounds} {
  foreach suffix {odb def} {
    file copy -force $build/route/$design.$suffix $build/eco/$design.$suffix
    file mtime $build/eco/$design.$suffix [clock seconds]
  }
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
