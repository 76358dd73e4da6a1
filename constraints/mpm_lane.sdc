# MODE
# The shift file sets mode to shift and then reads this one.
if {![info exists mode]} {
    set mode func
}
set shift [expr {$mode eq "shift"}]

# CORE CLOCK
create_clock -name clk -period [expr {$shift ? 10000 : 640}] [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# TEST PINS
# test_mode is low in functional use and high during shift, in the flow as in sign-off.
set_case_analysis $shift [get_ports test_mode]

# Sign-off holds scan_en too. The flow leaves it free, so that the shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # scan_en is low in functional use and high during shift
    set_case_analysis $shift [get_ports scan_en]
}

# DRIVERS AND LOADS
# The partition's timing views are written without drivers, since the clock port's driver would count into every arc.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The spine registers every partition port, so each side gets about half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$shift ? 4000 : 320}]

set data_inputs [get_ports {lane_valid lane_data* lane_side* match_ready ring_in_* rst_n}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

set data_outputs [get_ports {lane_ready ring_out_*}]
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# The match port leaves the cycle-8 register directly, and in the spine the queues' merge logic and clock-gate
# enables follow it, which missed by up to 9.6 ps at SS with half the period on each side (layout top_full23). The
# spine's side therefore gets 400 ps.
set match_outputs [get_ports {match_valid* match_data*}]
set_output_delay {*}$outside -max [expr {$shift ? 4000 : 400}] $match_outputs
set_output_delay {*}$outside -min 0 $match_outputs

# The scan ports are idle in functional use, and the top runs its chains from its own ports to these pins with no
# spine register. The top gives its scan ports a token 100 ps outside in that mode. A scan port here gets that, the
# spine's wire to the port and some 25 ps in hand. The spine's wire read up to 197 ps from a scan output pin and
# 165 ps to a scan input pin at SS (layout top_full31), so outputs get 320 ps and inputs 290 ps. Each chain starts and
# ends at a flop beside its ports, which leaves about 240 ps from the registers' mean to an output pin (layout
# lane_full22). The whole path, through the top's wires, is timed by the flat timing across both levels.
set_input_delay {*}$outside -max [expr {$shift ? 4000 : 290}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$shift ? 4000 : 320}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Static in functional use. It counts from the edge there, so the flow builds its tree to meet the core clock.
set_input_delay {*}$outside -max [expr {$shift ? $budget : 0}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
