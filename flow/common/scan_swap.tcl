# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

# Needs kit_scan_twin (kit.tcl) and scan_enable, the port that drives SE

set block      [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped    0

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin has two more pins, which the database refuses in a plain master
# swap, so each flop is rebuilt under its own name with its nets
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $kit_scan_twin $master_name]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $kit_scan_twin $master_name]]
    set inst_name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $links {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    foreach pin {CLK D} {
        if {[[$scan_flop findITerm $pin] getNet] eq "NULL"} {
            error "scan_swap: $inst_name lost its $pin net"
        }
    }
    incr swapped
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set plain_flops 0
set loose_gates 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        incr plain_flops
    }
    if {[string match ICG* $master_name] && [[$inst findITerm SE] getNet] ne $enable_net} {
        incr loose_gates
    }
}
puts "scan_swap: $swapped flops swapped, $plain_flops left without scan, $loose_gates clock gates off $scan_enable"
if {$plain_flops || $loose_gates} {
    error "scan_swap: every flop must be a scan flop and every clock gate must take SE from $scan_enable"
}
