# SLACK NEAR A SPOT
# The worst setup slack at the slow corner and hold slack at the fast one of the paths through the cells within
# SPOT_RADIUS um of each point in SPOT_POINTS (x and y pairs), on a routed DEF (SPOT_DEF) with the flow's extraction
# (SPOT_SPEF) and written constraints (SPOT_SDC). Slack comes in the libraries' unit, ps.
if {[catch {
  set platform [file join $::env(FLOW_HOME) platforms asap7]
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach lef [glob [file join $platform lef asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
  }
  foreach lef $::env(SPOT_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(SPOT_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(SPOT_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_def $::env(SPOT_DEF)
  read_sdc $::env(SPOT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPOT_SPEF)

  set block [ord::get_db_block]
  set radius [ord::microns_to_dbu $::env(SPOT_RADIUS)]
  foreach {x y} $::env(SPOT_POINTS) {
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set pins {}
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isFiller] || [$master getType] ne "CORE" && ![$master isBlock]} continue
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {hypot($cx - $px, $cy - $py) > $radius} continue
      set signal [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction != internal"]
      if {[llength $signal] == 0} continue
      incr count
      lappend pins {*}$signal
    }
    set figures {}
    foreach {corner delay} {slow max fast min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
      }
      lappend figures $worst
    }
    lassign $figures setup hold
    puts [format "Spot (%s, %s), %d cells: setup at SS %+.1f ps (%s), hold at FF %+.1f ps (%s)" $x $y $count \
      [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1]]
  }
} message]} {
  puts "ERROR: the slack could not be read: $message"
  exit 2
}
