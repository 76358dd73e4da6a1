source $::env(PROJECT_ROOT)/flow/common/clock_tree_prepare.tcl

# REPAIR SETTINGS
# The tool's make include may name settings of its own for the timing repairs.
if {[info exists ::env(TOOL_REPAIR_TCL)]} {
    source $::env(TOOL_REPAIR_TCL)
}
