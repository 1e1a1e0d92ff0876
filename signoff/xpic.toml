# ===========================================================================
# xpic.toml : sign-off configuration of the xpic level
# ===========================================================================

include = "signoff/xpic.limits.toml"
design  = "design.json"

[files]
synth = "build/xpic/synth/xpic_synth.v"
def   = "build/xpic/final/xpic.def"
gds   = "build/xpic/final/xpic.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["sdc/xpic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/xpic_shift.sdc"]
