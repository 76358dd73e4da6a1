set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND BLOCK GRID
# M1 and M2 rails, M5 and M6 straps for the spine's cells, M7 over the whole
# block, and M8 and M9 meshes fed by the bumps. M9 is the block's supply pin.
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ROW ENDS AT THE RULE SRAMS
# The rows stop at each rule SRAM's halo, and a row end fed from one side drops the most: the spine's worst pins in
# run top_whole9, a BUFx12f of the clock tree and a register, sat at the west end of the rows east of u_rule_ram1,
# 4.1 um from the first M5 pair. Each such row end gets a pair of its own just inside it, unless a regular pair
# already stands within 1 um of it.
set pair 0.312
set halo $::env(MACRO_ROWS_HALO_X)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  set box [$inst getBBox]
  set row_ends [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] -1 \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] 1]
  foreach {row_end inwards} $row_ends {
    set start [expr {$inwards > 0 ? $row_end + 0.1 : $row_end - 0.1 - $pair}]
    set nearest [expr {0.3 + round(($row_end - 0.3) / 5.4) * 5.4}]
    set covered 0
    foreach regular [list [expr {$nearest - 5.4}] $nearest [expr {$nearest + 5.4}]] {
      set inside [expr {$inwards > 0 ? $regular - $row_end : $row_end - $regular - $pair}]
      if {$inside >= 0 && $inside <= 1.0} {
        set covered 1
      }
    }
    if {!$covered} {
      set offset [expr {round($start / 0.048) * 0.048}]
      add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 1000 -offset $offset
    }
  }
}

# M7 STRAPS
# The M7 straps stand over the partitions' supply pads, with the pads' width
# and positions. The west partitions sit at the die's west edge, and the east
# ones are mirrored about the block's centre line, so the pads of all four land
# only if the straps are symmetric about that line.
proc pad_centres {master name} {
  set centres {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}
set lane [[ord::get_db] findMaster mpm_lane]
set vdd_pads [pad_centres $lane VDD]
set vss_pads [pad_centres $lane VSS]
set pad_box [lindex [[lindex [[$lane findMTerm VDD] getMPins] 0] getGeometry] 0]
set m7_width [ord::dbu_to_microns [$pad_box getDX]]
set m7_pitch [ord::dbu_to_microns [expr {[lindex $vdd_pads 1] - [lindex $vdd_pads 0]}]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
foreach {net pads} [list VDD $vdd_pads VSS $vss_pads] {
  set offset [ord::dbu_to_microns [lindex $pads 0]]
  set mirrored [expr {fmod($die_width - $offset, $m7_pitch)}]
  if {abs($mirrored - $offset) > 0.0005} {
    error "the partition's $net pads are not symmetric about the block's centre line"
  }
  add_pdn_stripe -grid block -layer M7 -nets $net -width $m7_width -pitch $m7_pitch -offset $offset
}

# M8 AND M9 MESHES
# Straps of the widest width that the rules allow, VDD and VSS alternating with
# the least spacing that they allow, so that a third of each layer carries each
# rail and a 20 um bump pad covers three M9 straps of its rail (bumps.py).
add_pdn_stripe -grid block -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid block -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M7 M8}

# Cut pitches keep the V6 and V8 arrays at the spacing that the kit's rules
# ask for; pdngen's own arrays stand closer.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The M7 straps land on each partition's M6 supply pins. The spine's M5 and
# M6 straps stop at the partitions and stay out of the west channel, which
# has no rows. pdngen sees the partitions' reserved M6 bands as free and
# would run straps through them, so routing obstructions hold the straps out
# while the grid is built, and pdn_release.tcl removes them afterwards.
set tech [ord::get_db_tech]
set west_column [[$block findInst u_lane0] getBBox]
set die [$block getDieArea]
set keep_outs [list [list 0 0 [$west_column xMax] [$die yMax]]]
foreach name {u_lane2 u_lane3} {
  set box [[$block findInst $name] getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach keep_out $keep_outs {
  foreach layer {M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keep_out
  }
}
define_pdn_grid -name partitions -macro -cells mpm_lane -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# RULE SRAMS
# The spine's M5 straps cross the SRAMs' M4 rails.
define_pdn_grid -name rule_srams -macro -cells fakeram7_2048x39 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rule_srams -layers {M4 M5}
