# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside it, in parallel with the leaf buffer of its clock's register
# tree that stands nearest, so that it is clocked with the registers that read it. Hung on the leaf net itself, the
# macro's pin and wire slowed the leaf's edges beyond the clock slew limit.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] match root]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found x y
    lappend leaves [list [$driver getInst] $root $x $y]
}
set count 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name clock_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf buffer root x y
        if {$root ne $clock_net} {
            continue
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of $clock_net for $inst_name/$pin_name"
    }
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$count"]
    set net [odb::dbNet_create $block "clknet_sram_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($pin_x) - 2000}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s/%s beside %s, whose leaf driver stands %.1f um away" $inst_name $pin_name \
        [$best getName] [ord::dbu_to_microns $best_distance]]
    incr count
}

# CLOCK BUFFER PADDING
# A strong clock buffer draws more current than any other cell of its row, and the legaliser packed others beside it on
# the same followpin stretch between two straps: the lane's worst drop was its filter's root buffer with a BUFx12f
# abutting it (run lane_whole14). Each master that CLOCK_BUFFER_PADDING names keeps that many free sites on each side
# of every tree buffer of that master, so that it has its stretch of rail mostly to itself.
set padding [expr {[info exists ::env(CLOCK_BUFFER_PADDING)] ? $::env(CLOCK_BUFFER_PADDING) : ""}]
foreach {master sites} $padding {
    set buffers [get_cells -quiet -filter "ref_name == $master" clkbuf_*]
    if {[llength $buffers] > 0} {
        set_placement_padding -instances $buffers -left $sites -right $sites
    }
    puts "Clock tree: [llength $buffers] buffers of $master padded by $sites sites"
}

# CLOCK BUFFERS ON THE STRAPS
# Padding alone let the legaliser move the lane's other filter root buffer off the M5 pair that it had straddled, and
# its drop rose (layout lane_full35), and centring such buffers without holding them left it there (lane_full36). Each
# tree buffer of a master that CLOCK_BUFFER_ON_STRAPS names is therefore centred on the nearest M5 pair that crosses
# its row, where its current reaches the straps at once, and held there while the other cells are legalised around it.
# A buffer whose place would overlap a fixed cell or a buffer already placed so is left to the legaliser.
set strap_masters [expr {[info exists ::env(CLOCK_BUFFER_ON_STRAPS)] ? $::env(CLOCK_BUFFER_ON_STRAPS) : ""}]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] > [$box getDY]} {
                continue
            }
            lappend straps [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set held {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ni $strap_masters} {
        continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    set width [$box getDX]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest {}
    foreach net_name {VDD VSS} {
        set reference [expr {$net_name eq "VDD" ? $centre_x : [lindex $nearest 0]}]
        set best ""
        foreach strap $straps {
            lassign $strap strap_net x low high
            if {$strap_net ne $net_name || $low > $y || $high < [$box yMax]} {
                continue
            }
            if {$best eq "" || abs($x - $reference) < abs($best - $reference)} {
                set best $x
            }
        }
        if {$best eq ""} {
            break
        }
        lappend nearest $best
    }
    if {[llength $nearest] < 2 || ![dict exists $rows $y]} {
        continue
    }
    lassign $nearest vdd_x vss_x
    set segment {}
    foreach candidate [dict get $rows $y] {
        if {[lindex $candidate 0] <= [$box xMin] && [$box xMax] <= [lindex $candidate 1]} {
            set segment $candidate
        }
    }
    if {$segment eq ""} {
        continue
    }
    lassign $segment row_start row_end site
    set x [expr {$row_start + round(((($vdd_x + $vss_x) / 2) - $width / 2 - $row_start) / double($site)) * $site}]
    if {$x < $row_start || $x + $width > $row_end} {
        continue
    }
    set free 1
    foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
            set free 0
            break
        }
    }
    if {!$free} {
        continue
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
puts "Clock tree: [llength $held] buffers centred on their nearest M5 pair"

global_connect
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which the constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

repair_timing_helper

# PORT BUFFERS
# The chain stitch hands a scan port its end flop's net, which may also feed logic, and repairs may take away a port
# buffer. Each output, and each input that PORT_BUFFER_INPUTS names (scan inputs by default), whose net meets anything
# but a single buffer gets a buffer of its own beside its pin, which later repairs must keep. Where PORT_BUFFER_REACH
# is set, a single buffer farther from the pin than that many um does not count: the placed repairs may leave one on
# a port net far from its pin, and on the lane's scan_out[21] one stood 210 um away, so that the pin's slew at the top
# reached 0.345 ns against 0.32 (sign-off timing run on layout top_full13). Other inputs are left to the repairs, since
# a fixed buffer there would sit on paths that the repairs still have to close. Nets that the floorplan holds as they
# are keep their ports as they are. The port keeps its net, which often bears the port's name, and the cells' pins
# move to a new net, because a netlist writer takes a net of the port's name for the port itself.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffer_inputs [expr {[info exists ::env(PORT_BUFFER_INPUTS)] ? $::env(PORT_BUFFER_INPUTS) : "scan_in*"}]
set port_buffer_reach [expr {[info exists ::env(PORT_BUFFER_REACH)] ? $::env(PORT_BUFFER_REACH) : ""}]
set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT} || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    if {$direction eq "INPUT" && ![llength [lmap pattern $port_buffer_inputs {
            if {![string match $pattern [$bterm getName]]} continue; set pattern}]]} {
        continue
    }
    set iterms [$net getITerms]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        set near [[[lindex $iterms 0] getInst] getBBox]
        set distance [expr {abs([$near xMin] - [$box xMin]) + abs([$near yMin] - [$box yMin])}]
        if {$port_buffer_reach eq "" || $distance <= [ord::microns_to_dbu $port_buffer_reach]} {
            continue
        }
    }
    if {[llength $iterms] == 0} {
        continue
    }
    set buffer [odb::dbInst_create $block $port_master "port_buffer_$count"]
    set inner_net [odb::dbNet_create $block "port_inner_$count"]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner_net
    }
    if {$direction eq "OUTPUT"} {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner_net
    }
    set_dont_touch [get_cells [$buffer getName]]
    incr count
}
puts "Ports given a buffer: $count"

# PARTITION OUTPUT BUFFERS
# A partition's scan outputs run to the block's scan ports at the die's north and south edges, up to 140 um, with no
# spine register. Driven by the partition's own port buffer, each such wire took that buffer 100 ps at SS, and flat
# timing missed scan_out[64] by 3.0 ps in the functional mode (runs lane_whole13 and top_whole8). The outputs that
# PARTITION_OUTPUT_BUFFERS names therefore get a stronger buffer beside the partition's pin, which the repairs keep.
set partition_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set partition_outputs [expr {[info exists ::env(PARTITION_OUTPUT_BUFFERS)] ? $::env(PARTITION_OUTPUT_BUFFERS) : ""}]
set count 0
foreach inst [$block getInsts] {
    if {$partition_outputs eq "" || ![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || ![llength [lmap pattern $partition_outputs {
                if {![string match $pattern [[$iterm getMTerm] getName]]} continue; set pattern}]]} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        set ports [$net getBTerms]
        if {[llength $loads] == 0 && [llength $ports] == 0} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set buffer [odb::dbInst_create $block $partition_master "partition_buffer_$count"]
        set inner_net [odb::dbNet_create $block "partition_inner_$count"]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $inner_net
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $net
        set_dont_touch [get_cells [$buffer getName]]
        incr count
    }
}
puts "Partition outputs given a buffer: $count"
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
