# STATIC DROP OF A ROUTED LAYOUT
# A quick estimate between sign-off runs. The layout's DEF (IR_DEF), read with the macros' LEFs (IR_MACRO_LEFS), gets
# each instance's power from a sign-off run's power table (IR_POWER), plus the added power of IR_MACRO_MW (master and
# mW pairs: the SRAMs' figures of the limits, and at the top each partition's own run). The supply pins are the
# sources, as sign-off feeds a partition, or with IR_BUMPS the bumps' points of that file. The drop at each pin goes
# to IR_OUT/NET.voltage.csv.
if {[catch {
  source [file join [file dirname [info script]] grid_tech.tcl]
  foreach lef $::env(IR_MACRO_LEFS) {
    read_lef $lef
  }
  read_def $::env(IR_DEF)
  set block [ord::get_db_block]

  set_grid_resistance

  # INSTANCE POWER
  # An instance that the table lacks, or holds with another master, draws the mean power of the table's instances of
  # its master. Clock and repair buffers take generic names, which another layout can give to other cells.
  set added [dict create {*}$::env(IR_MACRO_MW)]
  set powers [dict create]
  set master_sums [dict create]
  set file [open $::env(IR_POWER)]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {[dict exists $added $cell]} {
      set total [expr {$total + [dict get $added $cell] / 1000.0}]
    }
    dict set powers $name [list $cell $total]
    dict update master_sums $cell sum {
      lassign [expr {[info exists sum] ? $sum : {0 0}}] watts count
      set sum [list [expr {$watts + $total}] [expr {$count + 1}]]
    }
  }
  close $file
  set matched 0
  set by_master 0
  set missing 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name] && [lindex [dict get $powers $name] 0] eq $master} {
      set watts [lindex [dict get $powers $name] 1]
      incr matched
    } elseif {[dict exists $master_sums $master]} {
      lassign [dict get $master_sums $master] sum count
      set watts [expr {$sum / $count}]
      incr by_master
    } else {
      incr missing
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  puts "Instance power: $matched instances from the table, $by_master at their master's mean, $missing without a figure"

  set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
  set_pdnsim_net_voltage -net VSS -voltage 0
  file mkdir $::env(IR_OUT)
  foreach net {VDD VSS} {
    set sources {}
    if {[info exists ::env(IR_BUMPS)]} {
      set file [open $::env(IR_BUMPS)]
      set text [read $file]
      close $file
      if {![regexp -line "^sources\\.$net = (.*)\$" $text match points]} {
        error "$::env(IR_BUMPS) has no sources of $net"
      }
      set volts [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0}]
      set vsrc [file join $::env(IR_OUT) $net.vsrc]
      set file [open $vsrc w]
      foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
        puts $file "$x,$y,2.0,$volts"
      }
      close $file
      set sources [list -vsrc $vsrc]
    }
    analyze_power_grid -net $net -voltage_file [file join $::env(IR_OUT) $net.voltage.csv] {*}$sources
  }

  # WORST PINS AND SPOTS
  # The worst pin of each rail, and the worst pin of each instance that IR_SPOTS names.
  set spots [expr {[info exists ::env(IR_SPOTS)] ? $::env(IR_SPOTS) : {}}]
  foreach net {VDD VSS} {
    set file [open [file join $::env(IR_OUT) $net.voltage.csv]]
    gets $file
    set worst {0 "" 0 0}
    set spot_drops [dict create]
    while {[gets $file line] >= 0} {
      lassign [split $line ,] name pin layer x y volts
      set drop [expr {$net eq "VDD" ? $::env(IR_SUPPLY) - $volts : $volts}]
      if {$drop > [lindex $worst 0]} {
        set worst [list $drop $name $x $y]
      }
      set name [string map {\\ {}} $name]
      if {$name in $spots && (![dict exists $spot_drops $name] || $drop > [dict get $spot_drops $name])} {
        dict set spot_drops $name $drop
      }
    }
    close $file
    lassign $worst drop name x y
    puts [format "%s worst: %.2f mV (%.3f%%) at %s (%.1f, %.1f)" $net [expr {$drop * 1000}] \
      [expr {100 * $drop / $::env(IR_SUPPLY)}] $name $x $y]
    dict for {name drop} $spot_drops {
      puts [format "%s at %s: %.2f mV" $net $name [expr {$drop * 1000}]]
    }
  }
} message]} {
  puts "ERROR: the estimate could not run: $message"
  exit 2
}
