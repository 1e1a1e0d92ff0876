# ===========================================================================
# eqcheck_netlist.tcl : netlist of a layout stage for equivalence
# ===========================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(EQUIV_DEF)

# The chains drive scan_out, which the RTL ties low, so these ports are
# compared on neither side
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(EQUIV_NETLIST)
