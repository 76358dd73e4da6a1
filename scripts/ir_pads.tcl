# STATIC DROP WITH PARTITION CURRENTS AT THEIR PADS
# Inputs from ir_pads.py prepare in IR_PADS_DIR; the top's DEF as IR_PADS_DEF and the lane's abstract as
# IR_PADS_LANE_LEF. Each partition gets a load on each of its supply pads and loses its own supply pins.
if {[catch {
  set dir $::env(IR_PADS_DIR)
  source [file join [file dirname [info script]] grid_tech.tcl]
  read_lef [file join $platform lef fakeram7_2048x39.lef]
  read_lef $::env(IR_PADS_LANE_LEF)
  read_lef [file join $dir padload.lef]
  read_def $::env(IR_PADS_DEF)
  set block [ord::get_db_block]

  set_grid_resistance

  # SPINE POWER
  set file [open [file join $dir instances.txt]]
  set powers [dict create]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name watts
    dict set powers $name $watts
  }
  close $file
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
    }
  }

  # PAD LOADS
  set file [open [file join $dir pads.txt]]
  set pads {VDD {} VSS {}}
  while {[gets $file line] >= 0} {
    lassign $line net x y watts
    dict lappend pads $net [list $x $y $watts]
  }
  close $file
  set loads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mpm_lane"} continue
    set outline [$inst getBBox]
    set width [ord::dbu_to_microns [$outline getDX]]
    set height [ord::dbu_to_microns [$outline getDY]]
    set x0 [ord::dbu_to_microns [$outline xMin]]
    set y0 [ord::dbu_to_microns [$outline yMin]]
    set orient [$inst getOrient]
    foreach net {VDD VSS} {
      set master [[ord::get_db] findMaster PAD_LOAD_$net]
      set sx [ord::dbu_to_microns [$master getWidth]]
      set sy [ord::dbu_to_microns [$master getHeight]]
      foreach pad [dict get $pads $net] {
        lassign $pad x y watts
        set x [expr {$orient in {MY R180} ? $x0 + $width - $x - $sx : $x0 + $x}]
        set y [expr {$orient in {MX R180} ? $y0 + $height - $y - $sy : $y0 + $y}]
        set load [odb::dbInst_create $block $master "pad_load_[incr loads]"]
        $load setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $load setPlacementStatus PLACED
        [$load findITerm $net] connect [$block findNet $net]
        set_pdnsim_inst_power -inst [$load getName] -power $watts
      }
      [$inst findITerm $net] disconnect
    }
  }
  puts "$loads pad loads"

  set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
  set_pdnsim_net_voltage -net VSS -voltage 0
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc [file join $dir $net.vsrc] -voltage_file [file join $dir $net.voltage.csv]
  }
} message]} {
  puts "ERROR: the estimate could not run: $message"
  exit 2
}
