# ===========================================================================
# corners.tcl : corners, constraints and reports after placement
# ===========================================================================

# ---------------------------------------------------------------------------
# Libraries at both corners
# ---------------------------------------------------------------------------

set fast_libs [list \
  $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $pdk/sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib]

set corners {slow fast}

proc read_corners {} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# ---------------------------------------------------------------------------
# Extracted wires at each corner
# ---------------------------------------------------------------------------

# The kit's extraction rules are nominal only, and sign-off reads its slow
# corner at 1.12 times their capacitance and its fast corner at 0.88. On
# nominal wires the routed block of run 15 read 0.38 ns better than at 1.12,
# so the repairs after routing time copies scaled so.
proc read_corner_spefs {spef} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set copy [file rootname $spef]_$corner.spef
    exec python3 scripts/scale_spef.py --factor $factor $spef $copy
    read_spef -corner $corner $copy
  }
}

# Estimated wires get the same factors, corner by corner, so that repair on
# global routes aims at the slack that the extracted wires will give. The
# platform's values are read from its file and applied to every corner, then
# each layer's capacitance is set again for the two corners.
proc read_scaled_wire_rc {platform} {
  source $platform/setRC.tcl
  set in [open $platform/setRC.tcl]
  set lines [split [read $in] "\n"]
  close $in
  set scaled 0
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer res cap]} {
      foreach {corner factor} {slow 1.12 fast 0.88} {
        set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $factor}]
      }
      incr scaled
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind res cap]} {
      foreach {corner factor} {slow 1.12 fast 0.88} {
        set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $factor}]
      }
      incr scaled
    }
  }
  if {$scaled < 7} {
    error "read_scaled_wire_rc: only $scaled layer and wire values found in $platform/setRC.tcl"
  }
}

# ---------------------------------------------------------------------------
# Clock routing layers
# ---------------------------------------------------------------------------

# Clock nets keep off Metal2, whose resistance is four times Metal4's; on it
# the tree's long nets past the macros reached 0.5 ns of slew after routing
set clock_layers Metal3-Metal5

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------

# The last is the SDC's hold uncertainty on clk
set hold_margin      0.05
set sram_hold_margin 0.10
set hold_uncertainty 0.05

proc sram_clock_pins {} {
  global macro_master
  return [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name == A_CLK"]
}

# The SDC is read with the tree built, so that the port budgets count from
# the mean register arrival. The SRAM clock pins then get a larger hold
# uncertainty, so that hold repair keeps its margin at the macro inputs alone,
# whose hold window is over 1 ns at the slow corner. A pin's uncertainty
# replaces its clock's.
proc read_constraints {} {
  global func_sdc hold_margin sram_hold_margin hold_uncertainty macro_master
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] [sram_clock_pins]

  # On estimated wires the SRAM view's A_DOUT pins read a capacitance limit
  # of 0, which no load meets, so repair would only put buffers on the read
  # path; the read data nets stay as placed
  set read_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name =~ A_DOUT*"]
  set_dont_touch [get_nets -of_objects $read_pins]
}

# ---------------------------------------------------------------------------
# Stage report
# ---------------------------------------------------------------------------

set path_groups {clk hclk {gated clock} asynchronous {path delay}}
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set stage_start [clock seconds]

# Worst slack and sum of the negative slacks of one path group
proc group_slack {group corner delay} {
  set ends [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
    -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner -group_path_count 1]
  }
  if {![llength $ends]} {
    return {- - 0}
  }
  set worst 1e9
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [format %.3f $worst] [format %.2f $total] $failing]
}

# Early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin] ($corner)"
  }
  return [list $early $late]
}

# Clock pins of the registers that ports launch or capture
proc port_registers {clock} {
  set pins {}
  set inputs  [find_timing_paths -from [all_inputs] -to [get_clocks $clock] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  set outputs [find_timing_paths -from [get_clocks $clock] -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach end $inputs {
    set cell [get_cells -of_objects [get_property $end endpoint]]
    if {[get_property $cell is_macro]} continue
    lappend pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
  }
  foreach end $outputs {
    set cell [get_cells -of_objects [get_property $end startpoint]]
    if {[get_property $cell is_macro]} continue
    lappend pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
  }
  return [lsort -unique $pins]
}

# Input pins of every cell on the clock nets: tree buffers, gates, registers
# and macros
proc clock_network_pins {} {
  set pins {}
  set nets {}
  foreach port {clk hclk} {
    lappend nets [[[ord::get_db_block] findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Timing by group and corner, clock arrivals, limits, area and cell count,
# and whatever figures the stage adds (overflow, DRC, antennas)
proc report_stage {title file {figures {}}} {
  global corners path_groups stage_start
  set out [open $file w]

  # Figures as the SDC alone gives them
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_uncertainty -hold [sram_clock_pins]
  }

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  puts $out $title
  puts $out ""
  puts $out [format "%-14s %-6s %10s %10s %7s %10s %10s %7s" \
    group corner "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends]
  foreach group $path_groups {
    foreach corner $corners {
      lassign [group_slack $group $corner max] setup_worst setup_total setup_ends
      lassign [group_slack $group $corner min] hold_worst hold_total hold_ends
      puts $out [format "%-14s %-6s %10s %10s %7s %10s %10s %7s" \
        $group $corner $setup_worst $setup_total $setup_ends $hold_worst $hold_total $hold_ends]
    }
  }

  puts $out ""
  foreach corner $corners {
    puts $out [format "%-28s %-6s setup %8.3f  hold %8.3f  setup TNS %10.2f" "design" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [total_negative_slack -max -corner $corner]]
  }

  # Clock arrivals, once a tree stands
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $out ""
    foreach corner $corners {
      foreach clock {clk hclk} {
        puts $out [format "%-28s %-6s %8.3f ns" "mean arrival $clock" $corner [mean_clock_arrival $clock $corner]]
      }
      set earliest 1e9
      set latest   -1e9
      foreach pin [sram_clock_pins] {
        lassign [clock_arrival $pin $corner] early late
        set earliest [expr {min($earliest, $early)}]
        set latest   [expr {max($latest, $late)}]
      }
      puts $out [format "%-28s %-6s %8.3f to %.3f ns" "SRAM clock arrival" $corner $earliest $latest]
    }
    foreach clock {clk hclk} {
      set registers [port_registers $clock]
      foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        set most 0.0
        foreach pin $registers {
          lassign [clock_arrival $pin $corner] early late
          set most [expr {max($most, abs(($early + $late) / 2 - $mean))}]
        }
        puts $out [format "%-28s %-6s %8.3f ns (%d registers)" "port registers off mean $clock" \
          $corner $most [llength $registers]]
      }
    }
    set slowest 0.0
    foreach pin [clock_network_pins] {
      set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
    puts $out [format "%-28s %-6s %8.3f ns" "clock pin slew" slow $slowest]
  }

  # Limits
  puts $out ""
  puts $out [format "%-28s %8d" "slew violations" [sta::max_slew_violation_count]]
  puts $out [format "%-28s %8d" "capacitance violations" [sta::max_capacitance_violation_count]]
  puts $out [format "%-28s %8d" "fanout violations" [sta::max_fanout_violation_count]]

  # Cells without fill
  set cells 0
  set cell_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $out ""
  puts $out [format "%-28s %8d" "cells (no fill)" $cells]
  puts $out [format "%-28s %12.0f um2" "cell area (no fill)" $cell_area]
  puts $out [format "%-28s %12.0f um2" "fill area" $fill_area]
  puts $out [format "%-28s %12.0f um2" "core area" $core_area]

  dict for {name value} $figures {
    puts $out [format "%-28s %8s" $name $value]
  }
  puts $out [format "%-28s %8d s" "run time" [expr {[clock seconds] - $stage_start}]]
  close $out
}
