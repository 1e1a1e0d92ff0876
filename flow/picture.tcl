# ===========================================================================
# picture.tcl : layout picture of a stage's DEF
# ===========================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

save_image -width 800 $::env(PICTURE_PNG)
