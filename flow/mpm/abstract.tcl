# TIMING VIEW
# One corner a session, from the routed block with its extracted wires and the partitions' own views. The
# constraints are read without drivers and derates, which the chip applies to the block itself.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
unset_timing_derate
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name mpm_$::env(VIEW_CORNER) -cell_name mpm $::env(VIEW_DIR)/mpm_$::env(VIEW_CORNER).lib

# CLOCK INSERTION
source [file join [file dirname [info script]] .. common abstract.tcl]
view_clock_at_mean $::env(VIEW_DIR)/mpm_$::env(VIEW_CORNER).lib

# ABSTRACT
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mpm.lef
}
