# KIT AND CELL LEFS
set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach lef [glob [file join $platform lef asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}

# WIRE RESISTANCE
# The technology LEF gives none, so the grid analysis takes the kit's extraction rules, per square and per cut.
proc set_grid_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
