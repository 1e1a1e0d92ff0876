# ===========================================================================
# floorplan.tcl : outline, keep-out, macros, blockages and pins
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

read_libraries
read_verilog $build/synth/xpic_synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ---------------------------------------------------------------------------
# Area with scan flops
# ---------------------------------------------------------------------------

# Scan flops replace the plain ones after this stage, so the outline is sized
# for their larger area now
array set twin $scan_twins
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    continue
  }
  if {[info exists twin([$master getName])]} {
    set master [$db findMaster $twin([$master getName])]
  }
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline stays as sized at RTL freeze, so that later RTL changes keep
# the block's footprint. Only the start utilization follows the new area
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width  [to_um [$site getWidth]]
set row_height  [to_um [$site getHeight]]

set mx          [expr {$core_margin_sites * $site_width}]
set my          [expr {$core_margin_rows * $row_height}]
set keepout_in  [expr {($keepout_size - $mx) * ($keepout_size - $my)}]

set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2 * $my}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2 * $mx}]

set core_lx $mx
set core_ly $my
set core_ux [expr {$mx + $core_width}]
set core_uy [expr {$my + $core_height}]

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# The cells' pins sit on a 0.48 by 0.42 grid, which the LEF's pitches miss
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

set keepout_lx [expr {$die_width - $keepout_size}]
set keepout_uy $keepout_size

# Rows stop at the keep-out's west edge
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[to_um [lindex $origin 1]] >= $keepout_uy} continue
  set name   [$row getName]
  set orient [$row getOrient]
  set count  [expr {int(floor(($keepout_lx - [to_um [lindex $origin 0]]) / $site_width))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count [to_dbu $site_width]
}

create_blockage -region [list $keepout_lx 0 $die_width $keepout_uy]

# Every layer is closed to the block's wires over the keep-out, so the grid
# and the router both stay out
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [to_dbu $keepout_lx] 0 [to_dbu $die_width] [to_dbu $keepout_uy]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 12} {
  error "found [llength $macros] instances of $macro_master, not 12"
}

# Signal pins of the master on its south edge face north once mirrored, so the
# lower macro of a pair is MX and the upper R0; pins on the north edge swap them
set master      [$db findMaster $macro_master]
set macro_w     [to_um [$master getWidth]]
set macro_h     [to_um [$master getHeight]]
set pin_y_sum   0.0
set pin_count   0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  set pin_y_sum [expr {$pin_y_sum + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  incr pin_count
}
if {$pin_y_sum / $pin_count < $macro_h / 2} {
  set lower_orient MX
  set upper_orient R0
} else {
  set lower_orient R0
  set upper_orient MX
}

proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

set column_x [list \
  [snap $west_strip $site_width 0] \
  [snap [expr {$west_strip + $macro_w + $column_gap}] $site_width 0]]
set pair_step [expr {2 * $macro_h + $pin_channel + $pair_gap}]

# Macro m holds lane m mod 4 of beat m / 4. Each pair holds one beat's
# lanes 0 and 1 (west column) or 2 and 3 (east column), so the head select
# of a lane draws from the three channels of one column only
set channels {}
foreach name $macros {
  if {![regexp {g_sram\\?\[([0-9]+)\\?\]} $name -> index]} {
    error "macro $name has no index"
  }
  set column [expr {($index % 4) / 2}]
  set pair   [expr {$index / 4}]
  set upper  [expr {$index % 2}]
  set x      [lindex $column_x $column]
  set y      [snap [expr {$core_ly + $pair * $pair_step + $upper * ($macro_h + $pin_channel)}] $row_height $core_ly]
  set orient [expr {$upper ? $upper_orient : $lower_orient}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  if {!$upper} {
    lappend channels [list $x [expr {$y + $macro_h}]]
  }
}

set macro_block_ux [expr {[lindex $column_x 1] + $macro_w}]
set macro_block_uy [expr {[lindex [lindex $channels end] 1] + $pin_channel + $macro_h}]
if {$macro_block_ux >= $keepout_lx || $macro_block_uy >= $core_uy} {
  error "the macro block ($macro_block_ux x $macro_block_uy) does not fit beside the keep-out"
}

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The gap between the macro columns is the only way upright past the macros
# below Metal5, so it is kept for wires: no cell is placed in it
create_blockage -region [list [expr {[lindex $column_x 0] + $macro_w}] $core_ly \
  [lindex $column_x 1] $macro_block_uy]

# Only the macros' registers and their hold buffers belong in a pin channel,
# so its middle is kept from the placer and left to repair buffers
foreach channel $channels {
  lassign $channel x y
  set region [list $x [expr {$y + $macro_halo_y + $register_band}] \
    [expr {$x + $macro_w}] [expr {$y + $pin_channel - $macro_halo_y - $register_band}]]
  create_blockage -region $region -soft
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc place_edge {ports edge from to layer} {
  set count [llength $ports]
  set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set at    $from
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $at] }
      east  { set location [list $::die_width $at] }
      south { set location [list $at 0] }
      north { set location [list $at $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Symbol input on the west edge, lane 0 south to lane 3 north
set beat_width 192
set ports      [list in_valid in_sosf {*}[bus in_data $beat_width]]
set span       [expr {[llength $ports] * 4.2}]
set middle     [expr {$die_height / 2}]
place_edge $ports west [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] $pin_layer_horizontal

# Symbol output on the east edge above the keep-out, lane 0 south to lane 3 north
set ports [list out_valid out_sosf {*}[bus out_data $beat_width]]
place_edge $ports east [expr {$keepout_uy + 30}] [expr {$core_uy - 30}] $pin_layer_horizontal

# AHB-Lite, status and fabric clock over the register file in the north band
set ports [list hclk hresetn ahb_hsel {*}[bus ahb_haddr 12] {*}[bus ahb_htrans 2] ahb_hwrite \
  {*}[bus ahb_hsize 3] {*}[bus ahb_hburst 3] {*}[bus ahb_hprot 4] {*}[bus ahb_hwdata 32] \
  ahb_hready ahb_hreadyout ahb_hresp {*}[bus ahb_hrdata 32] irq]
set middle [expr {($west_strip + $macro_block_ux) / 2}]
set span   [expr {[llength $ports] * 4.8}]
place_edge $ports north [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] $pin_layer_vertical

# Compute clock and reset at the centre of the north edge
set middle [expr {$die_width / 2}]
place_edge {clk rst_n} north [expr {$middle - 4.8}] [expr {$middle + 4.8}] $pin_layer_vertical

# Test ports on the south edge, between the macro block and the keep-out
set ports [list test_mode scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $ports south [expr {$macro_block_ux + 30}] [expr {$keepout_lx - 30}] $pin_layer_vertical

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

set report [open $build/floorplan/floorplan.rpt w]
puts $report [format "%-28s %12.1f um2" "cells with scan flops" $cell_area]
puts $report [format "%-28s %12.1f um2" "macros" $macro_area]
puts $report [format "%-28s %7.2f x %7.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %7.2f x %7.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %12.4f" "aspect" [expr {$die_width / $die_height}]]
puts $report [format "%-28s %12.2f %%" "start utilization" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in)}]]
puts $report [format "%-28s %7.2f x %7.2f um" "macro block" $macro_block_ux $macro_block_uy]
close $report

write_db  $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
