# TIMING VIEW
# One corner a session: with several loaded, the fast view would take the slow clock-to-output. The constraints are
# read without drivers and derates, which the top applies to the block itself. From the routed database the view
# carries the built tree and the extracted wires, and from the placed one ideal clocks and estimates.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::writing_views 1
set routed [info exists ::env(VIEW_SPEF)]
set ::clock_tree_built $routed
read_sdc $::env(CONSTRAINTS_FILE)
unset_timing_derate
if {$routed} {
    read_spef $::env(VIEW_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}
write_timing_model -library_name mpm_lane_$::env(VIEW_CORNER) -cell_name mpm_lane $::env(VIEW_DIR)/mpm_lane_$::env(VIEW_CORNER).lib

# CLOCK INSERTION
if {$routed} {
    source [file join [file dirname [info script]] .. common abstract.tcl]
    view_clock_at_mean $::env(VIEW_DIR)/mpm_lane_$::env(VIEW_CORNER).lib
}

# ABSTRACT
# The top's wires cross the partition on M6 in the reserved bands, so the abstract obstructs M6 only between them.
if {$::env(VIEW_CORNER) eq "slow"} {
    source [file join [file dirname [info script]] bands.tcl]
    set lef $::env(VIEW_DIR)/mpm_lane.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set edges [list [ord::dbu_to_microns [$die yMin]]]
    foreach band [reserved_bands] {
        lappend edges {*}$band
    }
    lappend edges [ord::dbu_to_microns [$die yMax]]
    set rects ""
    foreach {low high} $edges {
        append rects [format "     RECT 0 %.3f %.3f %.3f ;\n" $low $width $high]
    }

    set file [open $lef]
    set text [read $file]
    close $file
    set start [string first "\n  OBS\n" $text]
    set obstructions [string range $text $start end]
    if {![regsub {(\n    LAYER M6 ;\n)     RECT [^\n]*\n} $obstructions "\\1$rects" obstructions]} {
        error "no M6 obstruction in $lef"
    }
    set file [open $lef w]
    puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions"
    close $file
}
