# SCAN CHAINS
# Chains are stitched by location after global placement. Each holds flops of one clock domain, at most 300, and
# runs from a free scan_in port to the scan_out port of the same index, which the RTL ties low. The registers behind
# one clock gate stay together in the chain order, since the tree balances gated branches against each other only
# coarsely and every step from one branch to another is a hold risk in shift.
set block [ord::get_db_block]
set max_length 300

# The port at the root of a clock net, through buffers, inverters and clock gates.
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# The net that a free scan input ends on, past any port buffers; empty if the port already feeds logic.
proc chain_start {bterm} {
    set net [$bterm getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $loads] == 0} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {[llength $loads] > 1 || ![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# The tie cell that holds a free scan output low, behind any port buffers; empty if logic drives the port.
proc chain_end {bterm} {
    set net [$bterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

# FREE CHAINS
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$output eq "NULL"} continue
    set start [chain_start $bterm]
    set tie [chain_end $output]
    if {$start ne "" && $tie ne ""} {
        lappend chains [list $index $start $tie]
    }
}
set chains [lsort -integer -index 0 $chains]

# FLOPS BY DOMAIN AND CLOCK BRANCH
# A branch is the set of flops on one clock net before the tree is built, which is the root or a clock gate's output.
set domains {}
set branches {}
set ungated {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set key "[clock_root $clock_net] $edge"
    dict lappend domains $key $inst
    dict lappend branches [list $key [$clock_net getName]] $inst
    if {[llength [$clock_net getBTerms]]} {
        dict lappend ungated $key $inst
    }
}
set flops [tcl::mathop::+ {*}[lmap {key insts} $domains {llength $insts}]]
if {[llength $chains] < [dict size $domains] || $flops > [llength $chains] * $max_length} {
    error "$flops scan flops in [dict size $domains] clock domains need more than the [llength $chains] free chains"
}

# Chains are shared out in proportion to the flops, at least one to each domain.
set shares {}
set left [llength $chains]
set domain_count [dict size $domains]
foreach {key insts} $domains {
    incr domain_count -1
    set share [expr {max(1, min($left - $domain_count, int(round(double([llength $insts]) * [llength $chains] / $flops))))}]
    dict set shares $key $share
    incr left -$share
}
dict set shares [lindex [dict keys $shares] end] [expr {[dict get $shares [lindex [dict keys $shares] end]] + $left}]

# The flops of one branch in a serpentine of horizontal strips, each about as high as the mean spacing of the
# branch's flops, from the corner of its bounding box nearest to x y.
proc serpentine {insts x y} {
    set points [lmap inst $insts {list {*}[$inst getLocation] $inst}]
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    lassign [list [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]] west east south north
    set area [expr {double($east - $west + 1) * ($north - $south + 1)}]
    set height [expr {max([ord::microns_to_dbu 1.0], sqrt($area / [llength $points]))}]
    set from_north [expr {abs($y - $north) < abs($y - $south)}]
    set from_east [expr {abs($x - $east) < abs($x - $west)}]

    set strips {}
    foreach point $points {
        set strip [expr {int(($from_north ? $north - [lindex $point 1] : [lindex $point 1] - $south) / $height)}]
        dict lappend strips $strip $point
    }
    set order {}
    set eastward [expr {!$from_east}]
    foreach strip [lsort -integer [dict keys $strips]] {
        set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
        foreach point [lsort -integer $direction -index 0 [dict get $strips $strip]] {
            lappend order [lindex $point 2]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# CHAIN ENDS
# Every scan port stands on one edge, so a run cut from the serpentine mostly ends far inside the block. Its last flop
# then drove a long wire to the scan output besides its own logic, behind a clock gate, and flat timing missed by
# 0.6 ps on such an end (runs/mpm_flat_timing.rst). Each chain therefore starts and ends at an ungated flop beside its
# own ports, the nearest by distance plus 2 um for each load that it drives, and its run lies between the two.
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc port_distance {inst port} {
    lassign [$inst getLocation] x y
    lassign [pin_centre [[ord::get_db_block] findBTerm $port]] port_x port_y
    return [ord::dbu_to_microns [expr {abs($x - $port_x) + abs($y - $port_y)}]]
}

proc nearest_flop {candidates x y taken last} {
    set best ""
    set best_score 1e30
    foreach inst $candidates {
        if {[dict exists $taken [$inst getName]] || ($last && [string match *stage1* [$inst getName]])} continue
        lassign [$inst getLocation] flop_x flop_y
        set output [[$inst findITerm QN] getNet]
        set loads [expr {$output eq "NULL" ? 0 : [llength [$output getITerms]] - 1}]
        set score [expr {abs($flop_x - $x) + abs($flop_y - $y) + [ord::microns_to_dbu 2.0] * $loads}]
        if {$score < $best_score} {
            set best $inst
            set best_score $score
        }
    }
    return $best
}

# STITCHING
set die [$block getDieArea]
set tile [ord::microns_to_dbu 30.0]
set columns [expr {int(ceil(double([$die dx]) / $tile))}]
set next 0
set taken {}
foreach {key insts} $domains {
    set count [dict get $shares $key]

    # The first and last flop of each of the domain's chains, beside its ports
    set domain_chains [lrange $chains $next [expr {$next + $count - 1}]]
    set ends {}
    foreach chain $domain_chains {
        lassign $chain index
        set candidates [expr {[dict exists $ungated $key] ? [dict get $ungated $key] : {}}]
        if {[llength $insts] < 2 * $count || [llength $candidates] < 2 * $count} {
            dict set ends $index {}
            continue
        }
        set first [nearest_flop $candidates {*}[pin_centre [$block findBTerm "scan_in\[$index\]"]] $taken 0]
        dict set taken [$first getName] 1
        set last [nearest_flop $candidates {*}[pin_centre [$block findBTerm "scan_out\[$index\]"]] $taken 1]
        dict set taken [$last getName] 1
        dict set ends $index [list $first $last]
    }

    # Tiles in a serpentine from the south-east corner, and in each tile the branches' flops, branch by branch in
    # nearest-neighbour order. Whole branches would cross the die once each and more than double the chain wire.
    set tiles {}
    foreach {branch members} $branches {
        if {[lindex $branch 0] ne $key} continue
        foreach inst $members {
            if {[dict exists $taken [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set row [expr {int(($y - [$die yMin]) / $tile)}]
            set column [expr {int(([$die xMax] - $x) / $tile)}]
            if {$row % 2} {
                set column [expr {$columns - 1 - $column}]
            }
            dict lappend tiles [expr {$row * $columns + $column}] [list [lindex $branch 1] $inst]
        }
    }
    set x [$die xMax]
    set y [$die yMin]
    set order {}
    foreach number [lsort -integer [dict keys $tiles]] {
        set units {}
        foreach entry [dict get $tiles $number] {
            dict lappend units [lindex $entry 0] [lindex $entry 1]
        }
        while {[dict size $units]} {
            set best ""
            set best_distance 1e30
            foreach {unit members} $units {
                set centre_x [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [$inst getLocation] 0}]] / [llength $members]}]
                set centre_y [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [$inst getLocation] 1}]] / [llength $members]}]
                set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
                if {$distance < $best_distance} {
                    set best $unit
                    set best_distance $distance
                }
            }
            set members [serpentine [dict get $units $best] $x $y]
            dict unset units $best
            lappend order {*}$members
            lassign [[lindex $members end] getLocation] x y
        }
    }

    # Runs of equal length. Each takes the free chain whose last flop, or else its scan_out port, lies nearest to one
    # of its ends, nearest pairs first, and ends there.
    set length [expr {int(ceil(double([llength $order]) / $count))}]
    set runs {}
    for {set run 0} {$run < $count} {incr run} {
        set members [lrange $order [expr {$run * $length}] [expr {($run + 1) * $length - 1}]]
        if {[llength $members]} {
            lappend runs $members
        }
    }
    set pairs {}
    foreach chain [lrange $chains $next [expr {$next + [llength $runs] - 1}]] {
        set chain_ends [dict get $ends [lindex $chain 0]]
        if {[llength $chain_ends]} {
            lassign [[lindex $chain_ends 1] getLocation] end_x end_y
        } else {
            lassign [pin_centre [$block findBTerm "scan_out\[[lindex $chain 0]\]"]] end_x end_y
        }
        set run_number 0
        foreach members $runs {
            foreach reversed {0 1} {
                set last [expr {$reversed ? [lindex $members 0] : [lindex $members end]}]
                lassign [$last getLocation] x y
                set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
                lappend pairs [list $distance $chain $run_number $reversed]
            }
            incr run_number
        }
    }
    incr next [llength $runs]
    set taken_chains {}
    set taken_runs {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance chain run_number reversed
        if {$chain in $taken_chains || $run_number in $taken_runs} continue
        lappend taken_chains $chain
        lappend taken_runs $run_number
        lassign $chain index start tie
        set members [lindex $runs $run_number]
        if {$reversed} {
            set members [lreverse $members]
        }
        set chain_ends [dict get $ends $index]
        if {[llength $chain_ends]} {
            set members [list [lindex $chain_ends 0] {*}$members [lindex $chain_ends 1]]
        }
        if {[llength $members] > $max_length} {
            error "scan chain $index would hold [llength $members] flops"
        }

        # A chain must not end on a synchronizer's first stage.
        if {[string match *stage1* [[lindex $members end] getName]] && [llength $members] > 1} {
            set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
        }

        set net $start
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName].scan_out"]
                $output connect $net
            }
        }

        # The last flop takes over the tie's loads.
        set tied [[$tie findITerm [expr {[$tie findITerm L] ne "NULL" ? "L" : "H"}]] getNet]
        odb::dbInst_destroy $tie
        foreach iterm [$tied getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        foreach bterm [$tied getBTerms] {
            $bterm disconnect
            $bterm connect $net
        }
        odb::dbNet_destroy $tied
        set gated [llength [lsort -unique [lmap inst $members {[[$inst findITerm CLK] getNet] getName}]]]
        set first_distance [port_distance [lindex $members 0] "scan_in\[$index\]"]
        set last_distance [port_distance [lindex $members end] "scan_out\[$index\]"]
        puts [format "Scan chain %d: %d flops of %s, %s edge, %d clock branches, ends %.1f and %.1f um from the ports" \
            $index [llength $members] [lindex $key 0] [lindex $key 1] $gated $first_distance $last_distance]
    }
}
