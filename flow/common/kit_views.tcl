# ============================================================================
# kit_views.tcl : read ASAP7 LEF and Liberty for one corner
# ============================================================================

source flow/common/kit.tcl

set view_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach lib [kit_libs $view_corner] {
    read_liberty $lib
}
