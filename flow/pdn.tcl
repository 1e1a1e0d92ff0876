# ===========================================================================
# pdn.tcl : rails, macro straps and top stripes
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

read_libraries
read_db $build/scan/$design.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The TopMetal1 stripes are the block's supply pins, and TopMetal2 is left
# to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -spacing [expr {$stripe_pitch / 2 - $stripe_width}] -offset [expr {$stripe_pitch / 4}]

# Two columns of vias in each stack from a stripe to a rail carry the rail's
# current and leave the rest of the stripe's width to upright signal tracks
# below it (record 27, trial P)
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4, so horizontal Metal5 straps
# cross them and carry the supply up to the stripes
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Gap rows
# ---------------------------------------------------------------------------

# The rows inside the gap between the macro columns hold no cell, since the
# gap is blocked for the placer, so their rails would only draw stacks under
# the stripe that crosses the gap. They are set aside while the grid is made
# and restored after it, so that the placer sees the same rows.
set block [ord::get_db_block]
set xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend xs [[$inst getBBox] xMin]
  }
}
set xs     [lsort -integer -unique $xs]
set master [[ord::get_db] findMaster $macro_master]
set gap_lx [expr {[lindex $xs 0] + [$master getWidth]}]
set gap_ux [lindex $xs end]
set gap_uy 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set gap_uy [expr {max($gap_uy, [[$inst getBBox] yMax])}]
  }
}
set gap_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $gap_lx || [$box xMax] > $gap_ux || [$box yMax] > $gap_uy} continue
  lappend gap_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
    [$row getSiteCount] [$row getSpacing]]
  odb::dbRow_destroy $row
}
puts "gap rows set aside: [llength $gap_rows]"

pdngen

# ---------------------------------------------------------------------------
# Channel mouths
# ---------------------------------------------------------------------------

# Every net that enters or leaves a channel between macros passes its
# mouths, at both ends of each macro column, where the stacks from the
# nearest stripes to the rails close a horizontal track of Metal3 and Metal5
# on each rail's line. Within half a stripe pitch of each mouth the
# channel's rails are fed from the next stripes instead (record 34). A stack
# is its vias and the small patches between them on Metal2 to Metal5, which
# go with it.
set macro_h [$master getHeight]
set tops    {}
set bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  lappend tops    [$box yMax]
  lappend bottoms [$box yMin]
}
set tops    [lsort -integer -unique $tops]
set bottoms [lsort -integer -unique $bottoms]
set channels {}
foreach top $tops {
  foreach bottom $bottoms {
    if {$bottom > $top && $bottom - $top < $macro_h} {
      lappend channels [list $top $bottom]
    }
  }
}
set mouths [list [lindex $xs 0] $gap_lx $gap_ux [expr {$gap_ux + [$master getWidth]}]]
set reach  [expr {[ord::microns_to_dbu $stripe_pitch] / 2}]
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
      } else {
        if {[[$sbox getTechLayer] getName] in {Metal1 TopMetal1}} continue
        set x [$sbox xCenter]
        set y [$sbox yCenter]
      }
      set inside 0
      foreach channel $channels {
        lassign $channel low high
        if {$y > $low && $y < $high} { set inside 1 }
      }
      if {!$inside} continue
      foreach mouth $mouths {
        if {abs($x - $mouth) < $reach} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "channels [llength $channels], mouths $mouths, stack shapes removed at the mouths: $removed"

# ---------------------------------------------------------------------------
# Short pieces
# ---------------------------------------------------------------------------

# The grid draws a short TopMetal1 stripe of its own for rows that no
# stripe of a net crosses, such as the two row pieces that the top macros'
# halo leaves in the gap. Such a piece reaches no other shape of its net,
# so each is joined on TopMetal1 to the nearest stripe of its net with no
# stripe of the other net between them.
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set stripes {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
      lappend stripes [list $name $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

set half_height [expr {[[$block getCoreArea] dy] / 2}]
set joined 0
foreach piece $stripes {
  lassign $piece name swire lx ly ux uy
  if {$uy - $ly >= $half_height} continue
  set best {}
  foreach stripe $stripes {
    lassign $stripe stripe_name - slx sly sux suy
    if {$stripe_name ne $name || $suy - $sly < $half_height || $sly > $ly || $suy < $uy} continue
    if {$sux <= $lx} {
      set span [list $sux $lx]
    } elseif {$slx >= $ux} {
      set span [list $ux $slx]
    } else {
      continue
    }
    lassign $span from to
    set crossed 0
    foreach other $stripes {
      lassign $other other_name - olx oly oux ouy
      if {$other_name ne $name && $oux > $from && $olx < $to && $ouy > $ly && $oly < $uy} {
        set crossed 1
      }
    }
    if {!$crossed && ($best eq {} || $to - $from < [lindex $best 1] - [lindex $best 0])} {
      set best $span
    }
  }
  if {$best eq {}} {
    error "no $name stripe can join the TopMetal1 piece at ($lx $ly) ($ux $uy)"
  }
  odb::dbSBox_create $swire $top_layer [lindex $best 0] $ly [lindex $best 1] $uy STRIPE
  incr joined
}
puts "short TopMetal1 pieces joined: $joined"

# Gap rows back, with no rails
foreach row $gap_rows {
  lassign $row name site x y orient count spacing
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
}

write_db  $build/pdn/$design.odb
write_def $build/pdn/$design.def
