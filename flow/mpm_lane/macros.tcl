set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

# Instances of one master, in the order of their names.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Places a macro with its lower left corner at x y, on the M4 track grid that its pins follow, and fixes it.
proc place_fixed {name x y orientation} {
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {floor($y / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# LITERAL MEMORIES
# The four confirm slots' copies stand upright along the north edge as two facing pairs. Their pins are on one long
# side, so the west macro of each pair is mirrored and both face a 15 um confirm channel, which opens south towards
# the filter. The pairs stand back to back and the east pair's outer macro is flush with the core's east edge, so
# no macro turns its back to free rows. Logic placed behind a macro reached its pins over the macro on M6 alone,
# which was most of the global route's overflow. The north-west corner takes the filter, rank and pick.
set literal [macros_of fakeram_256x128]
set literal_width 16.72
set literal_height 84.0
set channel 15.0
set back_to_back 2.0 ;# the two halos, with no row between
set top [expr {$core_north - $literal_height}]

set x [expr {$core_east - 4 * $literal_width - 2 * $channel - $back_to_back}]
foreach {facing_east facing_west} $literal {
    place_fixed $facing_east $x $top MY
    place_fixed $facing_west [expr {$x + $literal_width + $channel}] $top R0
    set x [expr {$x + 2 * $literal_width + $channel + $back_to_back}]
}

# CARRY MEMORIES
# The flow state sits beside the input stage near the spine edge, one above the other and 4 um below the literal
# pairs, with the pins towards the filter. The 6 um strip left at the edge carries the signal pins' wires past them.
set carry [macros_of fakeregfile_128x64]
set carry_width 8.36
set carry_height 33.6
set carry_gap 4.0
set x [expr {$core_east - 6.0 - $carry_width}]
set y [expr {$top - 4.0 - [llength $carry] * ($carry_height + $carry_gap) + $carry_gap}]
foreach memory $carry {
    place_fixed $memory $x $y R0
    set y [expr {$y + $carry_height + $carry_gap}]
}
