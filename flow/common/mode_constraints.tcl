# MODE CONSTRAINTS
# One mode's constraints for the hand-off, written from the routed database with its tree and extracted wires, so
# that each port budget names the register that it counts from.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
write_sdc $::env(VIEW_SDC)
