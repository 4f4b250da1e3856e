# ============================================================================
# picture.tcl : layout picture of the final fabric
# ============================================================================

source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# The meshes and straps would hide the cells, so the supply nets stay off
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
