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

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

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

pdngen

write_db  $build/pdn/$design.odb
write_def $build/pdn/$design.def
