# ===========================================================================
# handoff_sdc.tcl : hand-off constraints read on the hand-off views
# ===========================================================================

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $::env(HANDOFF_THREADS)
set handoff $build/handoff
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set sdc     $::env(HANDOFF_SDC)
set report  $::env(CHECK_SETUP_REPORT)

# ---------------------------------------------------------------------------
# Views of one corner
# ---------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_$corner.spef
read_sdc $sdc

# ---------------------------------------------------------------------------
# Gaps in the constraints
# ---------------------------------------------------------------------------

check_setup -verbose > $report

# Three gaps are accepted. rst_n has no input delay, because the crossing
# bound times it, so the first stage of the fabric domain's rst_n
# synchronizer, which rst_n alone feeds, counts as an unconstrained endpoint
# although that bound times it, and so do inputs that nothing reads, since
# they end nowhere.
proc bounded_from_rst_n {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {[llength $starts] != 1 || [get_full_name [lindex $starts 0]] ne "rst_n"} {
    return 0
  }
  expr {[llength [find_timing_paths -from [get_ports rst_n] -to $pin -path_delay max]] > 0}
}

proc unread_input {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  expr {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]}
}

set in [open $report]
set warning ""
set gaps 0
while {[gets $in line] >= 0} {
  if {[regexp {^Warning: (.*)$} $line -> warning]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "*missing set_input_delay*" $warning] && $name eq "rst_n"} continue
  if {[string match "*unconstrained endpoints*" $warning] && [unread_input $name]} continue
  if {[string match "*unconstrained endpoints*" $warning] && [bounded_from_rst_n $name]} continue
  puts "gap: $warning $name"
  incr gaps
}
close $in
if {$gaps} {
  error "check_setup finds $gaps gaps in the $mode constraints at the $corner corner, see $report"
}

# ---------------------------------------------------------------------------
# Slack against the final database
# ---------------------------------------------------------------------------

set in [open $handoff/log/${design}_$mode.slack]
set found 0
while {[gets $in line] >= 0} {
  lassign $line name - setup - hold
  if {$name ne $corner} continue
  set found 1
  set views_setup [worst_slack -max]
  set views_hold  [worst_slack -min]
  puts [format "%s %s: setup %.4f hold %.4f on the views, %.4f and %.4f on the final database" \
    $mode $corner $views_setup $views_hold $setup $hold]
  if {abs($views_setup - $setup) > 0.001 || abs($views_hold - $hold) > 0.001} {
    error "the $mode constraints give other slack on the views than on the final database"
  }
}
close $in
if {!$found} {
  error "no slack of the $corner corner for the $mode constraints"
}
