# TOP PICTURE
# Reads a DEF with the platform's LEFs and the lane's abstract, and saves a picture of the partitions, the rule SRAMs,
# the spine's cells, the block pins and the given layers (M4 to M6 unless PICTURE_LAYERS names others).
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram7_2048x39.lef] {
  read_lef $lef
}
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {M4 M5 M6}}] {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(PICTURE_LAYERS)]} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  # A window of the die in microns, and the cells whose names fit a pattern highlighted
  set area {}
  if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
  }
  foreach pattern [expr {[info exists ::env(PICTURE_HIGHLIGHT)] ? $::env(PICTURE_HIGHLIGHT) : {}}] {
    select -type Inst -name $pattern -highlight 0
  }
  save_image {*}$area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
} false
