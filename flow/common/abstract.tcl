# CLOCK INSERTION IN A TIMING VIEW
# The port budgets of both levels count from the mean clock arrival at the registers, and the tree above a block
# balances to its clock pin plus the view's max_clock_tree_path. As written, that is the block's latest clock sink
# (an SRAM's clock pin), so each clock pin's max_clock_tree_path is moved to the mean arrival at the registers of its
# clock, rise and fall, with the table's slew dependence kept. SRAMs and partitions are not counted as registers.
proc view_clock_at_mean { lib } {
    set file [open $lib]
    set text [read $file]
    close $file

    set moved 0
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pin_start [string first "pin(\"$name\")" $text]
        if {$pin_start < 0} {
            continue
        }
        set pin_end [string first "pin(" $text [expr {$pin_start + 1}]]
        if {$pin_end < 0} {
            set pin_end [string length $text]
        }
        set start [string first "timing_type : max_clock_tree_path;" $text $pin_start]
        if {$start < 0 || $start > $pin_end} {
            continue
        }

        set registers 0
        set rise_sum 0.0
        set fall_sum 0.0
        foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
            if {![get_property $pin is_clock]} continue
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match fake* $master] || $master eq "mpm_lane"} continue
            set rise_sum [expr {$rise_sum + [get_property $pin arrival_max_rise]}]
            set fall_sum [expr {$fall_sum + [get_property $pin arrival_max_fall]}]
            incr registers
        }
        if {$registers == 0} {
            error "no registers on $name for max_clock_tree_path in $lib"
        }
        # The falling edge comes half a period after the rising one.
        set mean(rise) [expr {$rise_sum / $registers}]
        set mean(fall) [expr {$fall_sum / $registers - [get_property $clock period] / 2}]

        foreach edge {rise fall} {
            set pattern [string map [list EDGE $edge] {cell_EDGE\([^)]*\) \{\s*values\("([^"]*)"\);}]
            if {![regexp -start $start -indices $pattern $text match values] || [lindex $values 0] > $pin_end} {
                error "no cell_$edge table of max_clock_tree_path on $name in $lib"
            }
            set old [split [string range $text {*}$values] ,]
            set shift [expr {$mean($edge) - [lindex $old 0]}]
            set new [join [lmap value $old {format %.2f [expr {$value + $shift}]}] ,]
            set text [string replace $text {*}$values $new]
            puts "max_clock_tree_path $name $edge: [lindex $old 0] -> [format %.2f $mean($edge)] ps,\
                mean of $registers registers"
        }
        incr moved
    }
    if {$moved == 0} {
        error "no max_clock_tree_path moved in $lib"
    }

    set file [open $lib w]
    puts -nonewline $file $text
    close $file
}
