source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
source [file join [file dirname [info script]] bands.tcl]

# M6 RESERVATION
# The bands carry no partition wire from edge to edge, because the top's wires run in them right up to the pins.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
foreach band [reserved_bands] {
    lassign $band low high
    odb::dbObstruction_create $block $m6 [$die xMin] [ord::microns_to_dbu $low] [$die xMax] [ord::microns_to_dbu $high]
}
