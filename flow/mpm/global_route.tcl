# M6 CAPACITY
# Over the partitions M6 is free only in the reserved bands, whose tracks are counted clear of the partitions'
# shapes, and over u_lane0 the west ports take 70% of them. With the stock cut of a quarter the global router wound
# those wires up and down over the partition, and the repairs read up to 90 fF and 250 ps on them, so M6 takes no cut.
set_global_routing_layer_adjustment M6 0

# REPAIR SETTINGS
# The tool's make include may name settings of its own for the timing repairs.
if {[info exists ::env(TOOL_REPAIR_TCL)]} {
    source $::env(TOOL_REPAIR_TCL)
}
