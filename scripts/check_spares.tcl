set misses {}
set report {}
set reach 30.0
set tie_limit 10

proc line { text } {
  lappend ::report $text
  puts $text
}

# Each kind of miss is printed up to ten times and counted in full.
proc miss { kind text } {
  lappend ::misses $kind
  if { [llength [lsearch -all -exact $::misses $kind]] <= 10 } {
    line "MISS: $text"
  }
}

proc note { text } {
  line "  $text"
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc require_file { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  return $path
}

proc master_name { inst } {
  return [[$inst getMaster] getName]
}

proc is_physical { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} \
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] }]
}

proc is_scan_flop { inst } {
  return [string match SDF* [master_name $inst]]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc is_inverter { inst } {
  return [regexp {^(INV|CKINV)} [master_name $inst]]
}

# Pins on a net besides the given one
proc other_pins { net iterm } {
  set pins [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if { $other != $iterm } {
      incr pins
    }
  }
  return $pins
}

# LOADING
# Kit, SRAM and partition LEFs of the level, then its DEF
proc read_level { level def lane_lef } {
  set platform [file join $::env(FLOW_HOME) platforms asap7 lef]
  read_lef [require_file [file join $platform asap7_tech_1x_201209.lef]]
  foreach lef [glob [file join $platform asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
  }
  if { $level == "mpm_lane" } {
    set macros {fakeram_256x128 fakeregfile_128x64}
  } else {
    set macros {fakeram7_2048x39}
    if { $lane_lef == "" } {
      error "the lane's abstract is not given"
    }
    read_lef [require_file $lane_lef]
  }
  foreach macro $macros {
    read_lef [require_file [file join $platform $macro.lef]]
  }
  read_def [require_file $def]
  set block [ord::get_db_block]
  if { $block == "NULL" || [$block getName] != $level } {
    error "$def holds no design $level"
  }
}

# SPARE CELLS
# Instances named spare_<island>_<role>, as a dict of island and role. A spare_ name that does not follow the
# pattern is a miss, since the island it belongs to can't be told.
proc spare_cells {} {
  set islands [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] } {
      continue
    }
    set roles {flop[01]|ring_flop[01]|nand[01]|nor[01]|and[01]|or[01]|inv[01]|aoi|oai|xor|buf2|buf4|tielo\d+|tiehi\d+}
    if { [regexp "^spare_(i\\d{2,})_($roles)\$" $name -> island role] } {
      dict set islands $island $role $inst
    } else {
      miss names "spare cell name $name follows no island and role"
    }
  }
  return $islands
}

proc spare_island { inst } {
  if { [regexp {^spare_(i\d{2,})_} [$inst getName] -> island] } {
    return $island
  }
  return ""
}

proc is_spare_tie { inst island kind } {
  return [regexp "^spare_${island}_tie${kind}\\d+\$" [$inst getName]]
}

# CLOCK AND SCAN ENABLE SOURCES
# The port that a clock net comes from, through buffers, inverters and clock gates, with the gates passed. A net
# driven by anything else has no root, and the reason takes its place. Nets are kept, since flops share leaves.
set clock_sources [dict create]

proc clock_source { net } {
  set start [$net getName]
  if { [dict exists $::clock_sources $start] } {
    return [dict get $::clock_sources $start]
  }
  set gates {}
  set root ""
  set reason ""
  for { set steps 0 } { $steps < 100 } { incr steps } {
    if { [llength [$net getBTerms]] > 0 } {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      set reason "[$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [master_name $inst]] } {
      lappend gates [$inst getName]
      set input [$inst findITerm CLK]
    } elseif { [is_buffer $inst] || [is_inverter $inst] } {
      set input [$inst findITerm A]
    } else {
      set reason "[$net getName] is driven by [$inst getName] ([master_name $inst])"
      break
    }
    set net [$input getNet]
    if { $net == "NULL" } {
      set reason "[$inst getName] has no clock input"
      break
    }
  }
  if { $root == "" && $reason == "" } {
    set reason "no port within 100 cells of $start"
  }
  set source [list $root $gates $reason]
  dict set ::clock_sources $start $source
  return $source
}

# Driver of a scan input, past buffers and inverters, as a kind and an object
proc scan_source { net } {
  for { set steps 0 } { $steps < 100 } { incr steps } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list port [lindex [$net getBTerms] 0]]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return {none {}}
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] && [[$driver getMTerm] getName] in {QN Q} } {
      return [list flop $inst]
    }
    if { [[$inst getMaster] isBlock] } {
      return [list partition $driver]
    }
    if { [string match TIE* [master_name $inst]] } {
      return [list tie $inst]
    }
    if { !([is_buffer $inst] || [is_inverter $inst]) } {
      return [list logic $inst]
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return {none {}}
    }
  }
  return {none {}}
}

# Chain end at a scan_out port or a partition's scan input
proc reaches_scan_out { net depth } {
  foreach bterm [$net getBTerms] {
    if { [regexp {^scan_out\[\d+\]$} [$bterm getName]] } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]] } {
      return 1
    }
    if { $depth > 0 && ([is_buffer $inst] || [is_inverter $inst]) } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" && [reaches_scan_out $output [expr { $depth - 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

# Whether a scan enable net comes from the scan_en port through buffers, or inverters in pairs. Repair buffers the
# scan enable tree with pairs of inverters as well as buffers.
proc from_scan_enable { net } {
  set inverted 0
  for { set steps 0 } { $steps < 100 } { incr steps } {
    if { [llength [$net getBTerms]] > 0 } {
      return [expr { [[lindex [$net getBTerms] 0] getName] == "scan_en" && $inverted % 2 == 0 }]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [is_inverter $inst] } {
      incr inverted
    } elseif { ![is_buffer $inst] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

# SCAN CHAINS
# Every scan flop's chain and position, found backward from each scan input to a flop's QN or Q and then forward from
# the chains' heads. A chain's head takes its input from a scan_in port or, at the top, from a partition's scan
# output. Returns a dict with the flops' places, the chains' flops and the chains' ends.
proc scan_chains {} {
  set flops {}
  set heads [dict create]
  set next [dict create]
  set forks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_scan_flop $inst] } {
      continue
    }
    lappend flops $inst
    set si [$inst findITerm SI]
    if { $si == "NULL" || [$si getNet] == "NULL" } {
      continue
    }
    lassign [scan_source [$si getNet]] kind object
    if { $kind == "flop" } {
      set key [$object getName]
      if { [dict exists $next $key] } {
        lappend forks $key
      }
      dict lappend next $key $inst
    } elseif { $kind == "port" && [regexp {^scan_in\[(\d+)\]$} [$object getName] -> index] } {
      dict set heads $index $inst
    } elseif { $kind == "partition" } {
      dict set heads "[[$object getInst] getName]/[[$object getMTerm] getName]" $inst
    }
  }
  foreach key [lsort -unique $forks] {
    miss forks "the scan chain forks at $key, whose output drives [llength [dict get $next $key]] scan inputs"
  }

  set places [dict create]
  set members [dict create]
  set ends [dict create]
  foreach chain [lsort -dictionary [dict keys $heads]] {
    set inst [dict get $heads $chain]
    set count 0
    set names {}
    while { $inst != "" && ![dict exists $places [$inst getName]] } {
      incr count
      dict set places [$inst getName] [list $chain $count]
      lappend names [$inst getName]
      set key [$inst getName]
      set inst ""
      if { [dict exists $next $key] } {
        set inst [lindex [dict get $next $key] 0]
      }
    }
    dict set members $chain $names
    set last [[ord::get_db_block] findInst [lindex $names end]]
    set output [$last findITerm QN]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      set output [$last findITerm Q]
    }
    dict set ends $chain [expr { $output != "NULL" && [$output getNet] != "NULL" \
      && [reaches_scan_out [$output getNet] 16] }]
  }
  return [dict create flops $flops places $places members $members ends $ends]
}

# Clock net, root, gates and reason of a flop
proc flop_clock { inst } {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] == "NULL" } {
    return [list "" "" {} "its clock pin is open"]
  }
  set net [$clock getNet]
  return [list [$net getName] {*}[clock_source $net]]
}

# The spare list reads the procedures above and stops here.
if { [info exists spare_list] } {
  return
}

# ISLAND CONTENTS
# Role patterns and masters of an island. Flops may be resized or swapped to another threshold by repair, gates and
# ties may not. Ring flops are optional, in pairs, and at the top only.
set table {
  flop0 ^SDFH flop1 ^SDFH
  nand0 ^NAND2x1_ASAP7_75t_R$ nand1 ^NAND2x1_ASAP7_75t_R$
  nor0 ^NOR2x1_ASAP7_75t_R$ nor1 ^NOR2x1_ASAP7_75t_R$
  and0 ^AND2x2_ASAP7_75t_R$ and1 ^AND2x2_ASAP7_75t_R$
  or0 ^OR2x2_ASAP7_75t_R$ or1 ^OR2x2_ASAP7_75t_R$
  inv0 ^INVx1_ASAP7_75t_R$ inv1 ^INVx1_ASAP7_75t_R$
  aoi ^AOI22x1_ASAP7_75t_R$ oai ^OAI22x1_ASAP7_75t_R$ xor ^XOR2x1_ASAP7_75t_R$
  buf2 ^BUFx2_ASAP7_75t_R$ buf4 ^BUFx4_ASAP7_75t_R$
}
set optional {ring_flop0 ^SDFH ring_flop1 ^SDFH}
set ties {tielo ^TIELOx1_ASAP7_75t_R$ tiehi ^TIEHIx1_ASAP7_75t_R$}

proc check_contents { level islands } {
  set counts [dict create flops 0 ring 0 gates 0 ties 0]
  set ring_islands {}
  dict for {island roles} $islands {
    dict for {role pattern} $::table {
      if { ![dict exists $roles $role] } {
        miss contents "island $island lacks $role ([string trim $pattern ^$])"
      }
    }
    set ring [llength [dict keys $roles ring_flop*]]
    if { $ring > 0 } {
      lappend ring_islands $island
      if { $level != "mpm" } {
        miss contents "island $island holds ring_clk flops, which only the top has"
      } elseif { $ring != 2 } {
        miss contents "island $island holds $ring ring_clk flops, not 0 or 2"
      }
    }
    foreach {kind pattern} $::ties {
      if { [llength [dict keys $roles $kind*]] == 0 } {
        miss contents "island $island has no $kind cell"
      }
    }
    dict for {role inst} $roles {
      set pattern ""
      foreach {name wanted} [concat $::table $::optional] {
        if { $role == $name } {
          set pattern $wanted
        }
      }
      if { $pattern == "" } {
        set pattern [dict get $::ties [string range $role 0 4]]
      }
      if { ![regexp $pattern [master_name $inst]] } {
        miss contents "island $island $role is [master_name $inst], not [string trim $pattern ^$]"
      }
      if { [string match ring_flop* $role] } {
        dict incr counts ring
      } elseif { [string match flop* $role] } {
        dict incr counts flops
      } elseif { [string match tie* $role] } {
        dict incr counts ties
      } else {
        dict incr counts gates
      }
    }
  }
  return [list $counts $ring_islands]
}

# TIES AND OPEN OUTPUTS
# Every gate input and flop D is tied by a tie of its own island, every gate output is open, and no tie drives more
# than the fanout limit or a pin outside its island.
proc check_ties { islands } {
  set tied 0
  set widest 0
  set widest_tie ""
  dict for {island roles} $islands {
    dict for {role inst} $roles {
      if { [string match tie* $role] } {
        set output [$inst findITerm [expr { [string match tielo* $role] ? "L" : "H" }]]
        set net [expr { $output == "NULL" ? "NULL" : [$output getNet] }]
        if { $net == "NULL" } {
          miss ties "[$inst getName] drives no net"
          continue
        }
        set loads [other_pins $net $output]
        if { $loads > $widest } {
          set widest $loads
          set widest_tie [$inst getName]
        }
        if { $loads > $::tie_limit } {
          miss fanout "tie [$inst getName] drives $loads pins, over the fanout limit of $::tie_limit"
        }
        foreach iterm [$net getITerms] {
          if { $iterm != $output && [spare_island [$iterm getInst]] != $island } {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            miss ties "tie [$inst getName] drives $pin outside its island"
          }
        }
        if { [llength [$net getBTerms]] > 0 } {
          miss ties "tie [$inst getName] drives a port"
        }
        continue
      }
      if { [string match *flop* $role] } {
        set d [$inst findITerm D]
        set driver [expr { $d == "NULL" || [$d getNet] == "NULL" ? "NULL" : [[$d getNet] getFirstOutput] }]
        if { $driver == "NULL" || ![is_spare_tie [$driver getInst] $island lo] } {
          miss ties "spare flop [$inst getName] has D not on a tie-low of island $island"
        } else {
          incr tied
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
          set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
          if { $driver == "NULL" || !([is_spare_tie [$driver getInst] $island lo] \
              || [is_spare_tie [$driver getInst] $island hi]) } {
            miss ties "spare gate input [$inst getName]/$pin is not tied by a tie of island $island"
          } else {
            incr tied
          }
        } elseif { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [other_pins [$iterm getNet] $iterm] > 0 } {
          miss outputs "spare gate output [$inst getName]/$pin is not open (net [[$iterm getNet] getName])"
        }
      }
    }
  }
  return [list $tied $widest $widest_tie]
}

# MAIN
# The level and its DEF come as CHECK_LEVEL and CHECK_DEF, the top's lane abstract as CHECK_LANE_LEF, and the folder
# for the report as CHECK_OUT. A miss exits with 1, a check that can't run with 2.
set out ""
if { [catch {
  foreach name {CHECK_LEVEL CHECK_DEF CHECK_OUT} {
    if { ![info exists ::env($name)] } {
      error "$name is not set"
    }
  }
  set level $::env(CHECK_LEVEL)
  if { $level ni {mpm_lane mpm} } {
    error "unknown level $level"
  }
  set out [file join $::env(CHECK_OUT) spares_$level.txt]
  file mkdir $::env(CHECK_OUT)
  read_level $level $::env(CHECK_DEF) [expr { [info exists ::env(CHECK_LANE_LEF)] ? $::env(CHECK_LANE_LEF) : "" }]
  set block [ord::get_db_block]
  line "Spare cells of $level, $::env(CHECK_DEF)"

  # Islands and their boxes
  set islands [spare_cells]
  set boxes {}
  set largest {0.0 0.0}
  dict for {island roles} $islands {
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach inst [dict values $roles] {
      set box [$inst getBBox]
      set x1 [expr { min($x1, [$box xMin]) }]
      set y1 [expr { min($y1, [$box yMin]) }]
      set x2 [expr { max($x2, [$box xMax]) }]
      set y2 [expr { max($y2, [$box yMax]) }]
    }
    lappend boxes [list $island $x1 $y1 $x2 $y2]
    if { [microns [expr { $x2 - $x1 + $y2 - $y1 }]] > [tcl::mathop::+ {*}$largest] } {
      set largest [list [microns [expr { $x2 - $x1 }]] [microns [expr { $y2 - $y1 }]]]
    }
  }
  lassign [check_contents $level $islands] counts ring_islands
  set spares [tcl::mathop::+ {*}[dict values $counts]]
  if { [dict size $islands] == 0 } {
    note "islands: none"
  } else {
    note [format "islands: %d, %d spare cells (%d flops, %d ring_clk flops, %d gates, %d ties), the largest island\
      %.1f x %.1f um" [dict size $islands] $spares [dict get $counts flops] [dict get $counts ring] \
      [dict get $counts gates] [dict get $counts ties] {*}$largest]
  }
  if { $level == "mpm" } {
    if { [llength $ring_islands] == 0 } {
      miss contents "no island holds ring_clk flops"
    }
    note "ring_clk flops: [expr { [llength $ring_islands] ? "islands [join [lsort $ring_islands] {, }]" : "none" }]"
  }

  # Distance from every logic cell's centre to the nearest island's box
  set cells 0
  set area 0.0
  set spare_area 0.0
  set beyond 0
  set farthest -1
  set farthest_text ""
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [is_physical $inst] } {
      continue
    }
    set box [$inst getBBox]
    incr cells
    set cell_area [expr { [microns [$box getDX]] * [microns [$box getDY]] }]
    set area [expr { $area + $cell_area }]
    if { [spare_island $inst] != "" } {
      set spare_area [expr { $spare_area + $cell_area }]
    }
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set nearest 1e12
    set nearest_island ""
    foreach island_box $boxes {
      lassign $island_box island x1 y1 x2 y2
      set distance [expr { max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2) }]
      if { $distance < $nearest } {
        set nearest $distance
        set nearest_island $island
      }
    }
    if { $nearest_island == "" } {
      continue
    }
    set nearest [microns $nearest]
    if { $nearest > $::reach } {
      incr beyond
    }
    if { $nearest > $farthest } {
      set farthest $nearest
      set farthest_text [format "%s (%s) at (%.2f, %.2f) um, %.1f um from island %s" [$inst getName] \
        [master_name $inst] [microns $x] [microns $y] $nearest $nearest_island]
    }
  }
  if { $cells == 0 } {
    error "the DEF holds no standard cells"
  }
  if { [llength $boxes] == 0 } {
    miss distance "distance: no spare cell islands, so none of the $cells standard cells has one within $::reach um"
  } else {
    note "distance: the farthest cell is $farthest_text (limit $::reach um)"
    if { $beyond > 0 } {
      miss distance "distance: $beyond standard cells lie over $::reach um from every island, the farthest\
        $farthest_text"
    }
  }
  note [format "share: %d of %d standard cells (%.2f%%), %.1f of %.1f um2 of standard-cell area (%.2f%%); taps,\
    fillers and decaps are left out" $spares $cells [expr { 100.0 * $spares / $cells }] $spare_area $area \
    [expr { 100.0 * $spare_area / $area }]]

  lassign [check_ties $islands] tied widest widest_tie
  if { [dict get $counts ties] > 0 } {
    note "ties: $tied spare pins tied, the widest tie $widest_tie with $widest pins (limit $::tie_limit)"
  }

  # Full scan: every scan flop on a chain from a scan_in port, chains within the limit and ending at a scan output
  set scan [scan_chains]
  set flops [dict get $scan flops]
  set places [dict get $scan places]
  set chained [dict size $places]
  set longest 0
  dict for {chain names} [dict get $scan members] {
    set longest [expr { max($longest, [llength $names]) }]
    if { [llength $names] > 300 } {
      miss chains "chain $chain holds [llength $names] flops, over 300"
    }
    if { ![dict get $scan ends $chain] } {
      miss chains "chain $chain does not reach a scan output"
    }
  }
  set spare_flops [lmap pair [lsort -dictionary -index 0 [lmap inst $flops {
    if { [spare_island $inst] == "" } continue
    list [$inst getName] $inst
  }]] { lindex $pair 1 }]
  set spare_chained [llength [lmap inst $spare_flops {
    if { ![dict exists $places [$inst getName]] } continue
    set inst
  }]]
  note [format "scan: %d scan flops, %d on %d chains (the longest %d), %d spare flops, %d of them on chains" \
    [llength $flops] $chained [dict size [dict get $scan members]] $longest [llength $spare_flops] $spare_chained]
  if { $chained < [llength $flops] } {
    miss chains "[expr { [llength $flops] - $chained }] of [llength $flops] scan flops are on no chain"
  }

  # Each spare flop's clock, chain and scan enable. The chain must hold flops of that clock alone.
  set roots [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if { [dict exists $places $name] } {
      dict set roots [lindex [dict get $places $name] 0] [lindex [flop_clock $inst] 1] 1
    }
  }
  foreach inst $spare_flops {
    set name [$inst getName]
    set wanted [expr { [string match *_ring_flop* $name] ? "ring_clk" : "clk" }]
    lassign [flop_clock $inst] net root gates reason
    set chain ""
    set place "no chain"
    if { [dict exists $places $name] } {
      lassign [dict get $places $name] chain index
      set place "chain $chain position $index"
    }
    note "spare flop $name ([master_name $inst]): clock $net from [expr { $root == "" ? "nothing" : $root }],\
      $place"
    if { $root == "" } {
      miss clocks "spare flop $name has no clock root: $reason"
    } elseif { $root != $wanted } {
      miss clocks "spare flop $name is clocked from $root, not $wanted"
    }
    if { [llength $gates] > 0 } {
      miss clocks "spare flop $name is gated by [join $gates {, }]"
    }
    if { $chain == "" } {
      miss chains "spare flop $name is on no scan chain"
    } elseif { [dict keys [dict get $roots $chain]] != [list $wanted] } {
      set clocks [join [dict keys [dict get $roots $chain]] {, }]
      miss chains "spare flop $name is on chain $chain, which holds flops of $clocks"
    }
    set se [$inst findITerm SE]
    if { $se == "NULL" || [$se getNet] == "NULL" || ![from_scan_enable [$se getNet]] } {
      miss enable "spare flop $name has SE not driven from scan_en through buffers"
    }
  }
} message] } {
  line "ERROR: the spare cell check could not run: $message"
  set misses cannot
}

if { $misses == "cannot" } {
  set status 2
} elseif { [llength $misses] > 0 } {
  foreach kind [lsort -unique $misses] {
    set count [llength [lsearch -all -exact $misses $kind]]
    if { $count > 10 } {
      line "MISS: [expr { $count - 10 }] more misses of $kind"
    }
  }
  line "SPARE CELL CHECK FAILED: [llength $misses] misses"
  set status 1
} else {
  line "SPARE CELL CHECK PASSED"
  set status 0
}
if { $out != "" } {
  set file [open $out w]
  puts $file [join $report "\n"]
  close $file
}
exit $status
