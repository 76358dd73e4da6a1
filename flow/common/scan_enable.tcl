# SCAN ENABLE REPAIR
# The functional constraints hold scan_en and test_mode by case analysis, so no repair before this one sees the trees
# behind them as they are. At the top, sign-off read up to 0.334 ns at 39 scan enable pins, against the limit of
# 0.32 ns (layout top_full28). Here the routed design is timed in the shift mode on the extracted wires with the
# ports that SCAN_ENABLE_PORTS names left free. Only the nets behind those ports, through buffers and inverters, are
# repaired, with the flow's margins, and the functional constraints are then read back.
set block [ord::get_db_block]
set ports $::env(SCAN_ENABLE_PORTS)
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
set started [clock seconds]

# Nets behind the ports, through buffers and inverters, each with its pins
proc scan_enable_nets { ports } {
    set block [ord::get_db_block]
    set queue {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "Scan enable repair: no port $name"
        }
        lappend queue [$bterm getNet]
    }
    set nets [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Pins of the nets over their slew, capacitance or fanout limit less the margin, as {pin kind value bound limit}
proc scan_enable_limits { nets slew_margin cap_margin } {
    set margins [dict create slew $slew_margin capacitance $cap_margin fanout 0]
    set over {}
    foreach name [dict keys $nets] {
        with_output_to_variable text {
            report_check_types -max_slew -max_capacitance -max_fanout -net $name -max_count 100000 -digits 4
        }
        set kind ""
        set rows 0
        foreach line [split $text \n] {
            set line [string trim $line]
            if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
                continue
            }
            if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((MET|VIOLATED)\)$} $line -> pin limit value]} {
                continue
            }
            if {$kind eq ""} {
                error "Scan enable repair: a limit row without its kind for net $name: $line"
            }
            incr rows
            set bound [expr {$limit * (1 - [dict get $margins $kind] / 100.0)}]
            if {$value > $bound} {
                lappend over [list $pin $kind $value $bound $limit]
            }
        }
        # Every net with a load has slew rows, so none means that the report was not read.
        if {$rows == 0 && [llength [dict get $nets $name]] > 1} {
            error "Scan enable repair: no limit rows read for net $name"
        }
    }
    return $over
}

proc scan_enable_report { when over } {
    set beyond [llength [lsearch -all -inline -not -exact [lmap entry $over {
        expr {[lindex $entry 2] > [lindex $entry 4]}
    }] 0]]
    puts "Scan enable repair: $when, $beyond pins over the limit and [expr {[llength $over] - $beyond}] more over\
        the limit less the margin"
    foreach entry [lsort -real -decreasing -index 2 $over] {
        lassign $entry pin kind value bound limit
        puts [format "Scan enable repair:   %-52s %-11s %8.1f  margin %.1f  limit %.1f%s" $pin $kind $value $bound \
            $limit [expr {$value > $limit ? "  over the limit" : ""}]]
    }
    return $beyond
}

# FUNCTIONAL CONSTRAINTS KEPT
set functional_sdc $::env(OBJECTS_DIR)/5_scan_enable_func.sdc
write_sdc $functional_sdc

# SHIFT MODE
# The shift constraints are read over the functional ones, whose exceptions stay. None of them bears on a limit.
load_routed_parasitics
set ::clock_tree_built 1
unset -nocomplain ::mode
read_sdc $::env(SHIFT_CONSTRAINTS_FILE)
unset -nocomplain ::mode
unset_case_analysis [get_ports $ports]
set nets [scan_enable_nets $ports]
set pins [tcl::mathop::+ {*}[lmap members [dict values $nets] {llength $members}]]
puts "Scan enable repair: [dict size $nets] nets and $pins pins behind $ports, slew margin $slew_margin%,\
    capacitance margin $cap_margin%"
set over [scan_enable_limits $nets $slew_margin $cap_margin]
scan_enable_report "shift mode before the repair" $over

# REPAIR
# Every other net is held, since the repair would else take up nets anywhere in the design.
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set held {}
if {[llength $over] > 0} {
    global_route -start_incremental
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $nets [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    set_dont_use $::env(DONT_USE_CELLS)
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    foreach net $held {
        $net setDoNotTouch 0
    }
    detailed_placement
}

# CHANGES
set touched [dict create]
set added 0
set sized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells $name]} {
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [[$iterm getNet] getName]
            }
        }
        lassign [$inst getLocation] x y
        puts [format "Scan enable repair: added %s %s at (%.2f, %.2f) driving %s" $name $master \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $outputs]]
        incr added
    } else {
        lassign [dict get $cells $name] before location
        if {$before ne $master} {
            puts "Scan enable repair: sized $name from $before to $master"
            incr sized
        } elseif {$location ne [$inst getLocation]} {
            incr moved
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
        puts "Scan enable repair: removed $name [lindex [dict get $cells $name] 0]"
        incr removed
    }
}

# A net behind the ports that lost or gained pins is routed again too.
set after [scan_enable_nets $ports]
dict for {name members} $after {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $members} {
        dict set touched $name [$block findNet $name]
    }
}
puts "Scan enable repair: $added cells added, $sized sized, $removed removed, $moved moved by legalization,\
    [dict size $touched] nets to route again"

# ROUTE AGAIN
if {[llength $held] > 0} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$::route_repair_arguments
    repair_rounds $::env(REPORTS_DIR)/5_route_drc.rpt
    load_routed_parasitics
}

# SHIFT MODE AFTER
# A pin still over the limit itself fails the flow. One over the limit less the margin is only listed.
set over [scan_enable_limits $after $slew_margin $cap_margin]
if {[scan_enable_report "shift mode after the repair" $over] > 0} {
    error "Scan enable repair: pins still over the limit after the repair"
}

# FUNCTIONAL MODE
# The first mode that is named takes over the session's own, with its scenes, and drops all of its constraints. The
# kept functional constraints are read into it and written again, which shows that nothing of the shift mode stayed.
set_mode func
if {[llength [get_modes]] != 1} {
    error "Scan enable repair: the session had named a mode before, so the shift constraints would stay"
}
read_sdc $functional_sdc
set again $::env(OBJECTS_DIR)/5_scan_enable_func_again.sdc
write_sdc $again
set texts {}
foreach file [list $functional_sdc $again] {
    set stream [open $file]
    lappend texts [lsearch -all -inline -not -regexp [split [read $stream] \n] {^#}]
    close $stream
}
if {[lindex $texts 0] ne [lindex $texts 1]} {
    error "Scan enable repair: the functional constraints read back differ from those kept ($again)"
}
puts "Scan enable repair: [expr {[clock seconds] - $started}] s"
puts "After the scan enable repair"
report_worst_slack -max
report_worst_slack -min
report_tns
