# SCAN PORT DELAYS
# Delay at one corner from each chain's last flop (its clock pin) to its scan_out port, and from each scan_in port to
# the chain's first flop, on a routed database with its extracted wires. At the top, a chain that a partition ends
# is timed from the partition's pin. The launch clock's arrival against the registers' mean is listed beside it.
foreach lib $::env(DELAY_LIBS) {
    read_liberty $lib
}
foreach lef $::env(DELAY_LEFS) {
    read_lef $lef
}
read_def $::env(DELAY_DEF)
read_spef $::env(DELAY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)

# OpenSTA passes no clock through a gate whose test enable is held at 1, so in shift every gated register would read
# as unclocked. The gates are the same cells in either mode, so scan_en is left free here.
unset_case_analysis [get_ports scan_en]

# MEAN REGISTER ARRIVAL
# Of each clock's registers, partitions and SRAMs left out
foreach clock [all_clocks] {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fake* $master] || $master eq "mpm_lane"} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count > 0} {
        set mean([get_name $clock]) [expr {$sum / $count}]
        puts [format "Mean clock arrival of %s: %.1f ps over %d registers" [get_name $clock] $mean([get_name $clock]) $count]
    }
}
if {![info exists mean]} {
    error "no registers"
}

# PATHS
proc points_of {path_end} {
    set points [get_property $path_end points]
    if {[llength $points] < 2} {
        error "path of [llength $points] points"
    }
    return $points
}

set file [open $::env(DELAY_TABLE) w]
puts $file "port,kind,from,to,delay_ps,launch_clock_ps,clock_to_mean_ps"
set delays(out) {}
set delays(in) {}
set delays(partition) {}
set delays(partition_in) {}
foreach port [get_ports {scan_out*}] {
    set name [get_full_name $port]
    set path_end [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
    if {$path_end eq ""} {
        error "no path to $name"
    }
    set points [points_of $path_end]
    set start_pin [get_property $path_end startpoint]
    set start [get_full_name $start_pin]
    set clock [get_name [get_property $path_end startpoint_clock]]
    set launch [get_property $start_pin arrival_max_rise]
    set delay [expr {[get_property [lindex $points end] arrival] - $launch}]
    set kind out
    set from $start

    # At the top, the partition's own pin counts as the chain's end.
    foreach point $points {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" && \
                [get_property [get_cells -of_objects $pin] ref_name] eq "mpm_lane"} {
            set kind partition
            set from [get_full_name $pin]
            set delay [expr {[get_property [lindex $points end] arrival] - [get_property $point arrival]}]
            break
        }
    }
    lappend delays($kind) $delay
    puts $file [format "%s,%s,%s,%s,%.1f,%.1f,%.1f" $name $kind $from $name $delay $launch [expr {$launch - $mean($clock)}]]
}

foreach port [get_ports {scan_in*}] {
    set name [get_full_name $port]
    set worst ""
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1] {
        set points [points_of $path_end]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set to [get_full_name [get_property [lindex $points end] pin]]
        set kind in
        set pin [get_property [lindex $points end] pin]
        if {![$pin is_top_level_port] && [get_property [get_cells -of_objects $pin] ref_name] eq "mpm_lane"} {
            set kind partition_in
        }
        if {$worst eq "" || $delay > [lindex $worst 0]} {
            set worst [list $delay $to $kind]
        }
    }
    if {$worst eq ""} {
        error "no path from $name"
    }
    lassign $worst delay to kind
    lappend delays($kind) $delay
    puts $file [format "%s,%s,%s,%s,%.1f,," $name $kind $name $to $delay]
}
close $file

# SUMMARY
proc summary {label values} {
    if {[llength $values] == 0} {
        return
    }
    set sorted [lsort -real $values]
    set total [tcl::mathop::+ {*}$values]
    puts [format "%-38s %4d chains  worst %6.1f ps  best %6.1f ps  mean %6.1f ps" $label [llength $values] \
        [lindex $sorted end] [lindex $sorted 0] [expr {$total / [llength $values]}]]
}
summary "last flop to scan_out" $delays(out)
summary "scan_in to first flop" $delays(in)
summary "partition pin to scan_out (spine wire)" $delays(partition)
summary "scan_in to partition pin (spine wire)" $delays(partition_in)
