source [file join [file dirname [info script]] flat_timing_bad.sdc]

# The spine's output stands in for a scan port, with 10 ps too little setup.
set_output_delay -clock clk -max 700 [get_ports spine_out]
