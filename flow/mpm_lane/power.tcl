source [file join [file dirname [info script]] bands.tcl]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the partition's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 STRAPS
# Most of the drop builds up along the followpins on their way to the next M5 strap, so the pairs stand 3.24 um apart.
set strap_pitch 3.24
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

# ROW ENDS
# Rows stop at the core's sides and 1 um from each macro, and a row end fed from one side drops the most. Each row end
# gets a pair of its own just inside it, unless a regular pair already lies there. A pair that would stand too close
# to a regular pair moves inwards, since pdngen drops a strap that breaks the spacing.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set pair 0.312
set clearance 0.2
set row_ends [list [list $core_west 1] [list [ord::dbu_to_microns [$core xMax]] -1]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend row_ends [list [expr {[ord::dbu_to_microns [$box xMin]] - 1.0}] -1]
    lappend row_ends [list [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}] 1]
}

set offsets {}
foreach row_end $row_ends {
    lassign $row_end x inwards
    set start [expr {$inwards > 0 ? $x + 0.1 : $x - 0.1 - $pair}]
    set regular [expr {$core_west + $strap_offset + round(($start - $core_west - $strap_offset) / $strap_pitch) * $strap_pitch}]
    if {abs($start - $regular) < $pair + $clearance} {
        if {$inwards > 0 && $regular >= $x + 0.05 || $inwards < 0 && $regular + $pair <= $x - 0.05} {
            continue
        }
        set start [expr {$regular + $inwards * ($pair + $clearance)}]
    }
    lappend offsets [expr {round(($start - $core_west) / 0.048) * 0.048}]
}
foreach offset [lsort -real -unique $offsets] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1000 -offset $offset -extend_to_boundary
}

# M6 STRAPS
# M6 straps stay out of the reserved bands. Each stretch between two bands has three pairs, one next to each band and
# one in the middle, so that the M5 straps under a band reach M6 within a few microns. The stretches at the die's
# edges have a pair next to the band and one a quarter in from the edge. Offsets count from the core's south edge.
set die [$block getDieArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set edges [list [ord::dbu_to_microns [$die yMin]]]
foreach band [reserved_bands] {
    lappend edges {*}$band
}
lappend edges [ord::dbu_to_microns [$die yMax]]
set die_south [lindex $edges 0]
set die_north [lindex $edges end]

# A strap nearer than 0.5 um to a band's obstruction is dropped by pdngen.
set width 0.416
set spacing 0.192
set inset [expr {$spacing / 2 + $width + 0.5}]
foreach {low high} $edges {
    set quarter [expr {0.25 * ($high - $low)}]
    if {$low == $die_south} {
        set centres [list [expr {$low + $quarter}] [expr {$high - $inset}]]
    } elseif {$high == $die_north} {
        set centres [list [expr {$low + $inset}] [expr {$high - $quarter}]]
    } else {
        set centres [list [expr {$low + $inset}] [expr {($low + $high) / 2}] [expr {$high - $inset}]]
    }
    foreach centre $centres {
        set vdd [expr {$centre - $spacing / 2 - $width - $core_south}]
        set vss [expr {$centre + $spacing / 2 - $core_south}]
        add_pdn_stripe -grid core -layer M6 -width $width -pitch 1000 -offset $vdd -nets VDD -extend_to_boundary
        add_pdn_stripe -grid core -layer M6 -width $width -pitch 1000 -offset $vss -nets VSS -extend_to_boundary
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The SRAMs' supply pins are M4 bars, which the M5 straps cross.
define_pdn_grid -name literal -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid literal -layers {M4 M5}

# The carry SRAMs draw the most current for their width and get M5 pairs of their own. Their grid has no halo, so
# that the core straps still reach the rows beside them.
define_pdn_grid -name carry -voltage_domains CORE -macro -cells fakeregfile_128x64
add_pdn_stripe -grid carry -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid carry -layers {M4 M5}
add_pdn_connect -grid carry -layers {M5 M6}
