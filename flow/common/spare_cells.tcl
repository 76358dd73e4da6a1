# SPARE CELL ISLANDS
# Islands of spare cells stand on a checkerboard lattice of SPARE_PITCH over the core, wherever standard cells lie
# within SPARE_REACH of a lattice point, and then wherever a cell is still farther than that from every island. The
# cells named by SPARE_ANCHORS get an island beside them first. An island is placed on free sites nearest its target
# and fixed, so that detailed placement moves the logic around it, and scan stitching takes its flops in like any
# other. The revision tie pairs (SPARE_REVISION_CELLS) are fixed side by side beside their loads.
# The flow sources this inside a procedure, so what the procedures below share is declared global.
global block db site_width row_height pitch reach tie_limit bin gates flop_master segments taken step offsets \
    uncovered tile near_tiles ring_net ring_points clock_net scan_enable islands
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set tie_limit $::env(SPARE_TIE_FANOUT)
set bin [ord::microns_to_dbu 1.0]

# ISLAND CONTENTS
# Role, master and the tie that holds its inputs. The flops' D pins are tied low, and their clock and scan enable
# join the ports' nets, so that the tree balances them and the stitching puts them in chains.
set gates {
    nand0 NAND2x1 high  nand1 NAND2x1 high  and0 AND2x2 high  and1 AND2x2 high  aoi AOI22x1 high
    nor0 NOR2x1 low  nor1 NOR2x1 low  or0 OR2x2 low  or1 OR2x2 low  oai OAI22x1 low
    inv0 INVx1 low  inv1 INVx1 low  xor XOR2x1 low  buf2 BUFx2 low  buf4 BUFx4 low
}
set flop_master SDFHx1

proc master {name} {
    set found [$::db findMaster ${name}_ASAP7_75t_R]
    if {$found eq "NULL"} {
        error "spare cells: no master ${name}_ASAP7_75t_R"
    }
    return $found
}

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Tied pins of each kind, for an island with or without ring_clk flops
proc tie_counts {ring} {
    set low [expr {$ring ? 4 : 2}]
    set high 0
    foreach {role name kind} $::gates {
        incr $kind [llength [input_pins [master $name]]]
    }
    return [list $low $high]
}

# Cells of an island in rows no wider than a pair of flops, in the order given
proc island_rows {ring} {
    lassign [tie_counts $ring] low high
    set cells [list flop0 $::flop_master flop1 $::flop_master]
    if {$ring} {
        lappend cells ring_flop0 $::flop_master ring_flop1 $::flop_master
    }
    lappend cells {*}[lmap {role name kind} $::gates {list $role $name}]
    set cells [concat {*}$cells]
    for {set tie 0} {$tie < int(ceil(double($low) / $::tie_limit))} {incr tie} {
        lappend cells tielo$tie TIELOx1
    }
    for {set tie 0} {$tie < int(ceil(double($high) / $::tie_limit))} {incr tie} {
        lappend cells tiehi$tie TIEHIx1
    }
    set limit [expr {2 * [[master $::flop_master] getWidth]}]
    set rows {}
    set row {}
    set width 0
    foreach {role name} $cells {
        set cell_width [[master $name] getWidth]
        if {$width + $cell_width > $limit} {
            lappend rows $row
            set row {}
            set width 0
        }
        lappend row $role $name
        incr width $cell_width
    }
    lappend rows $row
    return $rows
}

proc row_widths {rows} {
    return [lmap row $rows {
        set width 0
        foreach {role name} $row {
            incr width [[master $name] getWidth]
        }
        set width
    }]
}

# FREE SITES
# Row segments by their lower edge, and what already stands on them: fixed cells and the islands placed so far.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
proc take {x0 y0 x1 y1} {
    for {set y $y0} {$y < $y1} {incr y $::row_height} {
        dict lappend ::taken $y [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc row_free {y x0 x1} {
    if {![dict exists $::segments $y]} {
        return ""
    }
    set orient ""
    foreach segment [dict get $::segments $y] {
        lassign $segment low high row_orient
        if {$x0 >= $low && $x1 <= $high} {
            set orient $row_orient
        }
    }
    if {$orient eq "" || ![dict exists $::taken $y]} {
        return $orient
    }
    foreach span [dict get $::taken $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return ""
        }
    }
    return $orient
}

# Candidate offsets from a target, in steps of four sites and one row, nearest first
set step [expr {4 * $site_width}]
set offsets {}
for {set dy -80} {$dy <= 80} {incr dy} {
    for {set dx -100} {$dx <= 100} {incr dx} {
        lappend offsets [list [expr {abs($dx) * $step + abs($dy) * $row_height}] $dx $dy]
    }
}
set offsets [lsort -integer -index 0 $offsets]

# The free spot nearest x y, on whole sites, for rows of the given widths stacked from the lower row up. Returns x, y
# and the orientation of each row, or nothing where no spot lies within reach of the search.
proc free_spot {x y widths} {
    set core [$::block getCoreArea]
    set base_y [expr {[$core yMin] + int(round(double($y - [$core yMin]) / $::row_height)) * $::row_height}]
    set base_x [expr {[$core xMin] + int(round(double($x - [$core xMin]) / $::site_width)) * $::site_width}]
    foreach offset $::offsets {
        lassign $offset distance dx dy
        set spot_x [expr {$base_x + $dx * $::step}]
        set spot_y [expr {$base_y + $dy * $::row_height}]
        set orients {}
        set row_y $spot_y
        foreach width $widths {
            set orient [row_free $row_y $spot_x [expr {$spot_x + $width}]]
            if {$orient eq ""} break
            lappend orients $orient
            incr row_y $::row_height
        }
        if {[llength $orients] == [llength $widths]} {
            return [list $spot_x $spot_y $orients]
        }
    }
    return {}
}

# Places rows of new cells at a spot, fixed. Returns the instances by role and the bounding box.
proc place_rows {prefix rows spot} {
    lassign $spot x y orients
    set insts {}
    set row_y $y
    set east $x
    foreach row $rows orient $orients {
        set cell_x $x
        foreach {role name} $row {
            set inst [odb::dbInst_create $::block [master $name] ${prefix}_$role]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            dict set insts $role $inst
            incr cell_x [[master $name] getWidth]
        }
        set east [expr {max($east, $cell_x)}]
        take $x $row_y $cell_x [expr {$row_y + $::row_height}]
        incr row_y $::row_height
    }
    return [list $insts [list $x $y $east $row_y]]
}

# AREA TO COVER
# Every 1 um bin of the rows that lies within reach of a logic cell, taps left out. Repair and the clock tree add
# cells later, into the same rows, so the rows around the logic are covered and not only the cells that global
# placement gives. A cell that global placement left over a macro, off every row, counts where legalization will
# put it, in the rows nearby. Cells are first marked in tiles of 5 um, and the tiles within reach of a marked one
# count as near.
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![string match TAPCELL* [$master getName]]
        && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]}]
}
set tile [ord::microns_to_dbu 5.0]
set tile_reach [expr {$reach / $tile}]
set logic_tiles {}
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    set box [$inst getBBox]
    dict set logic_tiles [list [expr {[$box xCenter] / $tile}] [expr {[$box yCenter] / $tile}]] 1
}
set near_tiles {}
foreach key [dict keys $logic_tiles] {
    lassign $key tx ty
    for {set dx -$tile_reach} {$dx <= $tile_reach} {incr dx} {
        set left [expr {$tile_reach - abs($dx)}]
        for {set dy -$left} {$dy <= $left} {incr dy} {
            dict set near_tiles [list [expr {$tx + $dx}] [expr {$ty + $dy}]] 1
        }
    }
}
set uncovered {}
dict for {row_y spans} $segments {
    set by [expr {($row_y + $row_height / 2) / $bin}]
    foreach span $spans {
        lassign $span low high
        for {set bx [expr {$low / $bin}]} {$bx * $bin < $high} {incr bx} {
            if {[dict exists $near_tiles [list [expr {$bx * $bin / $tile}] [expr {$by * $bin / $tile}]]]} {
                dict set uncovered [list $bx $by] 1
            }
        }
    }
}
puts "Spare cells: [dict size $logic_tiles] tiles of 5 um hold logic, [dict size $uncovered] bins of 1 um of rows to cover"

proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

# A bin is covered when its farthest corner lies within reach of the island.
proc cover {box} {
    set half [expr {$::bin / 2}]
    foreach key [dict keys $::uncovered] {
        lassign $key bx by
        set x [expr {$bx * $::bin + $half}]
        set y [expr {$by * $::bin + $half}]
        if {[box_distance $box $x $y] + $::bin <= $::reach} {
            dict unset ::uncovered $key
        }
    }
}

# The port net that clocks a flop's clock pin, through buffers and inverters; empty behind a clock gate.
proc clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm A] eq "NULL"} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# RING CLOCK LOGIC
# The ring node's registers on ring_clk, whose nearby islands get two more flops on that clock.
set ring_net [expr {[$block findBTerm ring_clk] eq "NULL" ? "NULL" : [[$block findBTerm ring_clk] getNet]}]
set ring_points {}
if {$ring_net ne "NULL"} {
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
        if {[clock_port [$clock getNet]] eq "ring_clk"} {
            set box [$inst getBBox]
            lappend ring_points [list [$box xCenter] [$box yCenter]]
        }
    }
}
puts "Spare cells: [llength $ring_points] registers on ring_clk"

proc near_ring {x y} {
    foreach point $::ring_points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $::reach} {
            return 1
        }
    }
    return 0
}

# The next free pin of an island's ties of one kind, in the caller's nets and used arrays
proc tie_net {kind} {
    upvar nets nets used used
    set net [lindex $nets($kind) [expr {$used($kind) / $::tie_limit}]]
    incr used($kind)
    return $net
}

# ISLANDS
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set islands {}

proc add_island {x y} {
    set island [format i%02d [expr {[llength $::islands] / 2}]]
    set ring [near_ring $x $y]
    set rows [island_rows $ring]
    set spot [free_spot $x $y [row_widths $rows]]
    if {$spot eq ""} {
        error "spare cells: no free spot within 22 um of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    lassign [place_rows spare_$island $rows $spot] insts box

    # Ties first, then every input in order, at most tie_limit pins a tie
    foreach kind {low high} {
        set ties [lsort [dict keys [dict filter $insts key [expr {$kind eq "low" ? "tielo*" : "tiehi*"}]]]]
        set nets($kind) [lmap role $ties {
            set net [odb::dbNet_create $::block spare_${island}_${kind}[string index $role end]]
            [[dict get $insts $role] findITerm [expr {$kind eq "low" ? "L" : "H"}]] connect $net
            set net
        }]
        set used($kind) 0
    }
    foreach {role name kind} $::gates {
        set inst [dict get $insts $role]
        foreach pin [input_pins [$inst getMaster]] {
            [$inst findITerm $pin] connect [tie_net $kind]
        }
        $inst setDoNotTouch 1
    }
    foreach role [dict keys $insts] {
        if {[string match tie* $role]} {
            [dict get $insts $role] setDoNotTouch 1
        }
        if {![string match *flop* $role]} continue
        set flop [dict get $insts $role]
        [$flop findITerm D] connect [tie_net low]
        [$flop findITerm SE] connect $::scan_enable
        [$flop findITerm CLK] connect [expr {[string match ring* $role] ? $::ring_net : $::clock_net}]
    }
    foreach net [concat $nets(low) $nets(high)] {
        $net setDoNotTouch 1
    }
    lappend ::islands $island $box
    cover $box
    lassign $box x0 y0 x1 y1
    puts [format "Spare island %s at %.2f %.2f, %d cells%s" $island [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [dict size $insts] [expr {$ring ? ", two on ring_clk" : ""}]]
}

# Anchored islands
foreach pattern $::env(SPARE_ANCHORS) {
    set points [lmap inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        [$inst getBBox] xCenter
    }]
    set ys [lmap inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        [$inst getBBox] yCenter
    }]
    if {[llength $points] == 0} {
        error "spare cells: no cell matches anchor $pattern"
    }
    add_island [expr {[tcl::mathop::+ {*}$points] / [llength $points]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Lattice islands, on a checkerboard: points SPARE_PITCH apart in rows and columns, every other one taken, so that
# every point of the core lies within a pitch (Manhattan) of one. A point half a pitch or more from the nearest free
# row, deep inside a macro, is left to the filling below, since its island would crowd the macro's edge.
set core [$block getCoreArea]
set columns [expr {[$core dx] / $pitch + 1}]
set lines [expr {[$core dy] / $pitch + 1}]
for {set j 0} {$j <= $lines} {incr j} {
    for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
        set x [expr {[$core xMin] + $i * $pitch}]
        set y [expr {[$core yMin] + $j * $pitch}]
        set needed 0
        foreach key [dict keys $uncovered] {
            if {abs([lindex $key 0] * $bin - $x) + abs([lindex $key 1] * $bin - $y) + $bin <= $reach} {
                set needed 1
                break
            }
        }
        if {!$needed} continue
        set spot [free_spot $x $y [row_widths [island_rows 0]]]
        if {$spot eq "" || abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y) > $pitch / 2} continue
        add_island $x $y
    }
}

# Filling: an island at the middle of the uncovered bins near the first one left, until none is left.
while {[dict size $uncovered]} {
    lassign [lindex [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $uncovered]]] 0] first_x first_y
    set sum_x 0
    set sum_y 0
    set count 0
    foreach key [dict keys $uncovered] {
        lassign $key bx by
        if {abs($bx - $first_x) + abs($by - $first_y) <= $reach / $bin / 2} {
            incr sum_x $bx
            incr sum_y $by
            incr count
        }
    }
    add_island [expr {$sum_x * $bin / $count + $bin / 2}] [expr {$sum_y * $bin / $count + $bin / 2}]
    if {[llength $islands] > 200} {
        error "spare cells: more than 100 islands, and [dict size $uncovered] bins still uncovered"
    }
}

# REVISION TIE PAIRS
# Each bit's tie-high and tie-low stand side by side, nearest the loads of the one that gives the bit's value.
set pairs {}
foreach pattern [expr {[info exists ::env(SPARE_REVISION_CELLS)] ? $::env(SPARE_REVISION_CELLS) : {}}] {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
            dict lappend pairs [file dirname [string map {. /} [$inst getName]]] $inst
        }
    }
}
dict for {bit insts} $pairs {
    if {[llength $insts] != 2} {
        error "spare cells: revision bit $bit has [llength $insts] tie cells"
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst $insts {
        set output [lindex [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }] 0]
        if {[$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                incr sum_x [$box xCenter]
                incr sum_y [$box yCenter]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "spare cells: revision bit $bit drives nothing"
    }
    set width [tcl::mathop::+ {*}[lmap inst $insts {[$inst getMaster] getWidth}]]
    set spot [free_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}] [list $width]]
    if {$spot eq ""} {
        error "spare cells: no free spot beside the loads of revision bit $bit"
    }
    lassign $spot x y orients
    foreach inst $insts {
        $inst setOrient [lindex $orients 0]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr x [[$inst getMaster] getWidth]
    }
    take [lindex $spot 0] $y $x [expr {$y + $row_height}]
}

global_connect
puts "Spare cells: [expr {[llength $islands] / 2}] islands, [dict size $pairs] revision pairs fixed"
