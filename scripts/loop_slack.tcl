# ===========================================================================
# loop_slack.tcl : setup slack of the accumulator and ramp loops
# ===========================================================================

source flow/settings.tcl
set_thread_count 4

# ---------------------------------------------------------------------------
# Design at the slow corner
# ---------------------------------------------------------------------------

foreach name {LOOP_DEF LOOP_SDC LOOP_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "LOOP SLACK FAIL $name is not set"
    exit 1
  }
}
foreach path [list $::env(LOOP_DEF) $::env(LOOP_SDC)] {
  if {![file readable $path]} {
    puts "LOOP SLACK FAIL $path is missing"
    exit 1
  }
}

read_libraries
read_def $::env(LOOP_DEF)

# The func constraints carry the 5% derates; with a tree in the layout the
# clocks are propagated
set ::clock_tree_built [expr {[info exists ::env(LOOP_CLOCK_TREE)] && $::env(LOOP_CLOCK_TREE) eq "1"}]
read_sdc $::env(LOOP_SDC)

if {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""} {
  read_spef $::env(LOOP_SPEF)
  set parasitics "SPEF $::env(LOOP_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ---------------------------------------------------------------------------
# Loop registers
# ---------------------------------------------------------------------------

# Four engines with a real and an imaginary accumulator, and one ramp for
# each real part of the four inverse terms
set expected {}
foreach engine {h11 h12 h21 h22} {
  foreach part {re im} {
    lappend expected [list u_corr_$engine.acc_$part 28]
  }
}
for {set part 0} {$part < 8} {incr part} {
  lappend expected [list "u_interp.g_part\[$part\].ramp" 42]
}

set loop_pattern {^(u_corr_h[12][12]\.acc_(?:re|im)|u_interp\.g_part\[[0-9]+\]\.ramp)\[[0-9]+\]}
array set members {}
foreach cell [all_registers -cells] {
  if {[regexp $loop_pattern [get_full_name $cell] -> register]} {
    lappend members($register) $cell
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# One path comes back for each path group, the reset recovery checks
# included, and the worst of them counts
proc worst_path {args} {
  set worst {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  return $worst
}

set report   [open $::env(LOOP_REPORT) w]
set failures 0
set worst    ""

proc emit {text} {
  global report
  puts $report $text
  puts $text
}

emit "Loop registers at the slow corner, parasitics $parasitics"
emit [format "%-28s %5s %10s %10s  %s" register bits slack loop "worst start point"]

foreach entry $expected {
  lassign $entry register width
  if {![info exists members($register)]} {
    emit "LOOP SLACK FAIL $register is missing from the netlist"
    incr failures
    continue
  }
  set cells $members($register)
  if {[llength $cells] != $width} {
    emit "LOOP SLACK FAIL $register has [llength $cells] of its $width bits"
    incr failures
  }

  set into [worst_path -to $cells]
  set loop [worst_path -from $cells -to $cells]
  if {$into eq {} || $loop eq {}} {
    emit "LOOP SLACK FAIL $register has no constrained path into it or around it"
    incr failures
    continue
  }
  lassign $into slack start
  lassign $loop loop_slack
  emit [format "%-28s %5d %10.3f %10.3f  %s" $register [llength $cells] $slack $loop_slack $start]

  if {$slack < 0.0 || $loop_slack < 0.0} {
    emit "LOOP SLACK FAIL $register has negative setup slack"
    incr failures
  }
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $register $slack]
  }
}

if {$failures > 0} {
  emit "LOOP SLACK FAIL $failures problems"
  close $report
  exit 1
}
emit [format "LOOP SLACK PASS %d loops, worst %.3f ns at %s" [llength $expected] [lindex $worst 1] [lindex $worst 0]]
close $report
exit 0
