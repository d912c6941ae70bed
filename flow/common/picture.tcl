# ============================================================================
# picture.tcl : small picture of a placed layout
# ============================================================================

source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and ports only: the supply grid and the rails would cover the cells
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(PICTURE)
