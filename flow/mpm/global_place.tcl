source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Lift the placement fences (see floorplan.tcl)
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# WEST INPUT FIRST STAGES
# A west input's wire crosses a partition on M6 from the port to the first buffer of its hold chain (floorplan.tcl),
# driven by the chip's buffer alone. The placer spreads those first buffers along the west strip, up to 13 um from
# their ports' height, and the longest wire's slow edge reached 0.325 ns at the buffer's pin against 0.32 (sign-off
# timing run on layout top_full21). Each first buffer moves to its port's height, where the wire leaves the partition,
# keeping the placer's x; the detailed placer then legalizes it.
set moved 0
foreach inst [$block getInsts] {
  if {![string match input_hold_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set ports [$net getBTerms]
  if {[llength $ports] == 0} {
    continue
  }
  set pin [[lindex [[lindex $ports 0] getBPins] 0] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation [lindex [$inst getLocation] 0] $y
  incr moved
}
puts "West inputs: $moved first buffers moved to their ports' height"
