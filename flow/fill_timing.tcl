# ===========================================================================
# fill_timing.tcl : timing of the final database with the GDS's metal fill
# ===========================================================================
#
# The final stage extracts the routed wires alone, and the metal fill is
# added to the GDS after it. Here a copy of the final database takes every
# metal fill box of the GDS as a shape of the VSS net, so that the
# extraction counts the fill as grounded metal, which gives at least the
# capacitance that floating fill adds. The copy is extracted with the final
# stage's rules, read at each corner with the final stage's scaling, and
# reported as the final stage reports. The copy is never streamed: its fill
# is on VSS only for the extraction.

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads

foreach name {FILL_BOXES FILL_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FILL TIMING FAIL $name is not set"
    exit 1
  }
}
set boxes_file $::env(FILL_BOXES)
set dir        $::env(FILL_DIR)
if {![file readable $boxes_file]} {
  puts "FILL TIMING FAIL $boxes_file is missing"
  exit 1
}

read_corners
read_db $build/final/$design.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------------
# Fill boxes on VSS
# ---------------------------------------------------------------------------

set ground [$block findNet VSS]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
  puts "FILL TIMING FAIL the database has no VSS ground net"
  exit 1
}
set swire [odb::dbSWire_create $ground ROUTED]
array set layers {}
array set added {}
set in [open $boxes_file]
while {[gets $in line] >= 0} {
  if {[llength $line] != 5} {
    puts "FILL TIMING FAIL unread line in $boxes_file: $line"
    exit 1
  }
  lassign $line name x1 y1 x2 y2
  if {![info exists layers($name)]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      puts "FILL TIMING FAIL no layer $name in the technology"
      exit 1
    }
    set layers($name) $layer
    set added($name) 0
  }
  odb::dbSBox_create $swire $layers($name) $x1 $y1 $x2 $y2 DRCFILL
  incr added($name)
}
close $in
set total 0
foreach name [lsort [array names added]] {
  puts [format "fill box count %-10s %8d" $name $added($name)]
  incr total $added($name)
}
if {$total == 0} {
  puts "FILL TIMING FAIL $boxes_file holds no box"
  exit 1
}

# ---------------------------------------------------------------------------
# Extraction and timing, as in the final stage
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/$design.spef
read_corner_spefs $dir/$design.spef
read_constraints

foreach clock {clk hclk} {
  report_checks -path_group $clock -path_delay max -corner slow -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $dir/paths_$clock.rpt
  report_checks -path_group $clock -path_delay min -corner fast -group_path_count 20 \
    -endpoint_path_count 1 -digits 3 > $dir/hold_$clock.rpt
}
report_stage "Final, with the metal fill as grounded metal" $dir/$design.rpt [dict create \
  "fill boxes" $total]

# A copy of the DEF for sign-off's timing alone, never for the layout checks
if {[info exists ::env(FILL_DEF)] && $::env(FILL_DEF) ne ""} {
  write_def $::env(FILL_DEF)
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

# Nominal wire capacitance of every net, from the final stage's SPEF and
# this one; unless the fill adds to it, the extraction did not see the fill
proc spef_capacitance {path} {
  set in [open $path]
  set total 0.0
  set nets 0
  set unit ""
  while {[gets $in line] >= 0} {
    if {[string match "\*C_UNIT *" $line]} {
      set unit [lrange $line 1 2]
    } elseif {[string match "\*D_NET *" $line]} {
      set total [expr {$total + [lindex $line 2]}]
      incr nets
    }
  }
  close $in
  if {$unit ne "1 PF" || $nets == 0} {
    puts "FILL TIMING FAIL $path has no nets in pF (unit '$unit', $nets nets)"
    exit 1
  }
  return $total
}
set base [spef_capacitance $build/final/$design.spef]
set with [spef_capacitance $dir/$design.spef]

set failures {}
if {$with <= $base} {
  lappend failures "extraction: the fill adds no capacitance ($base pF without, $with pF with)"
}
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold  [worst_slack -min -corner $corner]
  if {$setup < 0} {
    lappend failures [format "setup at the %s corner: %.3f ns" $corner $setup]
  }
  if {$hold < 0} {
    lappend failures [format "hold at the %s corner: %.3f ns" $corner $hold]
  }
}

set out [open $dir/$design.rpt a]
puts $out ""
puts $out [format "%-28s %10.3f pF" "wire capacitance, no fill" $base]
puts $out [format "%-28s %10.3f pF (%+.1f%%)" "wire capacitance, fill" $with [expr {100.0 * ($with / $base - 1)}]]
puts $out ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $out "FILL TIMING FAIL $failure"
    puts "FILL TIMING FAIL $failure"
  }
  close $out
  exit 1
}
puts $out "FILL TIMING PASS no negative setup or hold slack at either corner, with $total fill boxes as grounded metal"
close $out
puts "FILL TIMING PASS $total boxes"
