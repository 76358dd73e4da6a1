lassign $argv top table
set netlists [lrange $argv 2 end]
if {$table eq "" || [llength $netlists] == 0} {
    puts stderr "usage: scan_chains.tcl TOP TABLE NETLIST..."
    exit 2
}

# CELL PINS
# Outputs of the kit's cells by pin name. Pins of modules defined in the netlists take their directions from the
# module headers.
set cell_outputs {Y QN Q GCLK CON SN H L}

# READING
# Arrays keyed by module and name: port directions, bus bits, cells, assigns, net drivers and scan flops.
set modules {}

proc bit_names {range name} {
    if {$range eq ""} {
        return [list $name]
    }
    regexp {\[\s*(\d+)\s*:\s*(\d+)\s*\]} $range -> high low
    set step [expr {$high >= $low ? -1 : 1}]
    set names {}
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# The bits of a connection, most significant first, as net names.
proc connection_bits {module expression} {
    set expression [string trim $expression]
    if {[regexp {^\{(.*)\}$} $expression -> inner]} {
        set bits {}
        foreach part [split $inner ,] {
            lappend bits {*}[connection_bits $module $part]
        }
        return $bits
    }
    if {[info exists ::bus($module,$expression)]} {
        return $::bus($module,$expression)
    }
    return [list $expression]
}

proc read_netlist {netlist} {
    global modules port bus assign cell cells flops driver cell_outputs
    set file [open $netlist]
    set text [read $file]
    close $file
    regsub -all -line {//.*$} $text {} text

    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {
            set module ""
        }
        if {$statement eq ""} continue

        if {[regexp {^module\s+(\S+?)\s*\(} $statement -> module]} {
            lappend modules $module
            set cells($module) {}
            set flops($module) {}
            continue
        }
        if {$module eq ""} {
            puts stderr "$netlist: text outside a module: [string range $statement 0 60]"
            exit 1
        }

        if {[regexp {^(input|output|inout)\s*(\[[^\]]*\])?\s*(\S+)$} $statement -> direction range name]} {
            set bits [bit_names $range $name]
            if {$range ne ""} {
                set bus($module,$name) $bits
            }
            foreach bit $bits {
                set port($module,$bit) $direction
            }
            continue
        }
        if {[regexp {^wire\s*(\[[^\]]*\])?\s*(\S+)$} $statement -> range name]} {
            if {$range ne ""} {
                set bus($module,$name) [bit_names $range $name]
            }
            continue
        }
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            foreach bit [connection_bits $module $left] source [connection_bits $module $right] {
                set assign($module,$bit) $source
            }
            continue
        }
        if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            set pins {}
            foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
                dict set pins $pin $expression
            }
            set cell($module,$name) [list $master $pins]
            lappend cells($module) $name
            dict for {pin expression} $pins {
                if {$pin in $cell_outputs} {
                    set driver($module,[string trim $expression]) [list $name $pin]
                }
            }
            if {[string match SDF* $master]} {
                lappend flops($module) $name
            }
            continue
        }
        puts stderr "$netlist: statement not understood: [string range $statement 0 60]"
        exit 1
    }
}

foreach netlist $netlists {
    read_netlist $netlist
}

if {$top ni $modules} {
    puts stderr "no module $top in [join $netlists]"
    exit 1
}

# DRIVERS
# The kit's cells got theirs while reading. Pins of modules defined here are expanded bit by bit, so that a chain
# can be followed into a partition.
proc module_drivers {} {
    global modules port bus cell cells driver
    foreach module $modules {
        foreach name $cells($module) {
            lassign $cell($module,$name) master pins
            if {$master ni $modules} continue
            dict for {pin expression} $pins {
                set pin_bits [expr {[info exists bus($master,$pin)] ? $bus($master,$pin) : [list $pin]}]
                foreach bit $pin_bits net [connection_bits $module $expression] {
                    if {$net ne "" && [info exists port($master,$bit)] && $port($master,$bit) eq "output"} {
                        set driver($module,$net) [list $name $bit]
                    }
                }
            }
        }
    }
}
module_drivers

# The net on one bit of an instance pin.
proc pin_net {module instance bit} {
    lassign $::cell($module,$instance) master pins
    if {[regexp {^(\w+)\[(\d+)\]$} $bit -> pin]} {
        set pin_bits $::bus($master,$pin)
        set nets [connection_bits $module [dict get $pins $pin]]
        return [lindex $nets [lsearch -exact $pin_bits $bit]]
    }
    return [string trim [dict get $pins $bit]]
}

# TRACING
# A chain is followed back from its scan output through buffers, inverters and scan flops (SI to QN, which
# inverts) to where it starts: an input port, a constant or anything else, which ends it there.
proc trace {module port} {
    if {[info exists ::traced($module,$port)]} {
        return $::traced($module,$port)
    }
    set length 0
    set inverted 0
    set net $port
    while {1} {
        if {[info exists ::port($module,$net)] && $::port($module,$net) eq "input"} {
            set source $net
            break
        }
        if {[regexp {^\d*'[bh]} $net]} {
            set source "constant $net"
            break
        }
        if {[info exists ::assign($module,$net)]} {
            set net $::assign($module,$net)
            continue
        }
        if {![info exists ::driver($module,$net)]} {
            set source "undriven net $net"
            break
        }
        lassign $::driver($module,$net) instance pin
        set master [lindex $::cell($module,$instance) 0]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [pin_net $module $instance A]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
            set net [pin_net $module $instance A]
        } elseif {[string match SDF* $master] && $pin eq "QN"} {
            if {[info exists ::chain_of($module,$instance)]} {
                set source "another chain at $instance"
                break
            }
            set ::chain_of($module,$instance) $port
            incr ::chained($module)
            incr length
            set inverted [expr {!$inverted}]
            set net [pin_net $module $instance SI]
        } elseif {$master in $::modules} {
            lassign [trace $master $pin] inner_length inner_inverted inner_source
            incr length $inner_length
            set inverted [expr {$inverted ^ $inner_inverted}]
            if {![info exists ::port($master,$inner_source)]} {
                set source "$inner_source in $instance"
                break
            }
            set net [pin_net $module $instance $inner_source]
        } else {
            set source "$master $instance pin $pin"
            break
        }
    }
    set ::traced($module,$port) [list $length $inverted $source]
    return $::traced($module,$port)
}

# CHAINS
set outputs [lsort -dictionary [lmap name [array names port $top,scan_out*] {
    if {![regexp {^[^,]*,(scan_out\[\d+\])$} $name -> bit]} continue
    set bit
}]]
if {[llength $outputs] == 0} {
    puts stderr "$top has no scan_out port"
    exit 1
}

set faults 0
set file [open $table w]
puts $file "# chain length inverted start"
foreach output $outputs {
    regexp {\[(\d+)\]} $output -> index
    lassign [trace $top $output] length inverted source
    puts $file "$index $length $inverted $source"
    if {$source ne "scan_in\[$index\]"} {
        puts "chain $index: starts at $source, not at scan_in\[$index\]"
        incr faults
    }
}
close $file

# COVERAGE
# Every scan flop of each module that the chains pass must be on exactly one chain.
set lengths [lmap output $outputs {lindex $traced($top,$output) 0}]
puts "$top: [llength $outputs] chains, [tcl::mathop::+ {*}$lengths] scan flops on them, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain"
foreach module $modules {
    if {[array names traced $module,*] eq ""} continue
    set on_chains [expr {[info exists chained($module)] ? $chained($module) : 0}]
    if {$on_chains != [llength $flops($module)]} {
        set missing [lmap flop $flops($module) {
            if {[info exists chain_of($module,$flop)]} continue
            set flop
        }]
        puts "$module: [expr {[llength $flops($module)] - $on_chains}] of [llength $flops($module)] scan flops are on no chain, such as [lrange $missing 0 2]"
        incr faults
    }
}

exit [expr {$faults > 0}]
