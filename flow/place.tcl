# ===========================================================================
# place.tcl : placement, scan stitching and repair
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

read_libraries
read_db $build/pdn/$design.odb
read_sdc $func_sdc

source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# The SRAM clock pins will hang on a branch that leads the register tree, so
# until the tree is built they are timed with that lead
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name == A_CLK"]
set_clock_latency -$sram_clock_lead $sram_clocks

# ---------------------------------------------------------------------------
# Region densities
# ---------------------------------------------------------------------------

# Cell area over row area in each region of the floorplan, by cell centre
proc report_regions {file} {
  global block dbu regions
  set out [open $file w]
  foreach {name box} $regions {
    lassign $box lx ly ux uy
    set rows 0.0
    foreach row [$block getRows] {
      set bbox [$row getBBox]
      set w [expr {min([$bbox xMax] / $dbu, $ux) - max([$bbox xMin] / $dbu, $lx)}]
      set h [expr {min([$bbox yMax] / $dbu, $uy) - max([$bbox yMin] / $dbu, $ly)}]
      if {$w > 0 && $h > 0} {
        set rows [expr {$rows + $w * $h}]
      }
    }
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
      if {$x < $lx || $x >= $ux || $y < $ly || $y >= $uy} continue
      set cells [expr {$cells + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      incr count
    }
    puts $out [format "%-12s %8.0f %8.0f %8.0f %8.0f  %7d cells  %10.0f um2  %5.1f %%" \
      $name $lx $ly $ux $uy $count $cells [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
  }
  close $out
}

set die          [$block getDieArea]
set die_width    [expr {[$die xMax] / double($dbu)}]
set die_height   [expr {[$die yMax] / double($dbu)}]
set macro_ux     0.0
set macro_uy     0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_ux [expr {max($macro_ux, [[$inst getBBox] xMax] / double($dbu))}]
    set macro_uy [expr {max($macro_uy, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set keepout_lx   [expr {$die_width - $keepout_size}]

set regions [list \
  west      [list 0 0 $west_strip $die_height] \
  macros    [list $west_strip 0 $macro_ux $macro_uy] \
  north     [list $west_strip $macro_uy $macro_ux $die_height] \
  east      [list $macro_ux 0 $die_width $die_height] \
  lane0     [list $macro_ux 0 $keepout_lx [expr {$keepout_size + 30}]]]

# ---------------------------------------------------------------------------
# Read data registers
# ---------------------------------------------------------------------------

# The SRAM's clock-to-output leaves less than a nanosecond of the period, so
# each flop that A_DOUT drives is fenced into the band at its macro's pins
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box   [$inst getBBox]
  set lx    [$box xMin]
  set ux    [$box xMax]
  set pin   [[$inst findITerm {A_DOUT[0]}] getBBox]
  set halo  [expr {round($macro_halo_y * $dbu)}]
  set band  [expr {round($register_band * $dbu)}]
  if {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2} {
    set ly [expr {[$box yMax] + $halo}]
  } else {
    set ly [expr {[$box yMin] - $halo - $band}]
  }

  set region [odb::dbRegion_create $block "read_band_$index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx $ly $ux [expr {$ly + $band}]
  set group [odb::dbGroup_create $region "read_band_$index"]

  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
        $group addInst [$load getInst]
      }
    }
  }
  incr index
}

# ---------------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------------

global_placement -density $place_density

source flow/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Reset trees
# ---------------------------------------------------------------------------

# Left to repair, the compute reset's 1,757 clear pins hung on a chain of 35
# buffers across the die, and its recovery missed by 0.37 ns at sign-off
# (run 15); the timing-driven placement buffers every net of a large
# fanout, so the trees are built before it, from the first placement. Each net that clears or sets more than 64 registers gets a tree
# instead: its loads are split by location into eight groups, each driven by
# a buffer at the group's centre, and so on down to eight loads a buffer.
set reset_tree_cell sg13g2_buf_8
set reset_tree_buffers 0

proc pin_location {pin} {
  lassign [[$::block findITerm [get_full_name $pin]] getAvgXY] found x y
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# Splits located pins {pin x y} into up to eight groups by halving the wider
# side three times
proc split_pins {pins depth} {
  if {$depth == 0 || [llength $pins] < 2} {
    return [list $pins]
  }
  set xs [lmap p $pins {lindex $p 1}]
  set ys [lmap p $pins {lindex $p 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $pins]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
                 [split_pins [lrange $sorted $half end] [expr {$depth - 1}]]]
}

proc build_tree {pins} {
  if {[llength $pins] <= 8} return
  foreach group [split_pins $pins 3] {
    if {[llength $group] < 2} continue
    set x [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
    insert_buffer -buffer_cell $::reset_tree_cell -load_pins [lmap p $group {lindex $p 0}] \
      -location [list $x $y] -buffer_name reset_tree -net_name reset_tree
    incr ::reset_tree_buffers
    build_tree $group
  }
}

set reset_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set clears 0
  set tied   0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { incr clears }
  }
  # The clear pins of registers without a reset hang on tie cells
  if {$tied} continue
  if {$clears > 64} { lappend reset_nets [$net getName] }
}
foreach name $reset_nets {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    lappend pins [list $pin {*}[pin_location $pin]]
  }
  build_tree $pins
  puts [format "reset tree: %s, %d loads" $name [llength $pins]]
}
puts "reset tree: $reset_tree_buffers buffers"

# Tie cells near their pins, since every register without a reset holds its
# clear pin high through one
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# Buffers at the ports; those under case analysis are passed over by
# buffer_ports, so they get theirs by hand
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer -net [[$block findBTerm $port] getNet]
}

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design

detailed_placement
report_regions $build/place/regions_first.rpt

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports and checkpoint
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_regions $build/place/regions.rpt

report_worst_slack -max -digits 3 > $build/place/timing.rpt
report_tns -digits 3              >> $build/place/timing.rpt
report_checks -path_delay max -format end -group_path_count 1 >> $build/place/timing.rpt
foreach clock {clk hclk} {
  report_checks -path_group $clock -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $build/place/paths_$clock.rpt
  report_checks -path_group $clock -path_delay max -format end -group_path_count 100000 \
    -slack_max 0 -digits 3 > $build/place/violations_$clock.rpt
}
report_design_area > $build/place/area.rpt

# The same paths as an ideal tree would give them, for the record
unset_clock_latency $sram_clocks
report_checks -path_group clk -path_delay max -group_path_count 5 -digits 3 > $build/place/paths_clk_ideal.rpt

write_db  $build/place/$design.odb
write_def $build/place/$design.def
