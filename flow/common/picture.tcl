# ============================================================================
# picture.tcl : layout picture of a placed DEF
# ============================================================================

source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and pins; the supply straps and rails would hide the cells at this
# scale, so the supply nets stay off
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
