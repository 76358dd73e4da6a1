# LIBRARIES AND DESIGN
# One corner (SS, TT or FF) and one mode a session, both levels flat, read as the timing views are written: an ideal
# edge at each clock pin and no derates.
set corner $::env(INSERTION_CORNER)
set mode $::env(INSERTION_MODE)
set top_routed $::env(INSERTION_TOP_ROUTED)
set lane_routed $::env(INSERTION_LANE_ROUTED)

suppress_msg 1212
set library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty [file join $library asap7sc7p5t_$group]
    }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_2048x39} {
    read_liberty [file join $library $macro.lib]
}
read_verilog [file join $lane_routed 6_final.v]
read_verilog [file join $top_routed 6_final.v]
link_design mpm
read_spef [file join $top_routed 6_final.spef]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane [file join $lane_routed 6_final.spef]
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::writing_views 1
read_sdc [expr {$mode eq "shift" ? "constraints/mpm_shift.sdc" : "constraints/mpm.sdc"}]
unset_timing_derate

# OpenSTA passes no clock through a gate whose test enable is held at 1, so in shift every gated register would read
# as unclocked. The gates are the same cells in either mode, so scan_en is left free here.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# ARRIVAL AT THE SINKS
# Rising edge at every flop and SRAM clock pin, midway between early and late as the port budgets take it. The
# spine's flops are the ones that the budgets count from.
proc span {name times} {
    puts [format "  %-16s %6d   %6.1f to %6.1f ps, mean %6.1f ps" $name [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

puts "mpm, $mode mode, $corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set flops {}
    set spine {}
    set srams {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        if {[string match fake* [get_property [$pin instance] ref_name]]} {
            lappend srams $time
            continue
        }
        lappend flops $time
        if {![string match u_lane* [get_full_name $pin]]} {
            lappend spine $time
        }
    }
    puts "$name"
    span "all flops" $flops
    span "spine flops" $spine
    if {[llength $srams]} {
        span "SRAM clock pins" $srams
    }
}
