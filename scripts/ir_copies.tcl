# ============================================================================
# ir_copies.tcl : worst drop of each tile copy from its replay
# ============================================================================

# Run as: tclsh scripts/ir_copies.tcl SIGNOFF_FOLDER LIMITS REPORT
# SIGNOFF_FOLDER holds one sign-off output per copy, cnoc_tile_copy0 to
# cnoc_tile_copy7, each from a power and ir run on that copy's replay.

package require json

proc stop {text} {
    puts "ir_copies: FAIL: $text"
    exit 1
}

if {[llength $argv] != 3} {
    stop "usage: tclsh scripts/ir_copies.tcl SIGNOFF_FOLDER LIMITS REPORT"
}
lassign $argv signoff_folder limits_path report_path

# Tile's share of the drop
if {![file readable $limits_path]} {
    stop "no limits file $limits_path"
}
set handle [open $limits_path]
set limits_text [read $handle]
close $handle
if {![regexp {\n\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> share_pct]} {
    stop "no ir_drop_pct in $limits_path"
}
set supply_mv 700.0

# ----------------------------------------------------------------------------
# One copy's figures
# ----------------------------------------------------------------------------

# Every problem of a copy is kept, so that one run lists them all
set problems {}
proc problem {copy text} {
    lappend ::problems "u_tile$copy: $text"
}

proc item_text {check name} {
    foreach item [dict get $check items] {
        if {[dict get $item name] eq $name} {
            return [dict get $item text]
        }
    }
    return ""
}

# Returns a dict of the copy's figures, or an empty string after a problem
proc read_copy {copy} {
    set folder $::signoff_folder/cnoc_tile_copy$copy
    set report_file $folder/report.json
    if {![file readable $report_file]} {
        problem $copy "no sign-off report ($report_file)"
        return ""
    }
    set handle [open $report_file]
    set text [read $handle]
    close $handle
    if {[catch {json::json2dict $text} report]} {
        problem $copy "unreadable report $report_file"
        return ""
    }

    # Power of this copy's own replay
    if {[catch {dict get $report checks power} power] || [catch {dict get $report checks ir} ir]} {
        problem $copy "no power or ir check in $report_file"
        return ""
    }
    if {[dict get $power status] ne "pass"} {
        problem $copy "power check [dict get $power status] in $report_file"
        return ""
    }
    set total [item_text $power total]
    if {![regexp {^([0-9.]+) mW on the run (.+), mode \S+, corner \S+$} $total -> power_mw run]} {
        problem $copy "unparsed power total in $report_file: '$total'"
        return ""
    }
    if {![regexp {(^|\s)\+?test=replay(\s|$)} $run] || ![regexp {\+copy=(\d+)(\s|$)} $run -> run_copy]
        || $run_copy != $copy} {
        problem $copy "power comes from the run '$run', not this copy's replay"
        return ""
    }

    # The replayed tile must have given the copy's outputs in every cycle
    set log_file $folder/activity/run.log
    if {![file readable $log_file]} {
        problem $copy "no replay log ($log_file)"
        return ""
    }
    set handle [open $log_file]
    set log [read $handle]
    close $handle
    if {![regexp -line "^replay: copy $copy, (\\d+) window cycles, (\\d+) cycles compared, (\\d+) with a stream mismatch" \
            $log -> window compared misses]} {
        problem $copy "no replay summary in $log_file"
        return ""
    }
    if {$misses != 0 || $compared == 0} {
        problem $copy "replay gave $misses of $compared cycles unlike the fabric's copy"
        return ""
    }

    # Worst drop per rail, where the ir check found it
    set figures [dict create power_mw $power_mw window $window]
    foreach rail {VDD VSS} {
        set drop [item_text $ir drop/$rail]
        if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} \
                $drop -> pct limit mv instance x y]} {
            problem $copy "unparsed $rail drop in $report_file: '$drop'"
            return ""
        }
        if {$limit != $::share_pct} {
            problem $copy "$rail judged against $limit %, not the tile's share of $::share_pct %"
            return ""
        }
        dict set figures $rail [list $pct $mv $instance $x $y]
    }
    return $figures
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

file mkdir [file dirname $report_path]
set report [open $report_path w]
proc emit {line} {
    puts $::report $line
    puts $line
}

emit [format "%-7s %9s %8s %8s %8s %8s  %-7s  %s" copy power_mw VDD_pct VDD_mv VSS_pct VSS_mv verdict "worst VDD and VSS points"]
set limit_mv [expr {$share_pct / 100.0 * $supply_mv}]
for {set copy 0} {$copy < 8} {incr copy} {
    set figures [read_copy $copy]
    if {$figures eq ""} {
        emit [format "%-7s %9s %8s %8s %8s %8s  %-7s" u_tile$copy - - - - - unread]
        continue
    }
    set verdict within
    foreach rail {VDD VSS} {
        lassign [dict get $figures $rail] pct mv
        if {$pct > $share_pct} {
            set verdict over
            problem $copy "$rail drop $pct % over the tile's share of $share_pct %"
        }
    }
    lassign [dict get $figures VDD] vdd_pct vdd_mv vdd_at vdd_x vdd_y
    lassign [dict get $figures VSS] vss_pct vss_mv vss_at vss_x vss_y
    emit [format "%-7s %9.2f %8.3f %8.2f %8.3f %8.2f  %-7s  %s (%s, %s); %s (%s, %s)" u_tile$copy \
        [dict get $figures power_mw] $vdd_pct $vdd_mv $vss_pct $vss_mv $verdict \
        $vdd_at $vdd_x $vdd_y $vss_at $vss_x $vss_y]
}
emit [format "limit %.2f %% (%.2f mV) per rail, supply %.0f mV" $share_pct $limit_mv $supply_mv]
close $report

if {[llength $problems]} {
    foreach text $problems {
        puts "ir_copies: $text"
    }
    stop "[llength $problems] problems over the eight copies"
}
puts "ir_copies: PASS: every copy within $share_pct % per rail"
