create_clock -name clk -period 640 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set data_inputs [get_ports {data_in* spine_in}]
set_input_delay -clock clk -max 320 $data_inputs
set_input_delay -clock clk -min 0 $data_inputs
set_output_delay -clock clk -max 320 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
