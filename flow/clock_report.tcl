# ===========================================================================
# clock_report.tcl : clock insertion delays of the final layout
# ===========================================================================

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads

# ---------------------------------------------------------------------------
# Corner
# ---------------------------------------------------------------------------

# Typical is named here alone, since no layout stage times it. Its wires are
# the nominal extraction, which sign-off reads at that corner unscaled.
set typical_libs [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $pdk/sg13g2_sram/lib/${macro_master}_typ_1p20V_25C.lib]

set spef_of(slow)    $build/final/${design}_slow.spef
set spef_of(typical) $build/final/$design.spef
set spef_of(fast)    $build/final/${design}_fast.spef

if {![info exists ::env(CLOCK_CORNER)] || ![info exists spef_of($::env(CLOCK_CORNER))]} {
  error "CLOCK_CORNER must be one of [lsort [array names spef_of]]"
}
set corner $::env(CLOCK_CORNER)
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
} else {
  set report_file $build/notes/clock_$corner.rpt
}

# ---------------------------------------------------------------------------
# Layout, parasitics and constraints
# ---------------------------------------------------------------------------

# One corner's libraries only, as for the timing views
set libs [set ${corner}_libs]
foreach lib $libs {
  read_liberty $lib
}
read_db $build/final/$design.odb
read_spef $spef_of($corner)

set ::clock_tree_built 1
read_sdc $func_sdc

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Each pin counts at the middle of its early and late arrival. The SDC's
# derates are 0.95 and 1.05, so that is the arrival without derates, and it
# is the arrival that the port budgets take their mean of.
proc arrivals {pins} {
  set middles {}
  set earliest 1e9
  set latest   -1e9
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    lappend middles [expr {($early + $late) / 2}]
    set earliest [expr {min($earliest, $early)}]
    set latest   [expr {max($latest, $late)}]
  }
  if {![llength $middles]} {
    error "no clock pins to measure"
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  return [dict create count [llength $middles] min [tcl::mathfunc::min {*}$middles] \
    mean $mean max [tcl::mathfunc::max {*}$middles] early $earliest late $latest]
}

# Rising-edge registers of a clock, the SRAMs left out
proc register_clock_pins {clock} {
  global macro_master
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} {
      lappend pins $pin
    }
  }
  return $pins
}

set clk_registers  [arrivals [register_clock_pins clk]]
set sram_pins      [arrivals [sram_clock_pins]]
set hclk_registers [arrivals [register_clock_pins hclk]]

set clk_mean [dict get $clk_registers mean]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set out [open $report_file w]
puts $out "Clock insertion delay, $corner corner"
puts $out ""
puts $out [format "%-16s %s" "layout" $build/final/$design.odb]
puts $out [format "%-16s %s" "parasitics" $spef_of($corner)]
foreach lib $libs {
  puts $out [format "%-16s %s" "library" [file tail $lib]]
}
puts $out [format "%-16s %s" "constraints" "$func_sdc, propagated clocks"]
puts $out ""
puts $out "From the clock port to the clock pin, in ns. Min, mean and max are taken"
puts $out "over the pins, each midway between its early and late arrival. Early and"
puts $out "late are the extremes with the SDC's derates."
puts $out ""
puts $out [format "%-18s %6s %8s %8s %8s %8s %8s" group pins min mean max early late]
foreach {name figures} [list "clk registers" $clk_registers "SRAM clock pins" $sram_pins \
    "hclk registers" $hclk_registers] {
  puts $out [format "%-18s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $name {*}[dict values $figures]]
}
puts $out ""
puts $out [format "%-32s %8.3f ns" "SRAM lead over mean clk, mean" [expr {$clk_mean - [dict get $sram_pins mean]}]]
puts $out [format "%-32s %8.3f ns" "SRAM lead over mean clk, least" [expr {$clk_mean - [dict get $sram_pins max]}]]
puts $out [format "%-32s %8.3f ns" "SRAM lead over mean clk, most" [expr {$clk_mean - [dict get $sram_pins min]}]]
close $out
