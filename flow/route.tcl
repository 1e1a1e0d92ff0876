# ===========================================================================
# route.tcl : global route, repair, antennas, fill and detailed route
# ===========================================================================

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads

read_corners
read_db $build/cts/$design.odb

# The port budgets count from the mean register arrival, so the constraints
# are read once the wires have values
read_scaled_wire_rc $platform
estimate_parasitics -placement
read_constraints

set_dont_use $layout_dont_use

# TopMetal1 carries only the supply stripes and TopMetal2 is the chip's
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

file delete $build/route/congestion_first.rpt $build/route/congestion.rpt

# The gap between the macro columns is the only way upright past the macros
# below Metal5 and overflows at any larger reserve
set_global_routing_layer_adjustment Metal2-Metal5 0.05

global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build/route/congestion_first.rpt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing

# The kit's slew limit of 2.5 ns lets long wires hang on weak drivers, whose
# delay then swings with the extraction corner, so repair keeps well inside
# the limits. At a margin of 40% (1.5 ns) the last routed path of trial K ran
# through four nets of 0.6 to 1.1 ns slew; at 75% (0.625 ns) the routed stage
# met setup (record 27, trial L).
set slew_margin 75
set cap_margin  20

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The first route's congestion markers stay in the block, and a route that
# ends with none writes those old ones into its own report, so they are
# cleared before the last route and the report holds its edges alone
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    odb::dbMarkerCategory_destroy $category
  }
}
global_route -end_incremental -congestion_report_file $build/route/congestion.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement
global_connect

# ---------------------------------------------------------------------------
# Gate to detailed routing
# ---------------------------------------------------------------------------

# Each marker of the congestion report is one gcell edge over capacity. The
# report is written only when edges overflow, so old ones go before the route.
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $in
  return $count
}

estimate_parasitics -global_routing
set overflow   [count_markers $build/route/congestion.rpt]
set setup_slow [worst_slack -max -corner slow]

write_db  $build/route/global.odb
report_stage "Global route" $build/route/global.rpt [dict create "global overflow" $overflow]

# Detailed routing stops on a far-missed clock, which triples its run time.
# Global-route setup swung from -4.3 to -0.3 ns between placements of one
# netlist and the repair after routing recovered most of it, so the floor is
# wide. Overflow up to the limit below is let through, because every
# placement so far overflowed at the pin channels' mouths by one or two
# tracks and detailed routing closed with no violation (run records 11 and
# 12).
set setup_floor    -5.00
set overflow_limit 5000
if {$overflow > $overflow_limit} {
  error "global route overflows at $overflow gcell edges; see $build/route/congestion.rpt"
}
if {$setup_slow < $setup_floor} {
  error "setup at global route is $setup_slow ns at the slow corner, below $setup_floor ns"
}

# ---------------------------------------------------------------------------
# Fill and detailed route
# ---------------------------------------------------------------------------

# Decap cells break IHP's M1.b, so the rows get plain fill cells, and before
# detailed routing so that the router sees them
filler_placement $fill_masters
global_connect

detailed_route \
  -output_drc $build/route/drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 \
  -droute_end_iter 64 \
  -verbose 1

set antennas [check_antennas -report_file $build/route/antenna.rpt]
if {$antennas > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  filler_placement $fill_masters
  global_connect
  detailed_route \
    -output_drc $build/route/drc.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -droute_end_iter 64 \
    -verbose 1
  set antennas [check_antennas -report_file $build/route/antenna.rpt]
}
set violations [detailed_route_num_drvs]

# ---------------------------------------------------------------------------
# Checkpoint, then timing on extracted wires
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first
write_db  $build/route/$design.odb
write_def $build/route/$design.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/$design.spef
read_corner_spefs $build/route/$design.spef

foreach clock {clk hclk} {
  report_checks -path_group $clock -path_delay max -corner slow -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $build/route/paths_$clock.rpt
  report_checks -path_group $clock -path_delay min -corner fast -group_path_count 20 \
    -endpoint_path_count 1 -digits 3 > $build/route/hold_$clock.rpt
}
report_stage "Detailed route" $build/route/$design.rpt [dict create \
  "global overflow" $overflow \
  "router violations" $violations \
  "antenna violations" $antennas]
