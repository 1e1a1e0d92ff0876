# ===========================================================================
# views_timing.tcl : flat port timing of the final database at one corner
# ===========================================================================

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(VIEW_CORNER)

# ---------------------------------------------------------------------------
# Final database at one corner
# ---------------------------------------------------------------------------

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build/final/$design.odb
read_spef $build/final/${design}_$corner.spef

# ---------------------------------------------------------------------------
# Constraints as the timing views were written
# ---------------------------------------------------------------------------

# The views are written without the ports' driving cells, and the port
# delays are replaced by zero on each port's own clock
rename set_driving_cell ""
proc set_driving_cell {args} {}

rename set_input_delay  sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
set port_clocks {}
proc record_port_clock {arguments} {
  set clock [get_clocks [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]]
  foreach port [lindex $arguments end] {
    dict set ::port_clocks [get_full_name $port] [get_name $clock]
  }
}
proc set_input_delay {args} { record_port_clock $args }
proc set_output_delay {args} { record_port_clock $args }

set ::clock_tree_built 1
read_sdc $func_sdc

rename set_input_delay ""
rename set_output_delay ""
dict for {port clock} $port_clocks {
  if {[get_property [get_ports $port] direction] eq "input"} {
    sdc_set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    sdc_set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# A view's setup and hold leave the clock uncertainty to the chip
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ---------------------------------------------------------------------------
# Port times
# ---------------------------------------------------------------------------

proc least_slack {paths} {
  set least ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

set out [open $::env(FLAT_TIMING) w]

# Setup and hold at an input, as the earliest and latest data edge at the
# port against the clock edge at its clock port
dict for {port clock} $port_clocks {
  if {[get_property [get_ports $port] direction] ne "input"} continue
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set slack [least_slack [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]]
    if {$slack ne ""} {
      puts $out [format "%s %s setup %s %.6f" $port $clock $edge [expr {$period - $slack}]]
    }
    set slack [least_slack [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]]
    if {$slack ne ""} {
      puts $out [format "%s %s hold %s %.6f" $port $clock $edge [expr {-$slack}]]
    }
  }
}

# The views' clock-to-output arcs are nominal, because the chip derates them
# as it derates its own cells, so outputs are timed without the derates
unset_timing_derate
dict for {port clock} $port_clocks {
  if {[get_property [get_ports $port] direction] ne "output"} continue
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set slack [least_slack [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max]]
    if {$slack ne ""} {
      puts $out [format "%s %s late %s %.6f" $port $clock $edge [expr {$period - $slack}]]
    }
    set slack [least_slack [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay min]]
    if {$slack ne ""} {
      puts $out [format "%s %s early %s %.6f" $port $clock $edge $slack]
    }
  }
}
close $out
