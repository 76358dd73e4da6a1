# MODE
# The shift file sets mode to shift and then reads this one.
if {![info exists mode]} {
    set mode func
}
set shift [expr {$mode eq "shift"}]

# CLOCKS
create_clock -name clk -period [expr {$shift ? 10000 : 640}] [get_ports clk]
create_clock -name ring_clk -period [expr {$shift ? 10000 : 4000}] [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The rule SRAMs have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# TEST PINS
# test_mode is low in functional use and high during shift, in the flow as in sign-off.
set_case_analysis $shift [get_ports test_mode]

# scan_en is low in functional use and high during shift. The top holds it in the flow too: it is static in
# functional use, and the partitions' views give their scan enable a setup of most of the period, which would
# otherwise steer every repair of the spine.
set_case_analysis $shift [get_ports scan_en]

# RING CROSSINGS AND RESETS
# The ring FIFOs pass Gray pointers and held words between the two asynchronous clocks, in both modes. A chain holds
# flops of one clock, so no shift path crosses between them. In functional use both resets are asynchronous pins,
# synchronized into each clock. During shift the resets reach the logic directly and are timed as inputs.

# During shift the resets are inputs timed against the core clock, so there the crossings start at registers.
if {$shift} {
    set core_side [all_registers -clock clk]
    set ring_side [all_registers -clock ring_clk]
} else {
    set core_side [get_clocks clk]
    set ring_side [get_clocks ring_clk]
}
# Core to ring crossing, held to one core period so that the bits of a pointer arrive within one cycle.
set_max_delay 640 -ignore_clock_latency -from $core_side -to [get_clocks ring_clk]
# Ring to core crossing, held to one core period so that the bits of a pointer arrive within one cycle.
set_max_delay 640 -ignore_clock_latency -from $ring_side -to [get_clocks clk]
# The clocks are asynchronous, so no hold check applies from core to ring.
set_false_path -hold -from $core_side -to [get_clocks ring_clk]
# The clocks are asynchronous, so no hold check applies from ring to core.
set_false_path -hold -from $ring_side -to [get_clocks clk]

if {!$shift} {
    # The asynchronous resets reach their synchronizers within one core period. The bound ends at registers, since
    # in test mode the bypass takes them on to the registers behind the synchronizers.
    set_max_delay 640 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers]
    # The asynchronous resets have no hold check.
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# DRIVERS AND LOADS
# The block's timing views are written without drivers, since the clock port's driver would count into every arc.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set lane_inputs [get_ports {lane_valid* lane_data* lane_side*}]
set_input_delay {*}$core -max [expr {$shift ? 4000 : 260}] $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max [expr {$shift ? 4000 : 260}] [get_ports lane_ready*]
set_output_delay {*}$core -min 0 [get_ports lane_ready*]

set_input_delay {*}$core -max [expr {$shift ? 4000 : 350}] [get_ports match_ready]
set_input_delay {*}$core -min 0 [get_ports match_ready]
set match_outputs [get_ports {match_valid match_data*}]
set_output_delay {*}$core -max [expr {$shift ? 4000 : 350}] $match_outputs
set_output_delay {*}$core -min 0 $match_outputs

set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring -max [expr {$shift ? 4000 : 1800}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring -max [expr {$shift ? 4000 : 1800}] $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

if {$shift} {
    set_input_delay {*}$core -max 4000 [get_ports {rst_n ring_rst_n}]
    set_input_delay {*}$core -min 0 [get_ports {rst_n ring_rst_n}]
}

# Static in functional use. It counts from the edge there, so the flow builds its tree to meet the core clock.
set_input_delay {*}$core -max [expr {$shift ? 4000 : 0}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# SCAN PORTS
# A chain holds flops of one clock, so its ports take that clock. The ring domain's chains are found through the
# flops at their ends once they are stitched (the scan input is not a data pin); until then every chain counts on clk.
# In functional use the scan ports are idle and get a token 100 ps outside (sign-off takes no budget of 0 on a timed
# port). The partitions' chains run from these ports to the partitions' pins with no spine register, and each
# partition counts this token and the spine's wire into its scan ports' budget.
set ring_registers [all_registers -clock ring_clk]
set ends [concat \
    [get_fanin -to [get_pins -of_objects $ring_registers -filter "direction == input"] -startpoints_only] \
    [get_fanout -from [all_registers -clock ring_clk -output_pins] -endpoints_only]]
set ring_scan [lmap end $ends {get_full_name $end}]
set budget [expr {$shift ? 4000 : 100}]
foreach port [get_ports {scan_in* scan_out*}] {
    set clock [expr {[get_full_name $port] in $ring_scan ? $ring : $core}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$clock -max $budget $port
        set_input_delay {*}$clock -min 0 $port
    } else {
        set_output_delay {*}$clock -max $budget $port
        set_output_delay {*}$clock -min 0 $port
    }
}
