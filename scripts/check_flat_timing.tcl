set misses {}

proc miss { text } {
  lappend ::misses $text
  puts "MISS: $text"
}

proc require_file { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  return $path
}

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "$name is not set"
  }
  return $default
}

proc picoseconds { seconds } {
  return [expr { $seconds * 1e12 }]
}

# Text that a report command prints, for counting
proc captured { command } {
  with_output_to_variable text $command
  return $text
}

# Whether the net of a driver pin or port reaches an input pin or an output port
proc loaded { name } {
  set driver [get_pins -quiet $name]
  if { [llength $driver] > 0 } {
    set net [get_nets -quiet -of_objects $driver]
  } elseif { [llength [get_ports -quiet $name]] > 0 } {
    set net [get_nets -quiet $name]
  } else {
    error "no pin or port $name"
  }
  if { [llength $net] == 0 || $net eq "NULL" } {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] eq "input" && [get_full_name $pin] ne $name } {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if { [get_property $port direction] eq "output" } {
      return 1
    }
  }
  return 0
}

# CLOCK ARRIVAL
# Arrival of the active edge at each register clock pin, midway between early and late, so that the derates
# don't widen the spread. SRAMs are clocked apart from the flops and are returned on their own.
proc register_arrivals { clock macros } {
  set registers {}
  set memories {}
  set unclocked {}
  foreach {edge transition} {-rise_clock rise -fall_clock fall} {
    foreach pin [all_registers $edge $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      set vertex [lindex [$pin vertices] 0]
      set early [sta::vertex_worst_arrival_path_rf $vertex $transition min]
      set late [sta::vertex_worst_arrival_path_rf $vertex $transition max]
      if { $early eq "NULL" || $late eq "NULL" || $early eq "" || $late eq "" } {
        lappend unclocked [get_full_name $pin]
        continue
      }
      set time [expr { ([picoseconds [$early arrival]] + [picoseconds [$late arrival]]) / 2 }]
      if { [get_property $cell is_macro] || [get_property $cell ref_name] in $macros } {
        dict set memories [get_full_name $pin] $time
      } else {
        dict set registers [get_full_name $pin] $time
      }
    }
  }
  return [list $registers $memories $unclocked]
}

# Earliest and latest arrival with their pins, and the spread
proc spread { arrivals } {
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $sorted 0 1] first low
  lassign [lrange $sorted end-1 end] last high
  return [list $low $high [expr { $high - $low }] $first $last]
}

# MAIN
# One corner and one mode a session. The design's own netlist and SPEF come as FLAT_DESIGN, FLAT_NETLISTS and
# FLAT_SPEF (none before routing). A hardened block (FLAT_BLOCK) is linked from its netlist and annotated at each of
# its instances from FLAT_BLOCK_SPEF. Without one the design is judged as a single partition. A miss exits with 1,
# a check that can't run with 2.
if { [catch {
  set design [setting FLAT_DESIGN]
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set sdc [require_file [setting FLAT_SDC]]
  set out [setting FLAT_OUT]
  set block_limit [setting FLAT_SKEW_BLOCK_PS 120]
  set partition_limit [setting FLAT_SKEW_PARTITION_PS 60]
  set allowed_unconstrained [setting FLAT_ALLOW_UNCONSTRAINED 0]
  set allowed_unannotated [setting FLAT_ALLOW_UNANNOTATED 0]
  set typical_only [setting FLAT_TYPICAL_ONLY "fakeram_256x128 fakeregfile_128x64 fakeram7_2048x39"]
  set block ""
  if { [info exists ::env(FLAT_BLOCK)] } {
    set block $::env(FLAT_BLOCK)
  }
  file mkdir $out

  # Libraries of the corner
  # The kit's Liberty has timing groups on output pins, which the timer ignores with a warning each.
  suppress_msg 1212
  set roles {SS slow TT typical FF fast}
  if { ![dict exists $roles $corner] } {
    error "unknown corner $corner (SS, TT or FF)"
  }
  set library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty [require_file [file join $library asap7sc7p5t_$group]]
    }
  }
  foreach macro $typical_only {
    read_liberty [require_file [file join $library $macro.lib]]
  }

  # Netlists and parasitics
  foreach netlist [setting FLAT_NETLISTS] {
    read_verilog [require_file $netlist]
  }
  if { ![link_design -no_black_boxes $design] } {
    error "$design does not link"
  }
  puts "Flat timing of $design, $mode mode, [dict get $roles $corner] corner ($corner)"
  puts "  netlists: [setting FLAT_NETLISTS]"

  # A level that is not routed yet has none, and every net of it then counts as unannotated
  set spef [setting FLAT_SPEF]
  if { $spef ne "none" } {
    read_spef [require_file $spef]
  }
  set instances {}
  if { $block ne "" } {
    foreach cell [get_cells *] {
      if { [get_property $cell ref_name] eq $block } {
        lappend instances [get_full_name $cell]
      }
    }
    if { [llength $instances] == 0 } {
      error "$design holds no instance of $block"
    }
    set block_spef [require_file [setting FLAT_BLOCK_SPEF]]
    foreach instance $instances {
      read_spef -path $instance $block_spef
    }
  }
  puts "  parasitics: $spef[expr { $block ne "" ? ", $block_spef at $instances" : "" }]"

  # Constraints as sign-off reads them, after the tree and with scan_en held by mode
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
  puts "  constraints: $sdc"

  # OpenSTA passes no edge through a clock gate whose test enable is held at 1, which leaves every gated register
  # unclocked in shift. Shift is therefore timed with scan_en free, so that the gated registers keep their clock. Sign-off
  # holds scan_en at 1 in shift, where it times no path from it, so its own paths are left out here too: free, it
  # reached the spine's queue flops from a port with no hold margin, 110 ps short at SS, and those paths are not in
  # the mode that sign-off defines.
  if { $mode eq "shift" } {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
  }

  # The SRAM views are typical only, so they take 10% where cells take 5%. The level's own SDC derates only its
  # own macros, which leaves the block's uncovered in a flat run.
  foreach macro $typical_only {
    set cells [get_lib_cells -quiet */$macro]
    if { [llength $cells] > 0 } {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late 1.10 -cell_delay $cells
    }
  }

  # SLACK
  foreach {check min_max} {setup max hold min} {
    set worst [picoseconds [sta::worst_slack_cmd $min_max]]
    set total [picoseconds [sta::total_negative_slack_cmd $min_max]]
    set failing [sta::endpoint_violation_count $min_max]
    puts [format "%s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $worst $total $failing]
    if { $worst < 0 } {
      miss [format "%s slack %.1f ps at %s in %s mode" $check $worst $corner $mode]
    }
    report_checks -path_delay $min_max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 > [file join $out $check.rpt]
  }

  # SCAN PORTS
  # The idle scan ports run between the block's ports and the partitions' chain ends with no spine register, so their
  # setup is judged on its own as well, against a margin of 10 ps.
  set scan_margin 10.0
  set scan_patterns [expr { [info exists ::env(FLAT_SCAN_PORTS)] ? $::env(FLAT_SCAN_PORTS) : {scan_in* scan_out*} }]
  set scan_worst ""
  set scan_name ""
  set scan_paths {}
  foreach port [get_ports -quiet $scan_patterns] {
    set side [expr { [get_property $port direction] eq "input" ? "-from" : "-to" }]
    lappend scan_paths {*}[find_timing_paths $side $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  }
  if { [llength $scan_paths] == 0 } {
    miss "no timed path at a scan port in $mode mode"
  }
  foreach path_end $scan_paths {
    set slack [picoseconds [$path_end slack]]
    if { $scan_worst eq "" || $slack < $scan_worst } {
      set scan_worst $slack
      set scan_name "[get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
    }
  }
  if { $scan_worst ne "" } {
    puts [format "scan ports: setup WNS %.1f ps over %d paths, %s" $scan_worst [llength $scan_paths] $scan_name]
    if { $scan_worst < $scan_margin } {
      miss [format "scan port setup %.1f ps at %s in %s mode, under %.0f ps" $scan_worst $corner $mode $scan_margin]
    }
  }

  # UNCONSTRAINED AND UNANNOTATED
  # In shift the scan flops' enables are left out: sign-off holds scan_en there, so they are no endpoints of its, and
  # the false path above leaves them unconstrained here. The scan swap drives every scan flop's enable, and the clock
  # gates' wrapper every gate's test enable, from scan_en's tree alone.
  set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock}]
  set unconstrained 0
  set held 0
  foreach line [split $text "\n"] {
    if { ![regexp {^\s+(\S+)} $line -> name] } {
      continue
    }
    if { $mode eq "shift" && [regexp {/SE$} $name]
         && [regexp {^(SDF|ICG)} [get_property [get_cells -of_objects [get_pins $name]] ref_name]] } {
      incr held
      continue
    }
    incr unconstrained
  }
  if { $held > 0 } {
    puts "unconstrained: $held scan and test enables left out, as sign-off holds scan_en in shift"
  }
  set file [open [file join $out unconstrained.txt] w]
  puts $file $text
  close $file
  puts "unconstrained: $unconstrained endpoints and register clock pins (allowed $allowed_unconstrained)"
  if { $unconstrained > $allowed_unconstrained } {
    miss "$unconstrained unconstrained endpoints or unclocked registers, more than $allowed_unconstrained"
  }

  # A driver whose net has no load needs no parasitics (an unused full-adder output, an unused port)
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if { ![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
       ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    error "unparsed parasitic annotation report: [string range $text 0 200]"
  }
  set unannotated 0
  set unloaded 0
  set section none
  foreach line [split $text "\n"] {
    if { [regexp {^Found \d+ unannotated} $line] } {
      set section whole
    } elseif { [regexp {^Found \d+ partially} $line] } {
      set section partial
    } elseif { $section eq "whole" && [regexp {^\s+(\S+)} $line -> name] } {
      if { [loaded $name] } {
        incr unannotated
      } else {
        incr unloaded
      }
    }
  }
  set file [open [file join $out unannotated.txt] w]
  puts $file $text
  close $file
  puts "unannotated: $unannotated loaded drivers, $partial partially, $unloaded drivers without load left out\
    (allowed $allowed_unannotated)"
  if { $unannotated + $unloaded != $listed } {
    error "the annotation report lists [expr { $unannotated + $unloaded }] of $listed unannotated drivers"
  }
  if { $unannotated + $partial > $allowed_unannotated } {
    miss "[expr { $unannotated + $partial }] loaded drivers without full parasitics, more than $allowed_unannotated"
  }

  # SKEW
  # The spread of clock arrival over all registers of a clock, and over those inside each partition
  foreach clock [all_clocks] {
    if { [get_property $clock is_virtual] } {
      continue
    }
    set name [get_name $clock]
    lassign [register_arrivals $clock $typical_only] arrivals memories unclocked
    if { [llength $unclocked] > 0 } {
      miss "[llength $unclocked] register clock pins of $name have no arrival, such as [lindex $unclocked 0]"
    }
    if { [dict size $arrivals] == 0 } {
      puts "clock $name: no registers"
      continue
    }
    if { [dict size $memories] > 0 } {
      lassign [spread $memories] low high
      puts [format "clock %s: %d SRAM clock pins, arrival %.1f to %.1f ps, not judged" $name [dict size $memories] $low $high]
    }
    lassign [spread $arrivals] low high width
    set file [open [file join $out arrivals_$name.txt] w]
    foreach {pin time} [lsort -real -stride 2 -index 1 [dict merge $arrivals $memories]] {
      puts $file [format "%8.1f %s" $time $pin]
    }
    close $file
    if { $block eq "" } {
      set groups [dict create $design $arrivals]
      puts [format "clock %s: %d registers, arrival %.1f to %.1f ps, skew %.1f ps (limit %s in a partition)" \
        $name [dict size $arrivals] $low $high $width $partition_limit]
    } else {
      puts [format "clock %s: %d registers, arrival %.1f to %.1f ps, skew %.1f ps (limit %s across the hierarchy)" \
        $name [dict size $arrivals] $low $high $width $block_limit]
      if { $width > $block_limit } {
        miss [format "clock %s skew %.1f ps across the hierarchy, over %s" $name $width $block_limit]
      }
      set groups [dict create]
      dict for {pin time} $arrivals {
        set head [lindex [split $pin /] 0]
        if { $head ni $instances } {
          set head top
        }
        dict set groups $head $pin $time
      }
    }
    dict for {group members} $groups {
      lassign [spread $members] low high width first last
      puts [format "  %s: %d registers, arrival %.1f to %.1f ps, skew %.1f ps" $group [dict size $members] $low $high $width]
      puts "    earliest $first, latest $last"
      if { $group ne "top" && $width > $partition_limit } {
        miss [format "clock %s skew %.1f ps inside %s, over %s" $name $width $group $partition_limit]
      }
    }
  }
} message] } {
  puts "ERROR: flat timing could not run: $message"
  exit 2
}

if { [llength $misses] > 0 } {
  puts "FLAT TIMING CHECK FAILED: [llength $misses] misses"
  exit 1
}
puts "FLAT TIMING CHECK PASSED"
exit 0
