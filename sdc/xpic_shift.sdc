# ===========================================================================
# xpic_shift.sdc : scan shift mode constraints
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clk_period  40.0
set hclk_period 40.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.375 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source sdc/xpic_common.tcl

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: every register loads from its chain, the reset pins reach every
# register past the bypassed synchronizers, and the SRAMs are disabled
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Compute side ports on clk
# ---------------------------------------------------------------------------

set port_budget [expr {0.4 * $clk_period}]

set clk_chains       {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set clk_inputs       [get_ports [list in_* scan_en test_mode {*}[lmap chain $clk_chains {format {scan_in[%d]} $chain}]]]
set clk_outputs      [get_ports [list out_* {*}[lmap chain $clk_chains {format {scan_out[%d]} $chain}]]]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $port_budget $clk_inputs
set_input_delay  {*}$outside -min 0.0          $clk_inputs
set_output_delay {*}$outside -max $port_budget $clk_outputs
set_output_delay {*}$outside -min 0.0          $clk_outputs

# ---------------------------------------------------------------------------
# Fabric side ports on hclk
# ---------------------------------------------------------------------------

set port_budget [expr {0.4 * $hclk_period}]

set hclk_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn scan_in[15]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq scan_out[15]}]

set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max $port_budget $hclk_inputs
set_input_delay  {*}$outside -min 0.0          $hclk_inputs
set_output_delay {*}$outside -max $port_budget $hclk_outputs
set_output_delay {*}$outside -min 0.0          $hclk_outputs

# ---------------------------------------------------------------------------
# Resets and crossings
# ---------------------------------------------------------------------------

set crossing_bound $clk_period
source sdc/xpic_crossings.tcl
