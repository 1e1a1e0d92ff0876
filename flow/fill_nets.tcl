# ===========================================================================
# fill_nets.tcl : wires that the metal fill keeps clear of
# ===========================================================================
#
# Metal fill next to a wire adds to its capacitance. Counted as grounded
# metal, the fill of run 41 raised the extracted wire capacitance by 13%
# and that of the clock nets by a median 21%, and took the worst setup
# slack at the slow corner from +0.200 to -0.093 ns (record 43). The fill
# therefore keeps a wider distance from the nets that timing cannot spare
# it: every net of the clock trees, and every net on the worst setup path
# into each endpoint whose slack at the slow corner is below
# FILL_CLEAR_SLACK. Their routed wire shapes are
# written as "LAYER X1 Y1 X2 Y2" in database units. Vias are left out,
# since a via's capacitance is small against its wire's; the trials of
# record 43 were made without them.

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads

foreach name {FILL_CLEAR_SLACK FILL_CLEAR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FILL NETS FAIL $name is not set"
    exit 1
  }
}
set slack_limit $::env(FILL_CLEAR_SLACK)
set out_file    $::env(FILL_CLEAR_OUT)

read_corners
read_db $build/final/$design.odb
read_spef -corner slow $build/final/${design}_slow.spef
read_spef -corner fast $build/final/${design}_fast.spef
read_constraints
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------------

array set chosen {}

# Clock trees, from the clock ports through buffers and gates
set clock_nets 0
foreach pin [clock_network_pins] {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  set name [get_full_name $net]
  if {![info exists chosen($name)]} {
    set chosen($name) clock
    incr clock_nets
  }
}
foreach port {clk hclk} {
  set name [[[$block findBTerm $port] getNet] getName]
  if {![info exists chosen($name)]} {
    set chosen($name) clock
    incr clock_nets
  }
}

# Nets of the worst path into each endpoint below the slack limit
set ends [find_timing_paths -path_delay max -corner slow -slack_max $slack_limit \
  -group_path_count 1000000 -endpoint_path_count 1]
set path_nets 0
foreach end $ends {
  foreach point [get_property $end points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![info exists chosen($name)]} {
      set chosen($name) path
      incr path_nets
    }
  }
}
if {$clock_nets == 0} {
  puts "FILL NETS FAIL no clock net found"
  exit 1
}

# ---------------------------------------------------------------------------
# Routed shapes
# ---------------------------------------------------------------------------

set out [open $out_file w]
set shapes 0
set unrouted 0
set shape [odb::dbShape]
foreach name [lsort [array names chosen]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FILL NETS FAIL no net $name in the database"
    exit 1
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} continue
    puts $out "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    incr shapes
  }
}
close $out
puts [format "FILL NETS DONE %d endpoints below %s ns, %d path nets, %d clock nets, %d shapes, %d nets without wires" \
  [llength $ends] $slack_limit $path_nets $clock_nets $shapes $unrouted]
