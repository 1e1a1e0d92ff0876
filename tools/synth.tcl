# ===========================================================================
# synth.tcl : synthesis of the xpic block
# ===========================================================================

set pass      [lindex $argv 0]
set out_dir   [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro     RM_IHPSG13_1P_256x48_c2_bm_bist

# ---------------------------------------------------------------------------
# Libraries and technology
# ---------------------------------------------------------------------------

# The flow platform's views of the kit, which sign-off reads too, but the
# SRAM's Liberty from the kit, whose A_DOUT load limit is not mistyped. The
# first Liberty file sets the units, so the macro view comes last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/${macro}.lef

# Scan flops are put in by the layout flow, and the rest follows the platform
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_lgcp_1}

set_thread_count 6

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Every register of the text keeps its cell and polarity, so that the sign-off
# comparison with the RTL pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The unit pass keeps every module as a group of cells, optimised across the
# borders, only to count cells by unit; the netlist comes from the flat pass,
# whose register names are those that the constraints give
if {$pass eq "units"} {
  set_keep_hierarchy -all -across
}

read_rtl -top xpic $rtl_files
read_sdc -read_dir /opt/signoff sdc/xpic_func.sdc

# ---------------------------------------------------------------------------
# Build and reports
# ---------------------------------------------------------------------------

if {$pass eq "units"} {
  synthesize
  report_cell_usage > $out_dir/cells_by_module.rpt
  write_netlist -flat -paths $out_dir/xpic_units.v
  exit 0
}

# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort high -stages $out_dir/stages

report_results          > $out_dir/results.rpt
report_estimate         > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

write_netlist -flat $out_dir/xpic_synth.v
