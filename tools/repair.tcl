# HOLD REPAIR
# By default hold repair also pads ends that meet its margin. At the top that put up to eight buffers on paths from
# the partitions into the match queues and from match_ready into the output buffer that met hold by 25 ps, and those
# paths then missed setup at SS, so only the ends that miss the margin are repaired.
if {[info commands repair_timing_stock] eq ""} {
    rename repair_timing_helper repair_timing_stock
    proc repair_timing_helper { args } {
        repair_timing_stock -hold_missed_only {*}$args
    }
}
