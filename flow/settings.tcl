# ===========================================================================
# settings.tcl : libraries and settings of every layout stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and libraries
# ---------------------------------------------------------------------------

set design       xpic
set build        build/xpic
set pdk          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_master RM_IHPSG13_1P_256x48_c2_bm_bist
set site_name    CoreSite

# The platform's views of the kit, which sign-off reads too. The SRAM's
# Liberty is the kit's own, because the platform's copy gives A_DOUT a limit
# of 6.4e-14 pF, which no net meets, where the kit gives 0.064 pF.
set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lef  $platform/lef/sg13g2_stdcell.lef
set macro_lef $platform/lef/$macro_master.lef

set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $pdk/sg13g2_sram/lib/${macro_master}_slow_1p08V_125C.lib]

set func_sdc  sdc/xpic_func.sdc
set threads   6

# Cells that repair may not add, after the platform
set layout_dont_use {sg13g2_dfrbp_2 sg13g2_sighold sg13g2_lgcp_1}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set die_aspect        1.5
set start_utilization 0.62
set core_margin_sites 24
set core_margin_rows  3
set keepout_size      300.0

# Outline of the frozen RTL, 2,710.08 x 1,806.84 um (block specification 6.2)
set core_rows         472
set core_sites        5598

# Macro block: two columns of three back-to-back pairs, pins into the channel.
# The gap between the columns holds no cells and is the block's upright way
# past the macros below Metal5; at 40 um it overflowed at global route by
# 47 edges with no cells in it, at 60 um by 19 (record 27), and at 67.2 um,
# one gcell more, the last route ends with none (record 36). The channels
# were widened from 80 um to take the read data that leaves each pair.
set west_strip        350.0
set column_gap        67.2
set pin_channel       90.0
set pair_gap          20.0
set macro_halo_x      10.0
set macro_halo_y      5.0

# Rows beside each macro's pin edge stay open for its registers
set register_band     25.0

# Flops and their scan twins
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width      0.44
set strap_width     1.8
set strap_pitch     24.0
set stripe_width    6.0
set stripe_pitch    100.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set signal_layers   Metal2-Metal5
set place_density   0.70
set scan_chains     16
set port_buffer     sg13g2_buf_2

# Lead of the SRAM clock branch over the mean register arrival
set sram_clock_lead 0.6

# ---------------------------------------------------------------------------
# Libraries in a fresh session
# ---------------------------------------------------------------------------

proc read_libraries {} {
  global tech_lef cell_lef macro_lef slow_libs
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  foreach lib $slow_libs {
    read_liberty $lib
  }
}
