# ===========================================================================
# xpic_func.sdc : functional mode constraints
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clk_period  6.25
set hclk_period 12.5

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.19  [get_clocks clk]
set_clock_uncertainty -hold  0.05  [get_clocks clk]
set_clock_uncertainty -setup 0.375 [get_clocks hclk]
set_clock_uncertainty -hold  0.05  [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source sdc/xpic_common.tcl

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode: scan shift off, reset synchronizers in use, SRAMs enabled
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Symbol streams on clk
# ---------------------------------------------------------------------------

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 2.8 [get_ports in_*]
set_input_delay  {*}$outside -min 0.0 [get_ports in_*]
set_output_delay {*}$outside -max 2.5 [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# ---------------------------------------------------------------------------
# AHB-Lite, status and fabric reset on hclk
# ---------------------------------------------------------------------------

set fabric_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]

set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max 6.0 $fabric_inputs
set_input_delay  {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max 6.0 $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# ---------------------------------------------------------------------------
# Test ports
# ---------------------------------------------------------------------------

set clk_chains       {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set clk_scan_inputs  [get_ports [list scan_en {*}[lmap chain $clk_chains {format {scan_in[%d]} $chain}]]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]

set scan_budget [expr {0.4 * $clk_period}]
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $scan_budget $clk_scan_inputs
set_input_delay  {*}$outside -min 0.0          $clk_scan_inputs
set_output_delay {*}$outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$outside -min 0.0          $clk_scan_outputs

# Chain 15 holds the hclk registers, so its ports are timed on hclk
set scan_budget [expr {0.4 * $hclk_period}]
set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[15]}]

# ---------------------------------------------------------------------------
# Resets and crossings
# ---------------------------------------------------------------------------

set crossing_bound $clk_period
source sdc/xpic_crossings.tcl
