# ============================================================================
# fabric_synth.tcl : top synthesis with the tiles as macros
# ============================================================================

# Usage: gatesyn tools/fabric_synth.tcl TOP FILE_LIST SDC OUT_DIR [TILE_LIB]
#
# Runs tools/synth.tcl unchanged. Two settings of the top go in just before
# the sources are read, once the kit libraries are in.
lassign $argv top file_list sdc out_dir tile_lib
set argv [lrange $argv 0 3]

rename read_rtl kit_read_rtl
proc read_rtl {args} {
    global tile_lib

    # The reset synchronizers hold the only flops with an asynchronous clear
    unset_dont_use DFFASRHQNx1_ASAP7_75t_R

    # Tiles are cells of their placed timing view, or black boxes before it
    if {$tile_lib ne ""} {
        read_liberty $tile_lib
        kit_read_rtl {*}$args
    } else {
        kit_read_rtl -blackbox cnoc_tile {*}$args
    }
}

source [file join [file dirname [info script]] synth.tcl]
