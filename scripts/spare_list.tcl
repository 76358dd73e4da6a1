set spare_list 1
source [file join [file dirname [info script]] check_spares.tcl]

proc csv_row { fields } {
  return [join [lmap field $fields {
    if { [regexp {[,"]} $field] } {
      set field "\"[string map {\" \"\"} $field]\""
    }
    set field
  }] ,]
}

# Roles in the order of the island table, ties last
proc role_order { role } {
  set order {flop0 flop1 ring_flop0 ring_flop1 nand0 nand1 nor0 nor1 and0 and1 or0 or1 inv0 inv1 aoi oai xor buf2 buf4}
  set index [lsearch -exact $order $role]
  if { $index < 0 } {
    regexp {^tie(lo|hi)(\d+)$} $role -> kind number
    set index [expr { 100 + ($kind == "hi") * 100 + $number }]
  }
  return [format %04d $index]
}

# MAIN
# The level and its DEF come as LIST_LEVEL and LIST_DEF, the top's lane abstract as LIST_LANE_LEF, and the file to
# write as LIST_CSV. A level without spare cells, or with one whose name can't be read, gives no list and exits
# with 1; a list that can't be made exits with 2.
if { [catch {
  foreach name {LIST_LEVEL LIST_DEF LIST_CSV} {
    if { ![info exists ::env($name)] } {
      error "$name is not set"
    }
  }
  set level $::env(LIST_LEVEL)
  if { $level ni {mpm_lane mpm} } {
    error "unknown level $level"
  }
  file delete $::env(LIST_CSV)
  read_level $level $::env(LIST_DEF) [expr { [info exists ::env(LIST_LANE_LEF)] ? $::env(LIST_LANE_LEF) : "" }]
  set islands [spare_cells]
  if { [llength $misses] > 0 } {
    puts "SPARE LIST NOT WRITTEN: spare cells whose island can't be told"
    exit 1
  }
  if { [dict size $islands] == 0 } {
    puts "SPARE LIST NOT WRITTEN: $::env(LIST_DEF) holds no spare cells"
    exit 1
  }
  set places [dict get [scan_chains] places]

  set rows [list [csv_row {island instance master x_um y_um orientation clock_net clock_root chain position tie_net}]]
  set count 0
  foreach island [lsort -dictionary [dict keys $islands]] {
    set roles [dict get $islands $island]
    foreach entry [lsort -index 0 [lmap role [dict keys $roles] { list [role_order $role] $role }]] {
      set role [lindex $entry 1]
      set inst [dict get $roles $role]
      lassign [$inst getLocation] x y
      set fields [list $island [$inst getName] [master_name $inst] [format %.3f [microns $x]] \
        [format %.3f [microns $y]] [$inst getOrient]]
      if { [string match *flop* $role] } {
        lassign [flop_clock $inst] net root gates reason
        if { [llength $gates] > 0 } {
          set root "$root gated by [join $gates { }]"
        } elseif { $root == "" } {
          set root "none: $reason"
        }
        set place {"" ""}
        if { [dict exists $places [$inst getName]] } {
          set place [dict get $places [$inst getName]]
        }
        lappend fields $net $root {*}$place ""
      } elseif { [string match tie* $role] } {
        set output [$inst findITerm [expr { [string match tielo* $role] ? "L" : "H" }]]
        set net ""
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          set net [[$output getNet] getName]
        }
        lappend fields "" "" "" "" $net
      } else {
        lappend fields "" "" "" "" ""
      }
      lappend rows [csv_row $fields]
      incr count
    }
  }

  set file [open $::env(LIST_CSV) w]
  puts $file [join $rows "\n"]
  close $file
  puts "Spare list of $level: [dict size $islands] islands, $count cells in $::env(LIST_CSV)"
} message] } {
  puts "ERROR: the spare list could not be written: $message"
  exit 2
}
exit 0
