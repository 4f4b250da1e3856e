#!/usr/bin/env tclsh
# ============================================================================
# vt_share.tcl : threshold flavour share of a netlist or DEF
# ============================================================================

# Usage: tclsh scripts/vt_share.tcl FILE [LIMIT_PCT] [SKIP_MASTER ...]
# FILE is a gate-level Verilog netlist (.v) or a DEF (.def). Physical-only
# cells (taps, fillers, decaps) are not counted. SKIP_MASTER names hardened
# blocks of a lower level, which are counted at their own level.

proc fail {text} {
    puts "vt_share: FAIL: $text"
    exit 1
}

set file  [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 32.0}]
set skip  [lrange $argv 2 end]
if {$file eq "" || ![file readable $file]} {
    fail "no readable input '$file'"
}

# ----------------------------------------------------------------------------
# Masters of every instance
# ----------------------------------------------------------------------------

set masters {}
set channel [open $file]
set text [read $channel]
close $channel

if {[string match *.def $file]} {
    set declared -1
    set inside 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {!$inside} {
            if {[regexp {^COMPONENTS ([0-9]+) ;$} $line -> declared]} {
                set inside 1
            }
            continue
        }
        if {$line eq "END COMPONENTS"} {
            set inside 0
            break
        }
        if {[string match "- *" $line]} {
            if {![regexp {^- (\S+) (\S+)} $line -> name master]} {
                fail "unparsed component: [string range $line 0 60]"
            }
            lappend masters $master
        } elseif {![string match "+*" $line] && $line ne ""} {
            fail "unparsed line in COMPONENTS: [string range $line 0 60]"
        }
    }
    if {$declared < 0 || $inside} {
        fail "$file has no complete COMPONENTS section"
    }
    if {[llength $masters] != $declared} {
        fail "$file declares $declared components, [llength $masters] were read"
    }
} elseif {[string match *.v $file]} {
    set modules [regexp -all {\nmodule } "\n$text"]
    if {$modules != 1} {
        fail "$file holds $modules modules, a flat netlist was expected"
    }
    regsub -all {/\*.*?\*/} $text "" text
    regsub -all {//[^\n]*} $text "" text
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(module|endmodule|input|output|inout|wire|assign|supply0|supply1)\M} $statement]} {
            continue
        }
        if {[regexp {^endmodule\s*$} $statement]} {
            continue
        }
        if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $statement -> master name]} {
            fail "unparsed statement: [string range $statement 0 60]"
        }
        lappend masters $master
    }
} else {
    fail "$file is neither .v nor .def"
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

array set count {RVT 0 LVT 0 SLVT 0}
set physical 0
set skipped  0
foreach master $masters {
    if {$master in $skip} {
        incr skipped
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
        continue
    }
    switch -regexp -matchvar flavour -- $master {
        {_ASAP7_75t_SL$} {incr count(SLVT)}
        {_ASAP7_75t_L$}  {incr count(LVT)}
        {_ASAP7_75t_R$}  {incr count(RVT)}
        default          {fail "no threshold flavour in master $master"}
    }
}
set total [expr {$count(RVT) + $count(LVT) + $count(SLVT)}]
if {$total == 0} {
    fail "no logic instances in $file"
}

puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour {RVT LVT SLVT} {
    puts [format "%-8s %8d %7.1f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts [format "%-8s %8d" total $total]
puts [format "%-8s %8d" physical $physical]
if {[llength $skip]} {
    puts [format "%-8s %8d" blocks $skipped]
}

set share [expr {100.0 * $count(SLVT) / $total}]
if {$share > $limit} {
    fail [format "SLVT share %.1f%% of %s is over the limit of %.1f%%" $share $file $limit]
}
puts [format "vt_share: PASS: SLVT share %.1f%% of %s, limit %.1f%%" $share $file $limit]
