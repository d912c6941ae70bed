# ============================================================================
# picture.tcl : picture of the placed engine with its macros
# ============================================================================

source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and ports: the supply grid and the rails would cover them.
# Cells narrower than a pixel are left out of a picture, so it is drawn at
# 0.1 um a pixel.
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(PICTURE)
