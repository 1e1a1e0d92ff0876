# ===========================================================================
# scan_stitch.tcl : stitch the scan chains by placed location
# ===========================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------------

# Follows a clock net back through clock gates, buffers and inverters to the
# port that drives it
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp* $master]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set port [clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

set flops(clk)  {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk hclk}} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  lappend flops($clock) $inst
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# A serpentine through horizontal bands keeps each link short
set band_height 50.0

proc serpentine {insts} {
  global band_height dbu
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# A chain that ended on a synchronizer's first stage would let the scan output
# follow a flop that samples another clock, so such a flop moves up the chain
proc first_stage {inst} {
  return [regexp {_(sync|reset|seen)\.stage1($|[^A-Za-z0-9_])} [$inst getName]]
}

# A chain that ended on a flop with its reset tied off would leave its scan
# output unknown after reset in functional mode, so the last flop is one that
# synthesis named as a register with an asynchronous reset or set
proc reset_flop {inst} {
  return [regexp {\$_DFFE?_P[NP][01]} [$inst getName]]
}

# The first and last flop of a chain are port registers, whose clock arrival
# must stay near the mean of their clock. Behind a clock gate it came 0.55 ns
# late at the slow corner (run 14, a prefetch slot flop after scan_in[4]), so
# both ends are flops clocked without a gate.
proc gated_net {net} {
  global gated_of_net
  if {[info exists gated_of_net($net)]} {
    return $gated_of_net($net)
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set gated 1
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set gated [gated_net [[$inst findITerm A] getNet]]
    }
  }
  set gated_of_net($net) $gated
  return $gated
}

proc ungated {inst} {
  return [expr {![gated_net [[$inst findITerm CLK] getNet]]}]
}

# Regions of datapath flops hold no flop with a reset, so the last flop of
# each chain is taken first: the suitable flop nearest the chain's even end
proc suitable {inst} {
  return [expr {![first_stage $inst] && [reset_flop $inst] && [ungated $inst]}]
}

proc end_clear {chain} {
  for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
    if {[suitable [lindex $chain $k]]} {
      set last [lindex $chain $k]
      return [concat [lreplace $chain $k $k] [list $last]]
    }
  }
  error "a chain holds no ungated flop with a reset that is not a synchronizer first stage"
}

# The ungated flop nearest the start of a chain moves to its head
proc head_clear {chain} {
  for {set k 0} {$k < [llength $chain]} {incr k} {
    if {[ungated [lindex $chain $k]]} {
      set first [lindex $chain $k]
      return [concat [list $first] [lreplace $chain $k $k]]
    }
  }
  error "a chain holds no ungated flop"
}

set clk_order [serpentine $flops(clk)]
set clk_count [llength $clk_order]
set clk_chains [expr {$scan_chains - 1}]
set reserved  {}
for {set i 1} {$i <= $clk_chains} {incr i} {
  set target [expr {$i * $clk_count / $clk_chains - 1}]
  set found  -1
  for {set step 0} {$step < $clk_count && $found < 0} {incr step} {
    foreach k [list [expr {$target - $step}] [expr {$target + $step}]] {
      if {$k >= 0 && $k < $clk_count && $k ni $reserved && [suitable [lindex $clk_order $k]]} {
        set found $k
        break
      }
    }
  }
  if {$found < 0} {
    error "fewer than $clk_chains clk flops have a reset"
  }
  lappend reserved $found
}

# Each chain's head is an ungated flop, taken from the whole order nearest
# the chain's start, since a stretch of gated registers can fill a chain
set ends      {}
foreach k $reserved {
  lappend ends [lindex $clk_order $k]
}
set heads {}
for {set i 0} {$i < $clk_chains} {incr i} {
  set target [expr {$i * $clk_count / $clk_chains}]
  set found  -1
  for {set step 0} {$step < $clk_count && $found < 0} {incr step} {
    foreach k [list [expr {$target + $step}] [expr {$target - $step}]] {
      if {$k >= 0 && $k < $clk_count && $k ni $reserved && [ungated [lindex $clk_order $k]]} {
        set found $k
        break
      }
    }
  }
  if {$found < 0} {
    error "fewer than $clk_chains ungated clk flops are left for the chain heads"
  }
  lappend reserved $found
  lappend heads [lindex $clk_order $found]
}
set rest {}
for {set k 0} {$k < $clk_count} {incr k} {
  if {$k ni $reserved} {
    lappend rest [lindex $clk_order $k]
  }
}

set rest_count [llength $rest]
set chains     {}
for {set i 0} {$i < $clk_chains} {incr i} {
  set from [expr {$i * $rest_count / $clk_chains}]
  set to   [expr {($i + 1) * $rest_count / $clk_chains - 1}]
  lappend chains [concat [list [lindex $heads $i]] [lrange $rest $from $to] [list [lindex $ends $i]]]
}
lappend chains [head_clear [end_clear [serpentine $flops(hclk)]]]

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]

set report [open $build/place/scan_chains.rpt w]
for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [lindex $chains $i]

  # Scan input port to the first flop
  set port [$block findBTerm "scan_in\[$i\]"]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$i\]"]
    $port connect $net
  }

  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # The scan output was held low until now, by a buffer after a tie cell
  set port   [$block findBTerm "scan_out\[$i\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
    error "scan_out\[$i\] is not driven by a buffer"
  }
  set input [$driver findITerm A]
  $input disconnect
  $input connect $net

  puts $report [format "chain %2d  %-4s  %6d flops  last %s" $i \
    [expr {$i < $scan_chains - 1 ? "clk" : "hclk"}] [llength $chain] [[lindex $chain end] getName]]
}
close $report
