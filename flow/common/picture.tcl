# LAYOUT PICTURE
# Reads a DEF with the platform's LEFs and saves a picture of the cells, macros, pins and the given layers (M5 and M6
# unless PICTURE_LAYERS names others).
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fake*.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    foreach layer [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {M5 M6}}] {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(PICTURE_LAYERS)]} {
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Instances/Physical/*" visible false
    }
    # Cells whose names fit a pattern are highlighted
    foreach pattern [expr {[info exists ::env(PICTURE_HIGHLIGHT)] ? $::env(PICTURE_HIGHLIGHT) : {}}] {
        gui::set_display_controls "Instances/Physical/*" visible false
        select -type Inst -name $pattern -highlight 0
    }
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
} false
