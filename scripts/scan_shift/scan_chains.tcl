#!/usr/bin/env tclsh
# ============================================================================
# scan_chains.tcl : trace scan chains of a netlist
# ============================================================================

# Usage: tclsh scripts/scan_shift/scan_chains.tcl TOP OUT_DIR CELL_LIST NETLIST ...
# CELL_LIST names the cell model files, one a line, for the pin directions.

proc fail {text} {
    puts "scan_chains: FAIL: $text"
    exit 1
}

if {[llength $argv] < 4} {
    fail "usage: scan_chains.tcl TOP OUT_DIR CELL_LIST NETLIST ..."
}
lassign $argv top out_dir cell_list
set netlists [lrange $argv 3 end]

proc read_text {file} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text "" text
    regsub -all {//[^\n]*} $text "" text
    return $text
}

# Name, port list and body of every module in a text. Tcl takes the
# greediness of a whole expression from its first quantifier, so modules are
# cut at the keywords rather than by one expression.
proc split_modules {text} {
    set starts [regexp -all -indices -inline {\mmodule\M} $text]
    set ends   [regexp -all -indices -inline {\mendmodule\M} $text]
    if {[llength $starts] != [llength $ends]} {
        fail "[llength $starts] module and [llength $ends] endmodule keywords"
    }
    set modules {}
    foreach start $starts end $ends {
        set chunk [string range $text [lindex $start 1]+1 [lindex $end 0]-1]
        set semicolon [string first ";" $chunk]
        if {$semicolon < 0 || ![regexp {^\s*(\w+)\s*(.*)$} [string range $chunk 0 $semicolon-1] -> name header]} {
            fail "unparsed module header: [string range $chunk 0 60]"
        }
        lappend modules $name $header [string range $chunk $semicolon+1 end]
    }
    return $modules
}

# ----------------------------------------------------------------------------
# Cell pin directions
# ----------------------------------------------------------------------------

set cell_files [split [string trim [read_text $cell_list]] \n]
if {[llength $cell_files] == 0} {
    fail "$cell_list names no cell models"
}
foreach file $cell_files {
    foreach {name header body} [split_modules [read_text [string trim $file]]] {
        set outputs {}
        foreach {declaration names} [regexp -all -inline {\moutput\s+([^;]*);} $body] {
            foreach pin [split $names ,] {
                lappend outputs [string trim $pin]
            }
        }
        set cell_outputs($name) $outputs
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# A bus bit is named NAME[I] and an escaped name keeps its backslash, so
# that \a[1] and bit 1 of bus a stay apart
proc net_bits {module element} {
    upvar #0 ranges_$module ranges
    set element [string trim $element]
    if {[regexp {^(\\\S+)$} $element -> name]} {
        return [list $name]
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*\]$} $element -> name bit]} {
        return [list "$name\[$bit\]"]
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $element -> name msb lsb]} {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        set bits {}
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]"
        }
        return $bits
    }
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $element]} {
        if {[info exists ranges($element)]} {
            return [net_bits $module "$element\[[join $ranges($element) :]\]"]
        }
        return [list $element]
    }
    if {[regexp {^(\d+)'[bB]([01xXzZ_]+)$} $element -> width digits]} {
        set digits [string map {_ ""} $digits]
        if {[string length $digits] > $width} {
            fail "constant $element is wider than its size"
        }
        set digits [string repeat 0 [expr {$width - [string length $digits]}]]$digits
        return [lmap digit [split $digits ""] {string cat "'" $digit}]
    }
    fail "unparsed connection '$element' in module $module"
}

proc expression_bits {module expression} {
    set expression [string trim $expression]
    if {$expression eq ""} {
        return {}
    }
    if {[regexp {^\{(.*)\}$} $expression -> inner]} {
        set bits {}
        foreach element [split $inner ,] {
            lappend bits {*}[net_bits $module $element]
        }
        return $bits
    }
    return [net_bits $module $expression]
}

set modules {}
foreach file $netlists {
    set text [read_text $file]
    set found [split_modules $text]
    if {[llength $found] == 0} {
        fail "$file holds no module"
    }
    foreach {module header body} $found {
        if {$module in $modules} {
            fail "module $module is defined twice"
        }
        lappend modules $module
        array set ranges_$module {}
        set ports_$module {}
        set instances_$module {}

        foreach statement [split $body ";"] {
            set statement [string trim [regsub -all {\s+} $statement " "]]
            if {$statement eq ""} {
                continue
            }

            # Declarations
            if {[regexp {^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$} $statement \
                     -> kind msb lsb names]} {
                foreach name [split $names ,] {
                    set name [string trim $name]
                    if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $name]} {
                        fail "unparsed declaration in $module: [string range $statement 0 80]"
                    }
                    if {$msb ne ""} {
                        set ranges_${module}($name) [list $msb $lsb]
                    }
                    if {$kind ne "wire"} {
                        lappend ports_$module [list $kind $name]
                    }
                }
                continue
            }

            # Plain connections act as buffers
            if {[regexp {^assign\s+([^=]+)=(.+)$} $statement -> left right]} {
                set left_bits  [expression_bits $module $left]
                set right_bits [expression_bits $module $right]
                if {[llength $left_bits] != [llength $right_bits]} {
                    fail "assign of unequal widths in $module: [string range $statement 0 80]"
                }
                foreach to $left_bits from $right_bits {
                    lappend instances_$module [list assign "assign $to" [list A [list $from] Y [list $to]]]
                }
                continue
            }

            # Instances
            if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement \
                      -> cell name connections]} {
                fail "unparsed statement in $module: [string range $statement 0 80]"
            }
            set pins {}
            set rest $connections
            foreach {whole pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
                dict set pins $pin [expression_bits $module $expression]
            }
            regsub -all {\.(\w+)\s*\(([^()]*)\)} $rest "" rest
            if {[string trim [string map {, ""} $rest]] ne ""} {
                fail "unparsed connections of $name in $module: [string range $rest 0 80]"
            }
            lappend instances_$module [list $cell $name $pins]
        }
    }
}
if {$top ni $modules} {
    fail "no module $top in [join $netlists]"
}

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

# Port bits of a module, in declaration order of the bits
proc port_bits {module kind} {
    upvar #0 ports_$module ports
    set bits {}
    foreach port $ports {
        lassign $port port_kind name
        if {$port_kind eq $kind} {
            lappend bits {*}[net_bits $module $name]
        }
    }
    return $bits
}

# Output pins of a cell or of a module of the netlist, bit by bit
proc output_pins {cell} {
    global modules cell_outputs
    if {$cell eq "assign"} {
        return {Y}
    }
    if {$cell in $modules} {
        return [port_bits $cell output]
    }
    if {![info exists cell_outputs($cell)]} {
        fail "no model for cell $cell"
    }
    return $cell_outputs($cell)
}

# Bit I of pin P of an instance of a netlist module is named P[I].
# Connection lists run MSB first, as the declared range does.
proc pin_bit_names {cell pin} {
    global modules
    if {$cell ni $modules} {
        return [list $pin]
    }
    upvar #0 ranges_$cell ranges
    if {![info exists ranges($pin)]} {
        return [list $pin]
    }
    return [net_bits $cell "$pin\[[join $ranges($pin) :]\]"]
}

proc find_drivers {module} {
    upvar #0 instances_$module instances driver_$module driver flops_$module flops
    array set driver {}
    set flops {}
    foreach bit [port_bits $module input] {
        set driver($bit) [list port $bit]
    }
    foreach instance $instances {
        lassign $instance cell name pins
        set outputs [output_pins $cell]
        dict for {pin bits} $pins {
            if {[llength $bits] == 0} {
                continue
            }
            set names [pin_bit_names $cell $pin]
            if {[llength $names] != [llength $bits]} {
                fail "pin $pin of $name in $module has [llength $bits] bits, [llength $names] expected"
            }
            foreach pin_bit $names net $bits {
                if {$pin_bit ni $outputs || [string match '* $net]} {
                    continue
                }
                if {[info exists driver($net)]} {
                    fail "net $net in $module has two drivers"
                }
                set driver($net) [list instance $cell $name $pins $pin_bit]
            }
        }
        if {[regexp {^SDF} $cell]} {
            lappend flops $name
        }
    }
}

foreach module $modules {
    find_drivers $module
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The single input net of a buffer-like cell pin
proc pin_net {pins pin context} {
    if {![dict exists $pins $pin] || [llength [dict get $pins $pin]] != 1} {
        fail "$context has no single-bit $pin"
    }
    return [lindex [dict get $pins $pin] 0]
}

# Walks back from a net to an input port of the module, PATH being the
# instance path of the module. Returns the input port bit, the flops (last
# first) and the inverters on the way.
proc trace_back {module path net context} {
    global modules visited
    upvar #0 driver_$module driver
    set flops {}
    set inverters 0
    while 1 {
        if {[string match '* $net]} {
            fail "$context is tied to a constant in $module"
        }
        if {![info exists driver($net)]} {
            fail "$context: net $net in $module has no driver"
        }
        set source $driver($net)
        if {[lindex $source 0] eq "port"} {
            return [list [lindex $source 1] $flops $inverters]
        }
        lassign $source kind cell name pins pin_bit
        if {$cell eq "assign" || [regexp {^(BUF|HB)} $cell]} {
            set net [pin_net $pins A "$name ($cell)"]
        } elseif {[regexp {^INV} $cell]} {
            incr inverters
            set net [pin_net $pins A "$name ($cell)"]
        } elseif {[regexp {^SDF} $cell] && $pin_bit eq "QN"} {
            if {[info exists visited($path$name)]} {
                fail "$context: flop $path$name lies on two chains or on a loop"
            }
            set visited($path$name) 1
            lappend flops $path$name
            set net [pin_net $pins SI "$name ($cell)"]
        } elseif {$cell in $modules && [regexp {^scan_out\[(\d+)\]$} $pin_bit -> inner_chain]} {
            lassign [trace_back $cell "$path$name/" $pin_bit "$context in $name"] inner_in inner_flops inner_inverters
            lappend flops {*}$inner_flops
            incr inverters $inner_inverters
            if {![regexp {^scan_in\[(\d+)\]$} $inner_in]} {
                fail "$context: chain in $name starts at $inner_in, not at a scan input"
            }
            set bit [regsub {\[.*} $inner_in ""]
            set index [lsearch -exact [pin_bit_names $cell $bit] $inner_in]
            set net [lindex [dict get $pins $bit] $index]
        } else {
            fail "$context: $net in $module is driven by $name ($cell pin $pin_bit), not by a scan path cell"
        }
    }
}

set scan_outs [port_bits $top output]
set scan_outs [lsearch -all -inline -regexp $scan_outs {^scan_out\[\d+\]$}]
if {[llength $scan_outs] == 0} {
    fail "$top has no scan_out port"
}
set chains {}
foreach out $scan_outs {
    regexp {\[(\d+)\]} $out -> index
    lassign [trace_back $top "" $out "chain $index"] start flops inverters
    if {$start ne "scan_in\[$index\]"} {
        fail "chain $index ends at $out but starts at $start"
    }
    if {[llength $flops] == 0} {
        fail "chain $index holds no flop"
    }
    lappend chains [list $index [llength $flops] $inverters [lindex $flops end] [lindex $flops 0]]
}
set chains [lsort -integer -index 0 $chains]
if {[lindex $chains end 0] != [llength $chains] - 1} {
    fail "chain numbers of $top are not 0 to [expr {[llength $chains] - 1}]"
}

# Every scan flop of every instance must lie on a chain
proc loose_flops {module path} {
    global modules visited
    upvar #0 flops_$module flops instances_$module instances
    set loose {}
    foreach name $flops {
        if {![info exists visited($path$name)]} {
            lappend loose $path$name
        }
    }
    foreach instance $instances {
        lassign $instance cell name
        if {$cell in $modules} {
            lappend loose {*}[loose_flops $cell "$path$name/"]
        }
    }
    return $loose
}

set loose [loose_flops $top ""]
if {[llength $loose]} {
    fail "[llength $loose] scan flops lie on no chain, first [lindex $loose 0]"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

file mkdir $out_dir
set count [llength $chains]

# Each flop inverts, because the kit's scan flop has only QN
set report [open $out_dir/scan_chains.rpt w]
puts $report [format "%-6s %7s %10s %7s  %s" chain flops inverters invert "first and last flop"]
set lengths {}
set inverts {}
foreach chain $chains {
    lassign $chain index length inverters first last
    set invert [expr {($length + $inverters) % 2}]
    lappend lengths $length
    lappend inverts "1'b$invert"
    puts $report [format "%-6d %7d %10d %7d  %s  %s" $index $length $inverters $invert $first $last]
}
close $report

set package [open $out_dir/scan_chain_pkg.sv w]
puts $package "// Generated by scripts/scan_shift/scan_chains.tcl from [join $netlists]"
puts $package "package scan_chain_pkg;"
puts $package "  localparam int unsigned CHAINS = $count;"
puts $package "  localparam int unsigned LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $package "  localparam bit          INVERT \[CHAINS\] = '{[join $inverts {, }]};"
puts $package "endpackage"
close $package

# Both clocks take the bench clock and both resets its reset. Other inputs
# are held at 0.
set wrapper [open $out_dir/scan_dut.sv w]
puts $wrapper "// Generated by scripts/scan_shift/scan_chains.tcl from [join $netlists]"
puts $wrapper "module scan_dut ("
puts $wrapper "  input  logic              clk,"
puts $wrapper "  input  logic              scan_en,"
puts $wrapper "  input  logic              test_mode,"
puts $wrapper "  input  logic              reset_n,"
puts $wrapper "  input  logic \[[expr {$count - 1}]:0\]       scan_in,"
puts $wrapper "  output logic \[[expr {$count - 1}]:0\]       scan_out"
puts $wrapper ");"
puts $wrapper ""
set connections {}
foreach port [set ports_$top] {
    lassign $port kind name
    switch -- $name {
        clk - pclk             {set value clk}
        scan_en                {set value scan_en}
        test_mode              {set value test_mode}
        rst_n - presetn        {set value reset_n}
        scan_in                {set value scan_in}
        scan_out               {set value scan_out}
        default                {set value [expr {$kind eq "input" ? "'0" : ""}]}
    }
    lappend connections [format "    .%-18s (%s)" $name $value]
}
puts $wrapper "  $top u_dut ("
puts $wrapper [join $connections ",\n"]
puts $wrapper "  );"
puts $wrapper ""
puts $wrapper "endmodule"
close $wrapper

puts "scan_chains: PASS: $count chains in $top, [join $lengths {, }] flops"
