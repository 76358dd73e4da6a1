# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 and above at about 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked the SRAMs well ahead of the registers. Their clock
# pins leave the net here and join the register tree's nearest leaf once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^fake(ram|regfile)} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
            lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
