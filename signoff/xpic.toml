# ===========================================================================
# xpic.toml : sign-off configuration of the xpic level
# ===========================================================================

include = "signoff/xpic.limits.toml"
design  = "design.json"

# The block is large, so every tool of the command gets three times its usual time
patience = 3

[files]
synth = "build/xpic/synth/xpic_synth.v"
def   = "build/xpic/final/xpic.def"
gds   = "build/xpic/final/xpic.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The kit's extra DRC rules take 1.5 h on this layout with four parts at a
# time (run 51X, no marker), so the whole run leaves them out, as a release
# of a block over 10,000 cells does.
[decks]
extra_rules = false
density     = true   # the block's GDS carries its own metal fill, since chip fill stays out of it

[[mode]]
name = "func"
sdc  = ["sdc/xpic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/xpic_shift.sdc"]

# Scan, stitched in the layout flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement; functional mode holds scan_en and test_mode low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_compute_reset.stage1", "u_compute_reset.stage2"]
modes  = ["func"]
reason = "rst_n clears the compute domain's reset synchronizer asynchronously, and that synchronizer releases the compute registers in two clk stages"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_compute_seen.stage1"]
reason = "the fabric domain takes rst_n as data through a two-stage synchronizer with no reset, so that every hclk register sees the compute reset in the same cycle, asserted and released"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_fabric_seen.stage1"]
reason = "the compute domain takes hresetn as data through a two-stage synchronizer with no reset, so that every clk register sees the fabric reset in the same cycle, asserted and released; the fabric registers take hresetn as an hclk input, since the system releases it synchronously to hclk (block specification, clocks and resets)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_commit_handshake.request", "u_commit_handshake.acknowledge", "u_snap_handshake.request", "u_snap_handshake.acknowledge"]
reason = "4-phase handshake request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["sticky", "u_tracker.active_cfg[122]", "u_tracker.pending"]
reason = "status levels of the compute domain, each bit independent, through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_*", "u_regs.commit_flag", "u_regs.clear_mask"]
reason = "shadow configuration and commit flags, held stable while the commit handshake is busy and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["snap_h", "snap_w", "snap_fields", "snap_status"]
reason = "snapshot holding registers, stable from the take until the next request, through rst_n too, and copied on the synchronized acknowledge"

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite word accesses ignore the byte address, burst type and protection; no register of the map holds a writable bit above bit 23, so write data bits 31 to 24 are not read (interface specification, register map)"
