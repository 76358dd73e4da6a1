# TIMING ECO
# The last setup misses after routing are mended by threshold swaps alone. A cell's three thresholds share one
# footprint and pin shapes in this kit, so the routed wires stay as they are. Timing is read from an extraction of the
# routed wires, as in the final report, loaded into each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(RESULTS_DIR)/5_eco.spef
}
puts "Before the timing ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -sequence vt_swap -setup_margin 10 -verbose

puts "After the timing ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
