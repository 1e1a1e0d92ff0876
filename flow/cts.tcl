# ===========================================================================
# cts.tcl : clock trees, SRAM clock branch and timing repair
# ===========================================================================

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads

read_corners
read_db $build/place/$design.odb
read_sdc $func_sdc

source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would balance the macros with the registers, so their
# clock pins leave the clock net now and join an earlier branch once the
# tree stands
set sram_clock_net [get_full_name [get_nets -of_objects [lindex [sram_clock_pins] 0]]]
foreach pin [sram_clock_pins] {
  disconnect_pin $sram_clock_net $pin
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# Clusters of 8 keep IHP's fanout limit on the clock nets too. With 800 um
# between buffers the top nets of the gated trees spanned the macro block
# and reached 0.50 ns of slew at the slow corner after routing (run 14);
# with 150 um the tree took 4.0 ns to the registers against 2.0 (run 16),
# which the clock gates' enables and the derates paid for. The buffers now
# stand at most 300 um apart.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list $clock_buffers \
  -sink_clustering_size 8 \
  -distance_between_buffers 300 \
  -balance_levels

set ::clock_tree_built 1
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock branch
# ---------------------------------------------------------------------------

set sram_target [expr {[mean_clock_arrival clk slow] - $sram_clock_lead}]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets of the ungated clk tree that drive only tree buffers and clock gates
# and can take one more load, with their driver's arrival at the slow corner
proc tree_taps {} {
  set taps {}
  set nets [list [[$::block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[string match sram_clock_* [$inst getName]]} continue
      set output [$inst findITerm X]
      set next   [$output getNet]
      if {$next eq "NULL"} continue
      lappend nets $next
      set loads 0
      set leaf  0
      foreach load [$next getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        set master [[[$load getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_slgcp_* $master]} {
          set leaf 1
        }
      }
      if {$leaf || $loads >= 8} continue
      lassign [clock_arrival [get_pins [$inst getName]/X] slow] early late
      lappend taps [list [$next getName] $late [location $output]]
    }
  }
  return $taps
}

# The tap nearest a place among those that arrive early enough
proc nearest_tap {taps latest place} {
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap net arrival at
    if {$arrival > $latest} continue
    if {[distance $at $place] < $best_distance} {
      set best          $net
      set best_distance [distance $at $place]
    }
  }
  return $best
}

proc late_arrival {pins} {
  set arrivals [lmap pin $pins {lindex [clock_arrival $pin slow] 1}]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc driver_location {pin} {
  set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location $iterm]
    }
  }
  error "no driver on the net of [get_full_name $pin]"
}

# Stages go in between the tap and the trunk, each halfway from the cell it
# drives to the cell that drove that one, until the macros' mean arrival is
# within 60 ps below the aim; the size of the stage nearest the tap then trims
# what is left
proc tune_branch {side trunk pins aim} {
  set input  [get_pins [get_full_name $trunk]/A]
  set stages {}
  for {set count 0} {$count < 12} {incr count} {
    estimate_parasitics -placement
    if {[late_arrival $pins] - $aim > -0.06} break
    set from [driver_location $input]
    set to   [location [$::block findITerm [get_full_name $input]]]
    set half [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    set stage [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $input] \
      -location $half -buffer_name sram_clock_stage -net_name sram_clock_stage]
    lappend stages $stage
    set input [get_pins [get_full_name $stage]/A]
  }
  if {[llength $stages]} {
    set last [lindex $stages end]
    set best {}
    foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      replace_cell $last $cell
      estimate_parasitics -placement
      set error [expr {[late_arrival $pins] - $aim}]
      if {![llength $best] || abs($error) < abs([lindex $best 1])} {
        set best [list $cell $error]
      }
    }
    replace_cell $last [lindex $best 0]
  }
  estimate_parasitics -placement
  puts [format "SRAM branch %s: %d stages, %.3f ns from the aim of %.3f ns" \
    $side [llength $stages] [expr {[late_arrival $pins] - $aim}] $aim]
  return $stages
}

# Macros of a pair face one pin channel, so their clock pins pair up
set pins_left {}
foreach pin [sram_clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  lappend pins_left [list $pin [location $iterm] [$iterm getInst]]
}
set pairs {}
while {[llength $pins_left]} {
  lassign [lindex $pins_left 0] first first_place macro
  set pins_left [lrange $pins_left 1 end]
  set nearest 0
  for {set i 1} {$i < [llength $pins_left]} {incr i} {
    if {[distance [lindex $pins_left $i 1] $first_place] < [distance [lindex $pins_left $nearest 1] $first_place]} {
      set nearest $i
    }
  }
  lassign [lindex $pins_left $nearest] second second_place
  set pins_left [lreplace $pins_left $nearest $nearest]
  lappend pairs [list $first $second $macro [expr {([lindex $first_place 1] + [lindex $second_place 1]) / 2}]]
}

set block_lx 1e9
set block_ux -1e9
foreach pair $pairs {
  set box [[lindex $pair 2] getBBox]
  set block_lx [expr {min($block_lx, [$box xMin] / double($dbu))}]
  set block_ux [expr {max($block_ux, [$box xMax] / double($dbu))}]
}
set block_middle [expr {($block_lx + $block_ux) / 2}]

# Each channel's buffer stands just outside the outer mouth of its channel,
# beyond the halo, and one trunk on each side of the macro block drives its
# three channel buffers. The gap between the macro columns is the only other
# way upright past the macros below Metal5, and it is already full, so the
# trunks' wires run up the open rows beside the block instead.
set mouth_offset [expr {$macro_halo_x + 5.0}]
set sides {}
foreach pair $pairs {
  lassign $pair first second macro y
  set box [$macro getBBox]
  if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $block_middle} {
    dict lappend sides west [list $first $second [expr {[$box xMin] / double($dbu) - $mouth_offset}] $y]
  } else {
    dict lappend sides east [list $first $second [expr {[$box xMax] / double($dbu) + $mouth_offset}] $y]
  }
}

set branch_cells {}
dict for {side channels} $sides {
  set pins   {}
  set trunk_x 0.0
  set trunk_y 0.0
  foreach channel $channels {
    lassign $channel first second x y
    lappend pins $first $second
    set trunk_x [expr {$trunk_x + $x / [llength $channels]}]
    set trunk_y [expr {$trunk_y + $y / [llength $channels]}]
  }
  set place [list $trunk_x $trunk_y]

  # The trunk and channel buffers take about 0.4 ns at the slow corner, so
  # the tap is taken 0.6 ns ahead of the aim and the stages make up the rest
  set tap [nearest_tap [tree_taps] [expr {$sram_target - 0.6}] $place]
  if {$tap eq ""} {
    error "no tap of the clk tree arrives early enough for the $side SRAM trunk"
  }
  foreach pin $pins {
    connect_pin $tap $pin
  }
  set trunk [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -location $place -buffer_name sram_clock_trunk -net_name sram_clock_trunk]
  lappend branch_cells $trunk
  foreach channel $channels {
    lassign $channel first second x y
    lappend branch_cells [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $first $second] \
      -location [list $x $y] -buffer_name sram_clock_channel -net_name sram_clock_channel]
  }
  lappend branch_cells {*}[tune_branch $side $trunk $pins $sram_target]
}

set_dont_touch $branch_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $branch_cells -filter "direction == output"]]

# ---------------------------------------------------------------------------
# Budgets after the tree
# ---------------------------------------------------------------------------

read_constraints
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports and checkpoint
# ---------------------------------------------------------------------------

estimate_parasitics -placement

report_cts -out_file $build/cts/tree.rpt
report_clock_skew -digits 3 > $build/cts/skew.rpt
report_clock_latency -digits 3 >> $build/cts/skew.rpt
foreach clock {clk hclk} {
  report_checks -path_group $clock -path_delay max -corner slow -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $build/cts/paths_$clock.rpt
  report_checks -path_group $clock -path_delay min -corner fast -group_path_count 20 \
    -endpoint_path_count 1 -digits 3 > $build/cts/hold_$clock.rpt
}
report_stage "Clock tree" $build/cts/$design.rpt

write_db  $build/cts/$design.odb
write_def $build/cts/$design.def
