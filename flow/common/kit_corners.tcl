# ============================================================================
# kit_corners.tcl : ASAP7 views with slow and fast corners
# ============================================================================

source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
