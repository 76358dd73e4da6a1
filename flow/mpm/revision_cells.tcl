# REVISION CELLS
# The tie repair would give each revision bit's load a tie of its own and drop the unused cell of each pair, so the
# pairs are kept as synthesis gave them. The spare cell stage places them after global placement.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(SPARE_REVISION_CELLS) [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
if {$kept != 16} {
    error "revision cells: $kept cells match $::env(SPARE_REVISION_CELLS), where the eight bits have 16"
}
puts "Revision cells: $kept kept as synthesis gave them"
