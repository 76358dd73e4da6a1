source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
