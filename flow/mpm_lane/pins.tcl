# PIN ORDER
# Every signal pin is on the east edge, which faces the spine. From north to south: the match port beside the
# compare stage, the ring, clock and reset, the lane input beside the carry memories, then test. The scan ports
# stand in pairs spread over the edge, south to north by chain index, and the stitch hands them out by the heights of
# the chains' last flops.
set order {
    match_valid* match_data* match_ready
    ring_out_* ring_in_*
    clk rst_n
    lane_ready lane_valid lane_side* lane_data*
    test_mode scan_en
}
set block [ord::get_db_block]
set ports {}
foreach pattern $order {
    set matched {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $ports} {
            lappend matched [$bterm getName]
        }
    }
    lappend ports {*}[lsort -dictionary $matched]
}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set total [expr {[llength $ports] + 2 * $chains}]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set place [expr {min([llength $ports], int(round($total * (1.0 - ($chain + 0.5) / $chains))))}]
    set ports [linsert $ports $place "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set left [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $ports} continue
    $bterm getName
}]
if {[llength $left]} {
    error "ports without a place in the pin order: $left"
}

# PIN PLACES
# Pins are spread evenly over the edge south of the literal SRAMs, whose east pair stands flush with this edge, and
# 2 um clear of the south corner. They lie on M4 tracks alone: the top mirrors the partition about both axes, and no
# place keeps the M4 and M6 tracks both aligned in every orientation.
set die [$block getDieArea]
set east [ord::dbu_to_microns [$die xMax]]
set south [expr {[ord::dbu_to_microns [$die yMin]] + 2.0}]
set literal_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set north [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - $literal_height - 3.0}]
set step [expr {($north - $south) / [llength $ports]}]
set m4_pitch 0.048
set m4_offset 0.012

set y $north
foreach port $ports {
    set track [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
    place_pin -pin_name $port -layer M4 -location [list $east $track] -force_to_die_boundary
    set y [expr {$y - $step}]
}
