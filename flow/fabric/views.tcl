# ============================================================================
# views.tcl : kit and tile views at SS and FF
# ============================================================================

source flow/common/kit_corners.tcl

read_lef $::env(TILE_LEF)
foreach corner {SS FF} {
    read_liberty -corner $corner [file join [file dirname $::env(TILE_LEF)] cnoc_tile_$corner.lib]
}
