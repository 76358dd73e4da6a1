lassign $argv port source copy
if {$copy eq ""} {
    puts stderr "usage: netlist_drop_port.tcl PORT NETLIST COPY"
    exit 2
}

set file [open $source]
set text [read $file]
close $file

# PORT LIST
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> list]} {
    puts stderr "$source: no module header"
    exit 1
}
set names [lmap name [split [string range $text {*}$list] ,] {string trim $name}]
set kept [lsearch -all -inline -exact -not $names $port]
if {[llength $kept] == [llength $names]} {
    puts stderr "$source: the top module has no port $port"
    exit 1
}
set text [string replace $text {*}$list "[join $kept ",\n    "]"]

# DECLARATION
# The port becomes a wire, not nothing, because instance pins in the netlist may still name its bits.
set declaration "(\\n\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?)[string map {[ \\[ ] \\]} $port]\\s*;"
if {![regsub $declaration $text "\\1wire\\2$port;" text]} {
    puts stderr "$source: $port is not declared as an output"
    exit 1
}

set file [open $copy w]
puts -nonewline $file $text
close $file
