# STATUS REGISTER ECO
# Release 1.2's change to the top, made on release 1.1's routed database: the status register of the top's ring node
# (doc/interface.rst, table 3, register 2) and its event registers beside their sources. Every object that the change
# joins is found by query from the registers and ports of the release. Release cells do not move; fill is taken out
# only where a new cell goes. The new flops are scan flops on ungated clk leaves, stitched into clk chains.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_start.odb 5_4_eco_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)/eco
file mkdir $reports
set max_chain 300

# A fault for the checks' own test (ECO_FAULT): chains full at their present length, leaves of ring_clk, or leaves
# behind clock gates only. Each must stop the ECO.
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
if {$fault ni {"" length domain gating}} {
    fail "unknown fault $fault"
}
if {$fault eq "length"} {
    set max_chain 0
}

proc fail {text} {
    puts "ECO stopped: $text"
    exit 1
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# TIMING ON THE EXTRACTED WIRES
proc load_wires {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $::env(RESULTS_DIR)/$name.spef
    }
}

proc timing_report {file} {
    set out [open $file w]
    foreach {side corner} {max slow min fast} {
        puts $out "worst $side slack at $corner: [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"
    }
    close $out
    foreach {port side corner} {match_ready max slow match_ready min fast match_valid max slow match_valid min fast} {
        report_checks -through [get_ports $port] -path_delay $side -corner $corner -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $file
    }
}

load_wires 5_4_eco_start
timing_report $reports/before.rpt
report_worst_slack -max
report_worst_slack -min

# The global router's layers and capacities as at the release's route, and a session that routes what the edit touches
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# THE RELEASE
set release_places [dict create]
set release_status [dict create]
foreach inst [$block getInsts] {
    dict set release_places [$inst getName] [$inst getLocation]
    dict set release_status [$inst getName] [$inst getPlacementStatus]
}
set release_cells [dict size $release_places]

proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no register $name in the release"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# The inverted output of a release register, which holds the RTL's value
proc inverted {name} {
    return [pin_net [register $name] QN]
}

# A far branch of a release register's output starts at a buffer beside the register, so that the release's own
# paths from it see one small load more.
set cell_buffer BUFx2_ASAP7_75t_R
proc tapped {name} {
    set inst [register $name]
    set buffer [cell $::cell_buffer "tap_[label $name]" Y [list A [pin_net $inst QN]]]
    place_at [lindex $::new_cells end] [centre $inst]
    return $buffer
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# NEW CELLS AND NETS
# The database keeps the brackets of the release's register names escaped, as the netlist's escaped names gave them,
# and the new registers are named alike.
proc odb_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc label {name} {
    return [string map [list . _ "\\" "" "\[" _ "\]" _ "\$" _] $name]
}

set new_cells {}
set new_nets {}
set touched [dict create]
set cut [dict create]

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::new_nets $net
    dict set ::touched $name $net
    return $net
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# A cell by master and name, its pins joined to the given nets, and its output to a new net of the same name.
proc cell {master name output pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        fail "cannot create $name ($master)"
    }
    lappend ::new_cells $inst
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set net [new_net "eco_$name"]
    [$inst findITerm $output] connect $net
    return $net
}

set cell_and2 AND2x2_ASAP7_75t_R
set cell_and4 AND4x1_ASAP7_75t_R
set cell_nor2 NOR2x1_ASAP7_75t_R
set cell_nor3 NOR3x1_ASAP7_75t_R
set cell_nand2 NAND2x1_ASAP7_75t_R
set cell_nand3 NAND3x1_ASAP7_75t_R
set cell_oai21 OAI21x1_ASAP7_75t_R
set cell_or2 OR2x2_ASAP7_75t_R
set cell_flop SDFHx1_ASAP7_75t_R

# CORE RESET
# The lane ports' reset copies take the core reset as it is. Their inputs lead back through buffers to the root of its
# tree, and every net of that tree is a copy of it.
proc buffer_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [pin_net [$driver getInst] A]
    }
}

proc buffer_tree {root} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [pin_net $inst Y]
            }
        }
    }
    return $nets
}

set reset_roots [lsort -unique [lmap i {0 1 2 3} {
    [buffer_root [pin_net [register "lane\[$i\].u_port.reset_copy\$_DFF_P_"] D]] getName
}]]
if {[llength $reset_roots] != 1} {
    fail "the lane ports' reset copies lead to [llength $reset_roots] roots"
}
set reset_nets [buffer_tree [$block findNet [lindex $reset_roots 0]]]

# The copy of the core reset with a load nearest to a place
proc reset_near {place} {
    set best ""
    set best_distance 1e30
    foreach net $::reset_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set d [distance $place [centre [$iterm getInst]]]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    return $best
}

# PLACES
# Each new cell is first put at the mean of its anchors, the release registers that it serves.
proc mean_place {names} {
    set xs 0
    set ys 0
    foreach name $names {
        lassign [centre [register $name]] x y
        incr xs $x
        incr ys $y
    }
    return [list [expr {$xs / [llength $names]}] [expr {$ys / [llength $names]}]]
}

set targets [dict create]
proc place_at {inst place} {
    dict set ::targets [$inst getName] $place
}

# NETLIST EDIT
# The cells below are the gate form of the RTL change. Each register of the release gives its value inverted (QN), so
# the terms are built from those. Synchronous resets are AND gates with the core reset, as synthesis makes them.
set node_anchor {u_node.control1$_SDFF_PP0_ {u_node.word1[33]$_DFF_P_} {u_node.word1[61]$_DFF_P_}}
set node_place [mean_place $node_anchor]

# Room low, one event register beside each lane queue
set events {}
for {set lane 0} {$lane < 4} {incr lane} {
    set source "queue\[$lane\].u_queue.room_reg\$_DFF_P_"
    set place [centre [register $source]]
    set d [cell $cell_and2 "room_low_d_$lane" Y [list A [reset_near $place] B [inverted $source]]]
    place_at [lindex $new_cells end] $place
    lappend events [list "queue\[$lane\].u_queue.room_low_reg\$_DFF_P_" $d $place]
}

# Output held, beside the output buffer. The event takes match_ready through a buffer of its own at the port, which
# sign-off asks between a port and its logic. A tap behind the release's port buffer cost its paths 2.7 ps. This path
# must meet setup at SS and hold at FF against a clock whose leaf comes early at SS and late at FF, as the release's
# own match_ready paths do, so it is built of SLVT cells, whose delay grows less from FF to SS: in RVT cells it
# could not hold both margins.
set head {u_out_buffer.head_valid$_DFFE_PP_}
set ready_port [$block findBTerm match_ready]
set ready_net [$ready_port getNet]
set port_buffers [lmap iterm [$ready_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
set port_buffer [[lindex $port_buffers 0] getInst]
if {[llength $port_buffers] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    fail "match_ready does not end on one port buffer"
}
set ready_tap [cell BUFx2_ASAP7_75t_SL held_ready Y [list A $ready_net]]
place_at [lindex $new_cells end] [centre $port_buffer]
set place [centre [register $head]]
set held [cell NOR2x1_ASAP7_75t_SL held_term Y [list A [inverted $head] B $ready_tap]]
place_at [lindex $new_cells end] $place
set d [cell AND2x2_ASAP7_75t_SL held_d Y [list A [reset_near $place] B $held]]
place_at [lindex $new_cells end] $place
lappend events [list {u_out_buffer.held_reg$_SDFF_PP0_} $d $place]

# Record dropped, in the merge: a queue holds a record, tables valid is 0 and no memory test holds the merge
set queue_heads [lmap lane {0 1 2 3} {set name "queue\[$lane\].u_queue.head_valid_reg\$_DFF_P_"}]
set merge_anchor {u_merge.nonempty_reg$_DFF_P_}
set place [mean_place [concat $queue_heads [list $merge_anchor]]]
set queues_empty [cell $cell_and4 queues_empty Y [list A [tapped [lindex $queue_heads 0]] \
    B [tapped [lindex $queue_heads 1]] C [tapped [lindex $queue_heads 2]] D [tapped [lindex $queue_heads 3]]]]
place_at [lindex $new_cells end] $place
set place [centre [register $merge_anchor]]
set no_drop [cell $cell_nand3 drop_open Y [list A [tapped {u_node.tables_valid_reg$_DFFE_PP_}] \
    B [tapped {u_bist.u_march.active$_DFFE_PP_}] C [tapped {u_bist.u_march.finishing$_DFF_P_}]]]
place_at [lindex $new_cells end] $place
set drop [cell $cell_nor2 drop_term Y [list A $queues_empty B $no_drop]]
place_at [lindex $new_cells end] $place
set d [cell $cell_and2 drop_d Y [list A [reset_near $place] B $drop]]
place_at [lindex $new_cells end] $place
lappend events [list {u_merge.drop_reg$_DFF_P_} $d $place]

# The event registers
set event_outputs {}
foreach event $events {
    lassign $event name d place
    set flop [odb::dbInst_create $block [$db findMaster $cell_flop] [odb_name $name]]
    lappend new_cells $flop
    [$flop findITerm D] connect $d
    set q [new_net "eco_[label $name]"]
    [$flop findITerm QN] connect $q
    place_at $flop $place
    lappend event_outputs $q
}

# Top drained, over the boundary registers, the queues, the merge, the lookup, the output queue and the buffer
set ports_empty [cell $cell_and4 ports_empty Y [concat {*}[lmap pin {A B C D} lane {0 1 2 3} {
    list $pin [tapped "lane\[$lane\].u_port.valid_reg\$_DFF_P_"]
}]]]
place_at [lindex $new_cells end] [mean_place [lmap lane {0 1 2 3} {set name "lane\[$lane\].u_port.valid_reg\$_DFF_P_"}]]
set middle_names {u_merge.nonempty_reg$_DFF_P_ u_lookup.lookup_valid$_DFFE_PP_ u_lookup.data_valid$_DFFE_PP_
    u_out_queue.nonempty_reg$_DFF_P_}
set middle_empty [cell $cell_and4 middle_empty Y [concat {*}[lmap pin {A B C D} name $middle_names {
    list $pin [tapped $name]
}]]]
place_at [lindex $new_cells end] [mean_place $middle_names]
set buffer_names {u_out_buffer.head_valid$_DFFE_PP_ u_out_buffer.spare_valid$_SDFF_PP0_}
set buffer_empty [cell $cell_and2 buffer_empty Y [list A [tapped [lindex $buffer_names 0]] \
    B [tapped [lindex $buffer_names 1]]]]
place_at [lindex $new_cells end] [mean_place $buffer_names]
set drained [cell $cell_and4 drained_term Y [list A $ports_empty B $queues_empty C $middle_empty D $buffer_empty]]
place_at [lindex $new_cells end] $node_place
set drained_flop [odb::dbInst_create $block [$db findMaster $cell_flop] {u_node.drained_reg$_DFF_P_}]
lappend new_cells $drained_flop
[$drained_flop findITerm D] connect $drained
set drained_q [new_net eco_drained_q]
[$drained_flop findITerm QN] connect $drained_q
place_at $drained_flop $node_place

# Register 2 decodes in the node's stage 1: a write clears, a read selects the status
set control1 [inverted {u_node.control1$_SDFF_PP0_}]
set word33 [inverted {u_node.word1[33]$_DFF_P_}]
set word32 [inverted {u_node.word1[32]$_DFF_P_}]
set word61 [inverted {u_node.word1[61]$_DFF_P_}]
set write_high [cell $cell_nor2 status_write_select Y [list A $control1 B $word33]]
place_at [lindex $new_cells end] $node_place
set write_n [cell $cell_nand3 status_write_n Y [list A $write_high B $word61 C $word32]]
place_at [lindex $new_cells end] $node_place
set read_high [cell $cell_nor3 status_read_select Y [list A $control1 B $word61 C $word33]]
place_at [lindex $new_cells end] $node_place
set read_open [cell $cell_nand2 status_read_open Y [list A $read_high B $word32]]
place_at [lindex $new_cells end] $node_place

# The read select also takes execute1, which control1 implies in every state the node reaches. The equivalence
# checks compare next states from any state, and without it they found the seven bits different.
set read_n [cell $cell_or2 status_read_n Y [list A $read_open B [inverted {u_node.execute1$_SDFF_PP0_}]]]
place_at [lindex $new_cells end] $node_place

# The sticky bits: set by their event, cleared by a write of 1, the event winning
set sticky_outputs {}
for {set bit 0} {$bit < 6} {incr bit} {
    set clear [cell $cell_nor2 "status_clear_$bit" Y [list A $write_n B [inverted "u_node.word1\[$bit\]\$_DFF_P_"]]]
    place_at [lindex $new_cells end] $node_place
    set flop [odb::dbInst_create $block [$db findMaster $cell_flop] [odb_name "u_node.status_sticky\[$bit\]\$_DFF_P_"]]
    set q [new_net "eco_status_sticky_q_$bit"]
    [$flop findITerm QN] connect $q
    set next [cell $cell_oai21 "status_next_$bit" Y [list A1 $q A2 $clear B [lindex $event_outputs $bit]]]
    place_at [lindex $new_cells end] $node_place
    set d [cell $cell_and2 "status_d_$bit" Y [list A [reset_near $node_place] B $next]]
    place_at [lindex $new_cells end] $node_place
    lappend new_cells $flop
    [$flop findITerm D] connect $d
    place_at $flop $node_place
    lappend sticky_outputs $bit $q
}
lappend sticky_outputs 8 $drained_q

# The read multiplexer's new input: the status bits join the data of stage 2, which the other registers leave at 0
set removed_connections 0
foreach {bit q} $sticky_outputs {
    set word2 [register "u_node.word2\[$bit\]\$_DFF_P_"]
    set old [pin_net $word2 D]
    dict set cut [$old getName] $old
    set status [cell $cell_nor2 "status_bit_$bit" Y [list A $read_n B $q]]
    place_at [lindex $new_cells end] [centre $word2]
    set d [cell $cell_or2 "status_data_$bit" Y [list A $old B $status]]
    place_at [lindex $new_cells end] [centre $word2]
    [$word2 findITerm D] disconnect
    [$word2 findITerm D] connect $d
    incr removed_connections
}
puts [format "ECO netlist edit: %d cells and %d nets added, %d release pins joined to new nets" \
    [llength $new_cells] [llength $new_nets] $removed_connections]

# CLOCK
# The clk tree from its port through its buffers, stopping at clock gates. A net of it that reaches register clock
# pins is a leaf with no gate between it and the root.
proc ungated_leaves {port} {
    set root [[[ord::get_db_block] findBTerm $port] getNet]
    set nets [list $root]
    set gated {}
    set leaves {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [pin_net $inst Y]
                if {$net in $gated} {
                    lappend gated [pin_net $inst Y]
                }
            } elseif {$::fault eq "gating" && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [pin_net $inst GCLK]
                lappend gated [pin_net $inst GCLK]
            } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks > 0 && ($::fault ne "gating" || $net in $gated)} {
            lappend leaves $net
        }
    }
    return $leaves
}

# The port at the root of a clock net, and the masters on the way, through every kind of driver
proc clock_path {net} {
    set masters {}
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $masters]
        }
        set inst [$driver getInst]
        lappend masters [[$inst getMaster] getName]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [pin_net $inst $input]
    }
    return [list [[lindex [$net getBTerms] 0] getName] $masters]
}

# Each new flop takes the leaf of the nearest release register on an ungated clk leaf, which is the register that it
# stands beside where there is one. The nearest leaf buffer instead gave the output-held register a clock 71 ps
# earlier than the output buffer's, and the hold buffers that match_ready's path then needed cost its setup.
set leaves [ungated_leaves [expr {$fault eq "domain" ? "ring_clk" : "clk"}]]
if {[llength $leaves] == 0} {
    fail "no ungated clk leaf"
}
set leaf_sinks {}
foreach net $leaves {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match SDF* [[$inst getMaster] getName]]} {
            lappend leaf_sinks [list $inst $net]
        }
    }
}
set new_flops [lmap inst $new_cells {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set inst
}]
set leaf_file [open $reports/clock_leaves.txt w]
foreach flop $new_flops {
    set place [dict get $targets [$flop getName]]
    set best ""
    set best_distance 1e30
    foreach sink $leaf_sinks {
        lassign $sink inst net
        set d [distance $place [centre $inst]]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
            set neighbour [$inst getName]
        }
    }
    lassign [clock_path $best] root masters
    if {$root ne "clk"} {
        fail "leaf [$best getName] of [$flop getName] has root '$root', not clk"
    }
    foreach master $masters {
        if {![string match BUF* $master]} {
            fail "leaf [$best getName] of [$flop getName] is behind $master"
        }
    }
    [$flop findITerm CLK] connect $best
    touch $best
    puts $leaf_file [format "%-40s %-24s as %s, %.1f um away, %d buffers to clk" [$flop getName] [$best getName] \
        $neighbour [microns $best_distance] [llength $masters]]
}
close $leaf_file

# SCAN ENABLE
# Each new flop takes the scan enable of the nearest release scan flop, whose net leads back to the scan_en port.
set release_flops [lmap inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    set inst
}]
foreach flop $new_flops {
    set place [dict get $targets [$flop getName]]
    set best ""
    set best_distance 1e30
    foreach other $release_flops {
        set d [distance $place [centre $other]]
        if {$d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    set net [pin_net $best SE]
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            fail "the scan enable of [$best getName] does not lead back to a port"
        }
        set net [pin_net [$driver getInst] A]
    }
    if {[[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
        fail "the scan enable of [$best getName] leads back to [[lindex [$net getBTerms] 0] getName]"
    }
    set se [pin_net $best SE]
    [$flop findITerm SE] connect $se
    touch $se
}

# SCAN CHAINS
# Each chain of the top from its scan_in port, through port and hold buffers, from flop to flop by SI, to its scan_out
# port. A new flop goes into a clk chain that has spare length, the nearest of those, after the flop of it nearest to
# its place and never before the first or after the last, so that the chain's ends stay. Ranking the chains by spare
# length first sent all thirteen flops into chain 220 beside lane 0's queue, up to 330 um from their places, and the
# longest link missed setup by 204 ps (runs/mpm_eco_status.rst).
proc scan_followers {net} {
    set found {}
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [pin_net $inst Y]
            }
        }
    }
    return $found
}

proc trace_chains {} {
    set chains [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || $index < 192} continue
        set flops {}
        set net [$bterm getNet]
        while {1} {
            set found [scan_followers $net]
            if {[llength $found] != 1} {
                fail "scan chain $index forks or ends after [llength $flops] flops ([llength $found] followers)"
            }
            lassign [lindex $found 0] kind object
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$index\]"} {
                    fail "scan chain $index ends at $object"
                }
                break
            }
            lappend flops $object
            if {[llength $flops] > 1000} {
                fail "scan chain $index does not end"
            }
            set net [pin_net $object QN]
        }
        dict set chains $index $flops
    }
    return $chains
}

proc chain_domain {flops} {
    set roots [lsort -unique [lmap flop $flops {lindex [clock_path [pin_net $flop CLK]] 0}]]
    set edges [lsort -unique [lmap flop $flops {string index [[$flop getMaster] getName] 3}]]
    return [list $roots $edges]
}

set chains_before [trace_chains]
set lengths_before [dict map {index flops} $chains_before {llength $flops}]
set chains $chains_before
set chain_file [open $reports/scan_chains.txt w]
foreach flop $new_flops {
    set place [dict get $targets [$flop getName]]
    set candidates {}
    dict for {index flops} $chains {
        if {[chain_domain $flops] ne {clk H}} continue
        set spare [expr {$max_chain - [llength $flops]}]
        if {$spare < 1} continue
        set best_link -1
        set best_distance 1e30
        for {set link 0} {$link < [llength $flops] - 1} {incr link} {
            set member [lindex $flops $link]
            set d [distance $place [expr {[dict exists $targets [$member getName]] ? \
                [dict get $targets [$member getName]] : [centre $member]}]]
            if {$d < $best_distance} {
                set best_link $link
                set best_distance $d
            }
        }
        lappend candidates [list $index $spare $best_distance $best_link]
    }
    if {[llength $candidates] == 0} {
        fail "no clk chain has room for [$flop getName]"
    }
    set chosen [lindex [lsort -real -index 2 $candidates] 0]
    lassign $chosen index spare gap link
    set flops [dict get $chains $index]
    set previous [lindex $flops $link]
    set next [lindex $flops [expr {$link + 1}]]
    set label [label [$flop getName]]

    # A link to or from a release flop runs through a buffer beside the near end, so that the long shift wire does not
    # load the release flop's own output or the new flop's.
    set shift_in [pin_net $next SI]
    dict set cut [$shift_in getName] $shift_in
    if {[lsearch -exact $new_flops $previous] < 0} {
        set driver [[$shift_in getFirstOutput] getInst]
        set shift_in [cell $cell_buffer "scan_in_$label" Y [list A $shift_in]]
        place_at [lindex $new_cells end] [centre $driver]
    }
    [$flop findITerm SI] connect $shift_in
    touch $shift_in
    set shift_out [pin_net $flop QN]
    if {[lsearch -exact $new_flops $next] < 0} {
        set shift_out [cell $cell_buffer "scan_out_$label" Y [list A $shift_out]]
        place_at [lindex $new_cells end] $place
    }
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $shift_out
    dict set chains $index [linsert $flops [expr {$link + 1}] $flop]
    puts $chain_file [format "%-40s chain %d after %s, %.1f um away, %d spare before" [$flop getName] $index \
        [[lindex $flops $link] getName] [microns $gap] $spare]
}

# Every chain again from its ports: each at or under the bar, its ends kept, one domain, the new flops each once
set chains_after [trace_chains]
set seen {}
dict for {index flops} $chains_after {
    set before [dict get $chains_before $index]
    if {[llength $flops] > $max_chain} {
        fail "scan chain $index holds [llength $flops] flops"
    }
    if {[lindex $flops 0] ne [lindex $before 0] || [lindex $flops end] ne [lindex $before end]} {
        fail "scan chain $index has new ends"
    }
    lassign [chain_domain $flops] roots edges
    if {[llength $roots] != 1 || [llength $edges] != 1} {
        fail "scan chain $index mixes clocks $roots or edges $edges"
    }
    foreach flop $flops {
        if {[lsearch -exact $new_flops $flop] >= 0} {
            lappend seen [$flop getName]
        }
    }
    if {[llength $flops] != [llength $before]} {
        puts $chain_file [format "chain %d: %d flops of %s, was %d" $index [llength $flops] $roots [llength $before]]
    }
}
if {[llength [lsort -unique $seen]] != [llength $new_flops] || [llength $seen] != [llength $new_flops]} {
    fail "the chains hold [llength $seen] of the [llength $new_flops] new flops"
}
puts $chain_file "every chain of the top at or under $max_chain flops, ends kept, one clock and edge each"
close $chain_file

# PLACEMENT
# Each new cell, the widest first, takes the nearest run of abutting fill cells that is wide enough, and that fill is
# taken out. Every other cell is held while the new ones are legalized, and no release cell may have moved.
set removed_fill {}
proc place_cells {cells} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![string match FILLER_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
    }
    set runs {}
    dict for {y members} $rows {
        set run {}
        set run_end ""
        foreach member [lsort -integer -index 0 $members] {
            lassign $member x x_end name
            if {$run_end ne "" && $x != $run_end} {
                lappend runs [list $y $run]
                set run {}
            }
            lappend run $member
            set run_end $x_end
        }
        lappend runs [list $y $run]
    }
    set by_width [lsort -integer -decreasing -index 0 [lmap inst $cells {list [[$inst getMaster] getWidth] $inst}]]
    set freed {}
    foreach pair $by_width {
        lassign $pair width inst
        lassign [dict get $::targets [$inst getName]] x y
        set best -1
        set best_distance 1e30
        set number 0
        foreach run $runs {
            lassign $run run_y members
            set run_x [lindex $members 0 0]
            set run_end [lindex $members end 1]
            if {$run_end - $run_x >= $width} {
                set d [expr {abs($run_y - $y) + max(0, $run_x - $x, $x + $width - $run_end)}]
                if {$d < $best_distance} {
                    set best $number
                    set best_distance $d
                }
            }
            incr number
        }
        if {$best < 0} {
            fail "no run of fill is wide enough for [$inst getName]"
        }
        lassign [lindex $runs $best] run_y members
        set first 0
        while {$first < [llength $members] - 1 && [lindex $members $first 1] <= $x} {
            incr first
        }
        while {[lindex $members end 1] - [lindex $members $first 0] < $width} {
            incr first -1
        }
        set last $first
        while {[lindex $members $last 1] - [lindex $members $first 0] < $width} {
            incr last
        }
        foreach member [lrange $members $first $last] {
            lappend freed [lindex $member 2]
        }
        $inst setLocation [lindex $members $first 0] $run_y
        $inst setPlacementStatus PLACED
        set runs [lreplace $runs $best $best]
    }
    foreach name $freed {
        set inst [$block findInst $name]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    lappend ::removed_fill {*}$freed
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::release_status $name]} {
            if {[$inst getLocation] ne [dict get $::release_places $name]} {
                fail "release cell $name moved"
            }
        } else {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

place_cells $new_cells

set place_file [open $reports/cells.txt w]
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] target_x target_y
    lassign [$inst getLocation] x y
    puts $place_file [format "%-40s %-22s at (%.3f, %.3f), %.1f um from its target" [$inst getName] \
        [[$inst getMaster] getName] [microns $x] [microns $y] [microns [expr {abs($x - $target_x) + abs($y - $target_y)}]]]
}
close $place_file

# ROUTING
# The release nets that lost or gained a pin lose their wires and are routed again, and the new nets are routed for
# the first time. No other net is routed. A net that keeps its wires is not extended to a new pin by the router.
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental
set route_arguments [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# REPAIR
# Only the new cells and nets may change: every release cell and net is held. Slew, capacitance, setup and hold are
# repaired on the extracted wires; cells that the repair adds are placed and routed as above.
set eco_hold_margin 6
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        $net setDoNotTouch 0
    }
}
foreach inst $new_cells {
    $inst setDoNotTouch 0
}
foreach net $new_nets {
    $net setDoNotTouch 0
}
set release_masters [dict create]
foreach inst [$block getInsts] {
    dict set release_masters [$inst getName] [[$inst getMaster] getName]
}
load_wires 5_4_eco_routed
set cells_before_repair [llength [$block getInsts]]
set masters_before [dict create]
foreach inst $new_cells {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
    if {[dict exists $release_places [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
# Hold buffers in SLVT only, for the reason above, and with more margin than the release's port ECO keeps: the flow's
# extraction read the output-held path's hold 1 to 2 ps better than sign-off did.
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
repair_timing -hold -hold_margin $eco_hold_margin
set repaired [dict create]
set repair_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_places $name] && ![dict exists $masters_before $name]} {
        dict set repaired $name [[$inst getMaster] getName]
        lappend repair_cells $inst
        place_at $inst [$inst getLocation]
    }
}
foreach inst $new_cells {
    if {[[$inst getMaster] getName] ne [dict get $masters_before [$inst getName]]} {
        dict set repaired [$inst getName] [[$inst getMaster] getName]
    }
}
if {[llength $repair_cells] > 0} {
    place_cells $repair_cells
    foreach inst $repair_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                touch $net
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }
}
global_route -end_incremental
if {[dict size $repaired] > 0} {
    detailed_route {*}$route_arguments
}
set repair_file [open $reports/repairs.txt w]
puts $repair_file "[dict size $repaired] cells added or resized by the repair"
dict for {name master} $repaired {
    puts $repair_file "$name $master"
}
close $repair_file
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# THRESHOLD SWAPS
# Hold buffers come in steps of about 12 ps at FF, and those on match_ready's new path left it more hold than the
# margin at the cost of setup. As in the release's port ECO, the new cells on the worst paths through new nets take a
# faster threshold one at a time, each kept only where setup gains and hold through the cell keeps ECO_HOLD_MARGIN at
# the fast corner. A swap keeps the footprint and pins, so no wire moves.
load_wires 5_4_eco_repaired
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $eco_hold_margin
set new_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $release_places [$inst getName]]} {
        dict set new_names [$inst getName] 1
    }
}
proc worst_eco_setup {} {
    set worst 1e9
    foreach path [find_timing_paths -through [get_nets eco_*] -path_delay max -corner slow -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
proc worst_hold_through {name} {
    set worst 1e9
    foreach path [find_timing_paths -through [get_pins $name/*] -path_delay min -corner fast -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
set swaps {}
for {set round 0} {$round < 20} {incr round} {
    set before [worst_eco_setup]
    if {$before >= $setup_margin} break
    set path [lindex [find_timing_paths -through [get_nets eco_*] -path_delay max -corner slow -group_path_count 1] 0]
    set names {}
    foreach point [get_property $path points] {
        set name [get_full_name [get_property [get_property $point pin] instance]]
        if {[dict exists $new_names $name] && $name ni $names} {
            lappend names $name
        }
    }
    set best ""
    set best_slack $before
    foreach name $names {
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} continue
        foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
            replace_cell [get_cells $name] ${base}_ASAP7_75t_$faster
            set slack [worst_eco_setup]
            if {$slack > $best_slack + 0.1 && [worst_hold_through $name] >= $hold_margin} {
                set best [list $name $master ${base}_ASAP7_75t_$faster]
                set best_slack $slack
            }
            replace_cell [get_cells $name] $master
        }
    }
    if {$best eq ""} break
    lassign $best name from to
    replace_cell [get_cells $name] $to
    lappend swaps [format "%s %s to %s: worst setup through new nets %.1f to %.1f ps" $name $from $to $before $best_slack]
}
set swap_file [open $reports/swaps.txt w]
puts $swap_file [join $swaps \n]
close $swap_file

# Router violations left, for the route check
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
    set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    set violations [regexp -all {bbox = } [read $file]]
    close $file
}
set file [open $::env(REPORTS_DIR)/5_route_violations.txt w]
puts $file "router_violations $violations"
close $file

# FILL
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement

# RECORD
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release_status $name]} {
        $inst setPlacementStatus [dict get $release_status $name]
    }
    if {[dict exists $release_places $name] && [$inst getLocation] ne [dict get $release_places $name]} {
        fail "release cell $name moved"
    }
    if {[dict exists $release_masters $name] && [dict exists $release_places $name]
            && [[$inst getMaster] getName] ne [dict get $release_masters $name]} {
        fail "release cell $name was resized"
    }
}
set kept 0
dict for {name place} $release_places {
    if {[$block findInst $name] ne "NULL"} {
        incr kept
    }
}
load_wires 5_4_eco_final
timing_report $reports/after.rpt
set paths $reports/eco_paths.rpt
foreach {side corner} {max slow min fast} {
    report_checks -through [get_nets eco_*] -path_delay $side -corner $corner -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $paths
}
set summary [open $reports/summary.txt w]
puts $summary "release cells kept in place: $kept of $release_cells"
puts $summary "release fill cells taken out: [llength $removed_fill]"
puts $summary "new cells: [llength $new_cells] ([llength $new_flops] scan flops), cells from the repair: [dict size $repaired]"
puts $summary "release pins joined to new nets: $removed_connections D pins, [llength $new_flops] SI pins"
puts $summary "release nets with wires taken off and routed again: $rerouted ([dict size $cut] of them lost a pin), new nets: [llength $new_nets]"
puts $summary "router violations: $violations"
close $summary
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
