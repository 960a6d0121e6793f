# ==============================================================================
# eco_edits.tcl
# White-level cones, registers and scan chains in the routed database
# ==============================================================================

source [file join [file dirname [info script]] eco_common.tcl]
set start_time [clock seconds]
set spef $::env(FLOW_ROUTED_SPEF)
time_with_parasitics $spef
puts "==== before the ECO"
report_scene_slack

source $::env(ECO_CONES)
set eco_report [open $::env(FLOW_REPORTS)/eco_edits.txt w]

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
# The start's cells and nets are kept for the figures of the repair step.
remove_fillers
set start_cells [cell_table]
set start_nets [net_signatures]
set start_file [open $::env(FLOW_RESULTS)/eco_start.tcl w]
puts $start_file [list set start_cells $start_cells]
puts $start_file [list set start_nets $start_nets]
close $start_file
global_route -start_incremental

# ------------------------------------------------------------------------------
# Nets of the cones
# ------------------------------------------------------------------------------
# A cone's input from a port is taken behind the port's buffer, which stays
# the port's only load.
proc cone_net {key} {
    global block new_nets
    lassign $key kind name pin
    switch $kind {
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $new_nets $name]
        }
        old {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "cone input $name is not in the routed database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_$pin"]
                [$inst findITerm $pin] connect $net
            }
            return $net
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
    }
    error "unknown cone net $key"
}

# ------------------------------------------------------------------------------
# New registers and logic
# ------------------------------------------------------------------------------
# A new register becomes the scan twin of its synthesized flop, as the scan
# stage makes every flop.
# The database keeps the brackets of a register's name escaped, as the
# released registers' names show, so that DEF and Verilog readers take them
# as part of the name.
proc database_name {name} {
    return [regsub -all {([][])} $name {\\\1}]
}

set new_nets [dict create]
set new_cells {}
set new_flops {}
foreach entry $eco_new_flops {
    lassign $entry name master data output group
    regsub {^DFFHQNx(\d)_} $master {SDFHx\1_} twin
    set inst [odb::dbInst_create $block [$db findMaster $twin] [database_name $name]]
    [$inst findITerm D] connect [cone_net $data]
    [$inst findITerm QN] connect [cone_net $output]
    lappend new_cells $inst
    lappend new_flops $inst
}
# The new logic takes the fastest threshold, since the only free sites lie
# farther from its registers than synthesis assumed.
foreach entry $eco_logic {
    lassign $entry name master connections source
    regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast
    if {[$db findMaster $fast] ne "NULL"} {
        set master $fast
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach connection $connections {
        lassign $connection pin key
        [$inst findITerm $pin] connect [cone_net $key]
    }
    lappend new_cells $inst
}

# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------
# Each changed register takes its new data cone. What drove its old data
# pin alone goes, up to registers and ports.

set old_data_nets {}
set changed_inputs {}
foreach entry $eco_changed_flops {
    lassign $entry name data
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "changed register $name is not in the routed database"
    }
    set pin [$inst findITerm D]
    lappend old_data_nets [$pin getNet]
    $pin disconnect
    $pin connect [cone_net $data]
    lappend changed_inputs $pin
}
foreach net [lsort -unique $old_data_nets] {
    remove_dead_logic $net
}
puts "ECO: [llength $new_flops] new registers, [expr {[llength $new_cells] - [llength $new_flops]}] logic cells,\
    [llength $eco_changed_flops] changed registers, [llength $removed] cells removed"

# ------------------------------------------------------------------------------
# First places
# ------------------------------------------------------------------------------
# A new cell stands at the centre of its loads, and a cell that loads only
# new cells follows them, so that each cone gathers at the registers that it
# feeds. Nets with many pins, such as resets and enables, pull nothing.

set places [dict create]
foreach inst $new_cells {
    dict set places [$inst getName] ""
}
proc output_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc pin_place {iterm} {
    global places
    set inst [$iterm getInst]
    if {[dict exists $places [$inst getName]]} {
        return [dict get $places [$inst getName]]
    }
    return [inst_centre $inst]
}

proc mean_place {points} {
    set points [lsearch -all -inline -not $points {}]
    if {![llength $points]} {
        return ""
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc launches_into_changed {inst} {
    global new_cells changed_inputs
    set frontier [list [[$inst findITerm QN] getNet]]
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[lsearch -exact $changed_inputs $iterm] >= 0} {
                    return 1
                }
                if {[lsearch -exact $new_cells $load] >= 0 && ![regexp {^SDF} [[$load getMaster] getName]]
                        && [lsearch -exact $seen $load] < 0} {
                    lappend seen $load
                    lappend next [output_net $load]
                }
            }
        }
        set frontier $next
    }
    return 0
}

# A new register that does not launch into a changed register, such as a
# shadow copy, stands at the released registers that its data cone reads,
# and its cone follows it there.
proc source_place {inst} {
    global new_cells
    set frontier [list [[$inst findITerm D] getNet]]
    set seen {}
    set sources {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set driver [output_net_driver $net]
            if {$driver eq "" || [lsearch -exact $seen $driver] >= 0} {
                continue
            }
            lappend seen $driver
            if {[lsearch -exact $new_cells $driver] < 0} {
                lappend sources [inst_centre $driver]
                continue
            }
            if {[regexp {^SDF} [[$driver getMaster] getName]]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return [mean_place $sources]
}

set anchored [dict create]
foreach inst $new_flops {
    if {![launches_into_changed $inst]} {
        set place [source_place $inst]
        if {$place ne ""} {
            dict set places [$inst getName] $place
            dict set anchored [$inst getName] 1
        }
    }
}

set die [$block getDieArea]
set die_centre [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
for {set pass 0} {$pass < 60} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $anchored [$inst getName]]} {
            continue
        }
        set loads {}
        set drivers {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    lappend loads [pin_place $other]
                } elseif {[$other isOutputSignal]} {
                    lappend drivers [pin_place $other]
                }
            }
        }
        set place [mean_place $loads]
        if {$place eq ""} {
            set place [mean_place $drivers]
        }
        if {$place eq ""} {
            set place $die_centre
        }
        dict set places [$inst getName] $place
    }
}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Taps on released nets
# ------------------------------------------------------------------------------
# A released net whose new loads stand far from its driver gets a buffer at
# the driver, which takes all of them, so that the net's own paths see one
# small load and not the long wire.
set tap_master [$db findMaster $eco_tap_buffer]
set new_loads [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [output_net_driver $net]
        if {$driver ne "" && [lsearch -exact $new_cells $driver] < 0} {
            dict lappend new_loads [$net getName] $iterm
        }
    }
}
set taps 0
dict for {name iterms} $new_loads {
    set net [$block findNet $name]
    set driver [output_net_driver $net]
    set place [mean_place [lmap iterm $iterms {pin_place $iterm}]]
    lassign [inst_centre $driver] driver_x driver_y
    if {abs([lindex $place 0] - $driver_x) + abs([lindex $place 1] - $driver_y) < [ord::microns_to_dbu $eco_tap_distance]} {
        continue
    }
    set buffer [odb::dbInst_create $block $tap_master "eco_tap_$taps"]
    set tap_net [odb::dbNet_create $block "eco_tap_net_$taps"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tap_net
    $buffer setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    incr taps
}
puts "ECO: $taps released nets tapped by a buffer at their driver"

# ------------------------------------------------------------------------------
# Clock and scan enable of the new registers
# ------------------------------------------------------------------------------
# A register of the ungated clock takes a leaf of the tree near it, a net of
# a tree buffer that drives registers or clock gates, so that the tree gets
# no new level. A register behind a clock gate would take its nearest
# sibling's net. Each takes the scan enable leaf of its nearest sibling.
proc ungated_leaves {} {
    set block [ord::get_db_block]
    set leaves {}
    set frontier [list [[$block findBTerm $::clock_port] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set sinks 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|INV)} [$master getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
                    incr sinks
                }
            }
            if {$sinks} {
                lappend leaves $net
            }
        }
        set frontier $next
    }
    return $leaves
}

# A new register that launches into a changed register takes, of the leaves
# whose buffer stands within reach, the one with the earliest arrival,
# because the clipped stage's clock gate hangs early in the tree. The others
# take the nearest leaf. Each leaf takes a few new registers at most, so
# that its slew stays as it was.
proc leaf_arrival {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
            return [clock_arrival [get_pins "[$inst getName]/CLK"] slow]
        }
    }
    error "leaf [$net getName] drives no register or clock gate"
}


proc choose_leaf {inst} {
    global leaves leaf_taken eco_leaf_reach eco_leaf_loads
    set early [launches_into_changed $inst]
    set best ""
    foreach net $leaves {
        set driver [output_net_driver $net]
        if {[distance $driver $inst] > [ord::microns_to_dbu $eco_leaf_reach]
                || ([dict exists $leaf_taken [$net getName]] && [dict get $leaf_taken [$net getName]] >= $eco_leaf_loads)} {
            continue
        }
        set rank [expr {$early ? [leaf_arrival $net] : [distance $driver $inst]}]
        if {$best eq "" || $rank < $best_rank} {
            set best $net
            set best_rank $rank
        }
    }
    if {$best eq ""} {
        error "no clock leaf within $eco_leaf_reach um of [$inst getName]"
    }
    dict incr leaf_taken [$best getName]
    return $best
}

set leaves [ungated_leaves]
set leaf_taken [dict create]
set leaf_names [lmap net $leaves {$net getName}]
set clock_siblings [dict create]
foreach entry $eco_new_flops inst $new_flops {
    set siblings [lindex $eco_clock_groups [lindex $entry 4]]
    set nearest ""
    foreach name $siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL"} {
            continue
        }
        if {$nearest eq "" || [distance $sibling $inst] < [distance $nearest $inst]} {
            set nearest $sibling
        }
    }
    if {$nearest eq ""} {
        error "no released register shares the clock of [$inst getName]"
    }
    set clock_net [[$nearest findITerm CLK] getNet]
    set enable_net [[$nearest findITerm SE] getNet]
    if {[lsearch -exact $leaf_names [$clock_net getName]] >= 0} {
        set clock_net [choose_leaf $inst]
        set nearest ""
        foreach iterm [$clock_net getITerms] {
            set sibling [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^SDF} [[$sibling getMaster] getName]]
                    && [lsearch -exact $new_flops $sibling] < 0
                    && ($nearest eq "" || [distance $sibling $inst] < [distance $nearest $inst])} {
                set nearest $sibling
            }
        }
    }
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable_net
    dict set clock_siblings [$inst getName] [expr {$nearest eq "" ? "" : [$nearest getName]}]
    puts $eco_report [format "clock %s from net %s, beside %s" [$inst getName] [$clock_net getName] \
        [expr {$nearest eq "" ? "no register" : [$nearest getName]}]]
}
global_connect

# ------------------------------------------------------------------------------
# Legalizing
# ------------------------------------------------------------------------------
# Start cells are locked, so only new cells and buffers move.
legalize_new_cells

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A chain is followed from its first scan input through each flop's output
# and the buffers and inverters of repair. Chain c runs in the c-th strip
# from the west.
proc scan_successor {net} {
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [lsearch $seen $inst] < 0} {
                    lappend seen $inst
                    lappend next [output_net $inst]
                }
            }
        }
        set frontier $next
    }
    return ""
}

proc read_chain {chain} {
    set flops {}
    set pin [scan_successor [chain_first_net $chain]]
    set last [chain_last_flop $chain]
    while {$pin ne ""} {
        set inst [$pin getInst]
        lappend flops $inst
        if {$inst eq $last} {
            break
        }
        set pin [scan_successor [[$inst findITerm QN] getNet]]
    }
    if {[lindex $flops end] ne $last} {
        error "chain $chain does not reach its last flop"
    }
    return $flops
}

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend chains [read_chain $chain]
}
set lengths_before [lmap flops $chains {llength $flops}]
puts $eco_report "chain lengths before: $lengths_before"

# Splicing
# A flop goes in where it lengthens the chain least. It takes the net of
# the scan input that follows it, and that input takes the flop's output.
proc insertion_cost {flops index inst} {
    set previous [lindex $flops [expr {$index - 1}]]
    set next [lindex $flops $index]
    return [expr {[distance $previous $inst] + [distance $inst $next] - [distance $previous $next]}]
}

proc best_insertion {flops inst} {
    set best 1
    for {set index 2} {$index < [llength $flops]} {incr index} {
        if {[insertion_cost $flops $index $inst] < [insertion_cost $flops $best $inst]} {
            set best $index
        }
    }
    return $best
}

proc splice_in {chain inst} {
    global chains
    set flops [lindex $chains $chain]
    set index [best_insertion $flops $inst]
    set next_input [[lindex $flops $index] findITerm SI]
    set net [$next_input getNet]
    $next_input disconnect
    [$inst findITerm SI] connect $net
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        [$inst findITerm QN] connect $output
    }
    $next_input connect $output
    lset chains $chain [linsert $flops $index $inst]
}

proc splice_out {chain inst} {
    global chains
    set flops [lindex $chains $chain]
    set index [lsearch -exact $flops $inst]
    set input [$inst findITerm SI]
    set net [$input getNet]
    $input disconnect
    set next_input [[lindex $flops [expr {$index + 1}]] findITerm SI]
    lappend ::left_nets [[$next_input getNet] getName]
    $next_input disconnect
    $next_input connect $net
    lset chains $chain [lreplace $flops $index $index]
}

# New flops join the chain of their nearest scan flop.
set left_nets {}
set chain_of [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    foreach inst [lindex $chains $chain] {
        dict set chain_of $inst $chain
    }
}
foreach inst $new_flops {
    set nearest ""
    dict for {flop chain} $chain_of {
        if {$nearest eq "" || [distance $flop $inst] < [distance $nearest $inst]} {
            set nearest $flop
        }
    }
    splice_in [dict get $chain_of $nearest] $inst
    puts $eco_report "scan [$inst getName] into chain [dict get $chain_of $nearest]"
}

# Balance
# The chains must stay within one flop of each other. Of the ways to give
# each chain its share, the one that moves fewest flops across strip edges
# is taken, and each move hands over the flops nearest the neighbour.
set total 0
foreach flops $chains {
    incr total [llength $flops]
}
set short_length [expr {$total / $scan_chain_count}]
set long_count [expr {$total % $scan_chain_count}]
set lengths [lmap flops $chains {llength $flops}]

proc flows_for {lengths longs} {
    global short_length
    set flows {}
    set carried 0
    for {set chain 0} {$chain < [llength $lengths] - 1} {incr chain} {
        set target [expr {$short_length + ([lsearch -exact $longs $chain] >= 0)}]
        incr carried [expr {[lindex $lengths $chain] - $target}]
        lappend flows $carried
    }
    return $flows
}

proc choose_longs {count first chosen} {
    global scan_chain_count lengths best_cost best_longs
    if {$count == 0} {
        set cost 0
        foreach flow [flows_for $lengths $chosen] {
            incr cost [expr {abs($flow)}]
        }
        if {$best_cost < 0 || $cost < $best_cost} {
            set best_cost $cost
            set best_longs $chosen
        }
        return
    }
    for {set chain $first} {$chain <= $scan_chain_count - $count} {incr chain} {
        choose_longs [expr {$count - 1}] [expr {$chain + 1}] [concat $chosen $chain]
    }
}
set best_cost -1
set best_longs {}
choose_longs $long_count 0 {}
set flows [flows_for $lengths $best_longs]
puts $eco_report "chain flows east across strip edges: $flows (chains of [expr {$short_length + 1}]: $best_longs)"

proc movable {chain} {
    global chains new_flops
    set flops [lindex $chains $chain]
    return [lrange $flops 1 end-1]
}

set moved 0
for {set edge 0} {$edge < $scan_chain_count - 1} {incr edge} {
    set flow [lindex $flows $edge]
    if {$flow == 0} {
        continue
    }
    if {$flow > 0} {
        set from $edge
        set to [expr {$edge + 1}]
        set order -decreasing
    } else {
        set from [expr {$edge + 1}]
        set to $edge
        set order -increasing
    }
    set candidates [lsort $order -real -index 1 [lmap inst [movable $from] {list $inst [lindex [inst_centre $inst] 0]}]]
    foreach candidate [lrange $candidates 0 [expr {abs($flow) - 1}]] {
        set inst [lindex $candidate 0]
        splice_out $from $inst
        splice_in $to $inst
        puts $eco_report "scan [$inst getName] from chain $from to chain $to"
        incr moved
    }
}
set lengths_after [lmap flops $chains {llength $flops}]
puts $eco_report "chain lengths after: $lengths_after"
puts "ECO: chains $lengths_before -> $lengths_after, $moved flops moved between chains"

# Scan paths that lost their loads
# The repeaters that carried a moved flop's output to its old successor
# alone now drive nothing and go.
foreach name [lsort -unique $left_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        set driver [output_net_driver $net]
        if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            remove_dead_logic $net
        }
    }
}
puts "ECO: [llength $removed] cells removed in all"

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------
set drc_report $::env(FLOW_REPORTS)/eco_drc.rpt
set touched [unroute_touched_nets $start_nets]
puts "ECO: [llength $touched] nets touched by the edits"
global_route -end_incremental
set violations [route_touched_nets]
for {set pass 1} {$violations && $pass <= 3} {incr pass} {
    set violations [route_touched_nets]
}
write_db $::env(FLOW_RESULTS)/6_1_eco_edits.odb
extract_routed_parasitics $::env(FLOW_RESULTS)/6_1_eco_edits.spef
puts [format "ECO edits routed: worst setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
puts "ECO edits: [expr {[clock seconds] - $start_time}] s"
close $eco_report
set removed_file [open $::env(FLOW_RESULTS)/eco_removed.tcl w]
puts $removed_file [list set removed $removed]
puts $removed_file [list set new_flop_names [lmap inst $new_flops {$inst getName}]]
puts $removed_file [list set clock_siblings $clock_siblings]
puts $removed_file [list set rerouted $rerouted]
close $removed_file
report_scene_slack
report_worst_paths
