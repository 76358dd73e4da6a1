# ROUTE REPAIR
# Where the router leaves violations, the cells under them stand too close for their pins to be reached. Each round
# gives those cells a site of room on each side, legalizes, rips up the nets that moved or took part, and routes
# again. It stops when the route is clean or after three rounds.
proc violation_boxes { report } {
    set boxes {}
    if {![file exists $report]} {
        return $boxes
    }
    set file [open $report]
    set text [read $file]
    close $file
    foreach {match srcs x0 y0 x1 y1} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend boxes [list $x0 $y0 $x1 $y1 $srcs]
    }
    return $boxes
}

proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$inst isFixed]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc repair_round { report margin } {
    set block [ord::get_db_block]
    set boxes [violation_boxes $report]
    if {[llength $boxes] == 0} {
        return 0
    }

    # cells under each violation, and the nets that took part
    set crowded [dict create]
    set ripped [dict create]
    set dbu_margin [ord::microns_to_dbu $margin]
    set windows {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1 srcs
        lappend windows [list [expr {[ord::microns_to_dbu $x0] - $dbu_margin}] \
            [expr {[ord::microns_to_dbu $y0] - $dbu_margin}] \
            [expr {[ord::microns_to_dbu $x1] + $dbu_margin}] \
            [expr {[ord::microns_to_dbu $y1] + $dbu_margin}]]
        foreach {match name} [regexp -all -inline {net:(\S+)} $srcs] {
            if {$name ne "VDD" && $name ne "VSS"} {
                dict set ripped $name 1
            }
        }
    }
    set cells [standard_cells]
    foreach inst $cells {
        set bbox [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$bbox xMax] >= $x0 && [$bbox xMin] <= $x1 && [$bbox yMax] >= $y0 && [$bbox yMin] <= $y1} {
                dict set crowded [$inst getName] $inst
                break
            }
        }
    }
    puts [format "Route repair: %d violations, %d cells padded, %d nets named" \
        [llength $boxes] [dict size $crowded] [dict size $ripped]]

    # room and legal places
    set before [dict create]
    foreach inst $cells {
        dict set before [$inst getName] [$inst getLocation]
    }
    if {[dict size $crowded] > 0} {
        set_placement_padding -instances [dict values $crowded] -left 1 -right 1
    }
    global_route -start_incremental
    detailed_placement
    set moved 0
    foreach inst $cells {
        if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
            incr moved
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set ripped [$net getName] 1
                }
            }
        }
    }

    # rip up and route again
    set count 0
    foreach name [dict keys $ripped] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "Route repair: $moved cells moved, $count nets ripped up"
    global_route -end_incremental
    file delete $report
    detailed_route {*}$::route_repair_arguments
    return [llength $boxes]
}

proc repair_rounds { report } {
    for {set round 1} {$round <= 3} {incr round} {
        if {[repair_round $report 0.3] == 0} {
            break
        }
    }
}

# The routed wires, extracted and loaded into each corner, for an ECO's timing
proc load_routed_parasitics {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_eco.spef
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $::env(RESULTS_DIR)/5_eco.spef
    }
}

set ::route_repair_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
repair_rounds $::env(REPORTS_DIR)/5_route_drc.rpt
# The trees that the functional mode holds, where the settings name their ports
if {[info exists ::env(SCAN_ENABLE_PORTS)] && $::env(SCAN_ENABLE_PORTS) ne ""} {
    source [file join [file dirname [info script]] scan_enable.tcl]
}
if {[info exists ::env(ROUTE_TIMING_ECO)] && $::env(ROUTE_TIMING_ECO)} {
    source [file join [file dirname [info script]] route_eco.tcl]
}
# A level's own ECO on the routed database, where its settings name one
if {[info exists ::env(ROUTE_ECO_TCL)] && $::env(ROUTE_ECO_TCL) ne ""} {
    source $::env(ROUTE_ECO_TCL)
}

set left [llength [violation_boxes $::env(REPORTS_DIR)/5_route_drc.rpt]]
puts "Route repair: $left violations left"
set file [open $::env(REPORTS_DIR)/5_route_violations.txt w]
puts $file "router_violations $left"
close $file
