# ===========================================================================
# xpic_crossings.tcl : asynchronous resets and clock-domain crossings
# ===========================================================================

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_n clears the compute reset synchronizer asynchronously and is sampled by
# the fabric domain's two-stage synchronizer (or held by the tester in test
# mode), so its delay is bounded and it has no hold check
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn is an hclk input that the compute domain samples through a
# two-stage synchronizer. The bound counts from the hclk edge, so it spans
# the input delay too.
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Handshake requests and acknowledges
# ---------------------------------------------------------------------------

set request_stages     [get_pins {u_commit_handshake.u_request_sync.stage1*/D u_snap_handshake.u_request_sync.stage1*/D}]
set acknowledge_stages [get_pins {u_commit_handshake.u_acknowledge_sync.stage1*/D u_snap_handshake.u_acknowledge_sync.stage1*/D}]

# Synchronizer first stages sample the other clock's register; the bound keeps
# the settling time, and hold has no meaning between unrelated clocks
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to $request_stages
set_false_path -hold -from [get_clocks hclk] -to $request_stages

# Acknowledges return through the same kind of synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $acknowledge_stages
set_false_path -hold -from [get_clocks clk] -to $acknowledge_stages

# ---------------------------------------------------------------------------
# Configuration copied on the commit take
# ---------------------------------------------------------------------------

set commit_sources [get_cells {u_regs.config_* u_regs.commit_flag* u_regs.clear_mask*}]

# The shadow configuration, commit flag and clear mask hold still from the
# request until the acknowledge, so the take captures settled data
set_max_delay -ignore_clock_latency $crossing_bound -from $commit_sources -to [get_clocks clk]
set_false_path -hold -from $commit_sources -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Snapshot and status into the fabric domain
# ---------------------------------------------------------------------------

set snapshot_copies [get_pins {u_regs.h_copy*/D u_regs.w_copy*/D u_regs.fields_copy*/D u_regs.status_copy*/D}]

# The snapshot holding registers change only on a take and stay until the
# next, so the fabric copy made on the acknowledge sees settled data
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $snapshot_copies
set_false_path -hold -from [get_clocks clk] -to $snapshot_copies

set status_stages [get_pins {u_status_sync.stage1*/D}]

# Compute status levels enter the fabric domain through two-stage synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $status_stages
set_false_path -hold -from [get_clocks clk] -to $status_stages
