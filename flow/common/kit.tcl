# ============================================================================
# kit.tcl : ASAP7 views, corners and cell choices
# ============================================================================

set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# RVT comes first because the first library read sets the units
set kit_flavours {RVT LVT SLVT}
set kit_suffix(RVT)  R
set kit_suffix(LVT)  L
set kit_suffix(SLVT) SL

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# File dates as the kit's own flow names them; the FF corner also carries a
# later SIMPLE library, which is not used
set kit_lib_dates {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120 SEQ 220123}

proc kit_libs {corner} {
    set libs {}
    foreach flavour $::kit_flavours {
        dict for {group date} $::kit_lib_dates {
            set stem $::kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib
            set found [glob -nocomplain $stem $stem.gz]
            if {[llength $found] != 1} {
                error "kit: expected one $group $flavour $corner library, found [llength $found]"
            }
            lappend libs [lindex $found 0]
        }
    }
    return $libs
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set kit_tech_lef  $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach flavour $kit_flavours {
    lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_$kit_suffix($flavour)_1x_220121a.lef
}
set kit_rc_script  $kit_dir/setRC.tcl
set kit_site       asap7sc7p5t
set kit_tap_cell   TAPCELL_ASAP7_75t_R
set kit_tie_high   {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low    {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------

# The fractional-drive cells crowd M1 and M2 pin access, as the kit's own
# flow also bars them. Flops without a scan twin and latches are barred
# because every register must take a scan flop after the floorplan.
set kit_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4_*
    DFFLQx4_*
    DFFASRHQNx1_*
    DHLx*
    DLLx*
}

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# Every plain flop maps to the scan flop of the same drive and flavour, which
# keeps D, CLK and QN and adds SE and SI
set kit_scan_twin {}
foreach flavour $kit_flavours {
    set tag $kit_suffix($flavour)
    foreach drive {1 2 3} {
        dict set kit_scan_twin DFFHQNx${drive}_ASAP7_75t_$tag SDFHx${drive}_ASAP7_75t_$tag
    }
}
