# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the register tree whose driver stands nearest to it, so that it is clocked
# with the registers that read it.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend leaves [list $net $x $y]
        }
    }
}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "Clock tree: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which the constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
