# ==============================================================================
# chains.tcl
# Scan chains and scan enable tree by location
# ==============================================================================

# Locations
proc flop_x {inst} {
    return [lindex [$inst getLocation] 0]
}
proc flop_y {inst} {
    return [lindex [$inst getLocation] 1]
}
proc compare_x {a b} {
    return [expr {[flop_x $a] - [flop_x $b]}]
}
proc compare_y {a b} {
    return [expr {[flop_y $a] - [flop_y $b]}]
}
proc flop_distance {a b} {
    return [expr {abs([flop_x $a] - [flop_x $b]) + abs([flop_y $a] - [flop_y $b])}]
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^SDFHx\d_} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Registers that reset clears
# Synthesis names each register by the kind it was mapped from, and the
# kinds with a synchronous reset value end in $_SDFF_PP0_, $_SDFFE_PP0P_ and
# their set-to-one twins. Those of the chain end exceptions are left out.
proc reset_registers {flops} {
    global chain_end_exceptions
    set found {}
    foreach inst $flops {
        set name [$inst getName]
        if {![regexp {\$_SDFFE?_PP[01]P?_$} $name]} {
            continue
        }
        set excepted 0
        foreach pattern $chain_end_exceptions {
            if {[string match $pattern $name]} {
                set excepted 1
            }
        }
        if {!$excepted} {
            lappend found $inst
        }
    }
    return $found
}

# Chain order in a strip
# A chain runs down one half of its strip and back up the other. The first
# way, south down the west half and north up the east half, brings both of
# its ends near its ports on the north edge. The three others, mirrored and
# turned, end at the other corners of the strip.
proc strip_order {strip {way 0}} {
    set strip [lsort -command compare_x $strip]
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    switch $way {
        0 { return [concat [lsort -decreasing -command compare_y $west] [lsort -increasing -command compare_y $east]] }
        1 { return [concat [lsort -decreasing -command compare_y $east] [lsort -increasing -command compare_y $west]] }
        2 { return [concat [lsort -increasing -command compare_y $west] [lsort -decreasing -command compare_y $east]] }
        3 { return [concat [lsort -increasing -command compare_y $east] [lsort -decreasing -command compare_y $west]] }
    }
}

# The corners where the ways of a strip end
proc strip_ends {strip} {
    set ends {}
    for {set way 0} {$way < 4} {incr way} {
        lappend ends [lindex [strip_order $strip $way] end]
    }
    return $ends
}

# The way whose last flop lies nearest the chain's end, the first way on a tie
proc nearest_way {strip end} {
    set best 0
    set ends [strip_ends $strip]
    for {set way 1} {$way < 4} {incr way} {
        if {[flop_distance [lindex $ends $way] $end] < [flop_distance [lindex $ends $best] $end]} {
            set best $way
        }
    }
    return $best
}

# Chain order by clock leaf
# Once the tree stands, each half of the strip is cut into bins along its
# way. In a bin the flops of one clock net follow each other, and the nets
# follow in falling order of their clock arrival, so that a scan hop sees
# either one leaf's skew or an earlier capture clock. Only the hops between
# bins can meet a later clock. Bins keep their order along the way.
proc leaf_order {order arrivals bin_height} {
    set half [expr {[llength $order] / 2}]
    set bins [dict create]
    set rank 0
    foreach inst $order {
        set net [[[$inst findITerm CLK] getNet] getName]
        set bin [list [expr {$rank >= $half}] [expr {[flop_y $inst] / $bin_height}]]
        dict lappend bins $bin [list $rank $net $inst]
        incr rank
    }
    set keyed {}
    dict for {bin members} $bins {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    set result {}
    foreach bin [lsort -real -index 0 $keyed] {
        set groups [dict create]
        foreach member [lindex $bin 1] {
            dict lappend groups [lindex $member 1] $member
        }
        set timed {}
        foreach net [dict keys $groups] {
            lappend timed [list [dict get $arrivals $net] $net]
        }
        set nets [lmap pair [lsort -real -decreasing -index 0 $timed] {lindex $pair 1}]
        foreach net $nets {
            foreach member [dict get $groups $net] {
                lappend result [lindex $member 2]
            }
        }
    }
    return $result
}

# First flop of a chain
# The flop behind scan_in is a port register, which sign-off holds to within
# 5% of the period of the mean clock arrival. Of the first 32 flops of the
# chain, all near its start, the one whose leaf arrives nearest the mean of
# all leaves at the fast corner takes the front.
proc port_flop_first {order arrivals} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set first [lindex $order 0]
    set best_offset inf
    foreach inst [lrange $order 0 31] {
        set net [[[$inst findITerm CLK] getNet] getName]
        set offset [expr {abs([dict get $arrivals $net] - $mean)}]
        if {$offset < $best_offset} {
            set best_offset $offset
            set first $inst
        }
    }
    return [linsert [lsearch -all -inline -not -exact $order $first] 0 $first]
}

# Cut into strips
# The flops are cut into vertical strips of equal count, west to east, one
# chain each.
proc cut_strips {flops count} {
    set flops [lsort -command compare_x $flops]
    set total [llength $flops]
    set strips {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        lappend strips [lrange $flops $start [expr {$end - 1}]]
        set start $end
    }
    return $strips
}

# Chain ends
# Each chain ends on a register that reset clears, so that scan_out is known
# after reset in functional mode. The end is the free one nearest to a
# corner where the chain could end without it. The outer strips of the west
# hold no such register, so an end may come from a neighbouring strip; the
# rest of the flops are then cut again, and the chains stay within one flop
# of each other.
proc choose_chain_ends {flops count} {
    set free [reset_registers $flops]
    if {[llength $free] < $count} {
        error "only [llength $free] registers with a reset value for $count chains"
    }
    set ends {}
    foreach strip [cut_strips $flops $count] {
        set corners [strip_ends $strip]
        set best ""
        set best_distance 0
        foreach inst $free {
            foreach corner $corners {
                set distance [flop_distance $inst $corner]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
        }
        lappend ends $best
        set free [lsearch -all -inline -not -exact $free $best]
    }
    return $ends
}

# Port ends of standing chains
# Once the ports have buffers, and repair has hung functional loads on the
# nets that the buffers drive, a chain keeps its ports, its port buffers and
# its last flop. The last flop is found from scan_out through buffers and
# the inverter pairs of repair, and the net that the first flop takes is the
# one that holds the old first flop's scan input, behind scan_in's buffers
# and inverter pairs.
proc buffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc chain_last_flop {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    while {[set inst [buffer_driver $net]] ne "" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
    }
    if {$inst eq "" || ![regexp {^SDFHx\d_} [[$inst getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a scan flop through buffers and inverters"
    }
    return $inst
}

proc chain_first_net {chain} {
    set frontier [list [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $net
                }
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    error "scan_in\[$chain\] reaches no scan input through buffers and inverters"
}

# Stitching
# Every scan input is taken off its old neighbour and joined to the new one.
# A flop's output net keeps its functional loads. With clock arrivals given,
# the chains keep their ports and last flops and only their order changes.
proc stitch_chains {count {arrivals {}} {bin_height 0}} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set keep_ports [expr {[dict size $arrivals] > 0}]
    if {$keep_ports} {
        set ends {}
        set first_nets {}
        for {set chain 0} {$chain < $count} {incr chain} {
            lappend ends [chain_last_flop $chain]
            lappend first_nets [chain_first_net $chain]
        }
    } else {
        set ends [choose_chain_ends $flops $count]
    }
    set rest $flops
    foreach inst $ends {
        set rest [lsearch -all -inline -not -exact $rest $inst]
    }
    foreach inst $flops {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
    }

    set chain 0
    foreach strip [cut_strips $rest $count] end [lrange $ends 0 end] {
        set order [strip_order $strip [nearest_way $strip $end]]
        if {[dict size $arrivals]} {
            set order [port_flop_first [leaf_order $order $arrivals $bin_height] $arrivals]
        }
        lappend order $end
        if {$keep_ports} {
            set previous [lindex $first_nets $chain]
        } else {
            set port [$block findBTerm "scan_in\[$chain\]"]
            set previous [$port getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
                $port connect $previous
            }
        }
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }
        if {!$keep_ports} {
            set port [$block findBTerm "scan_out\[$chain\]"]
            if {[$port getNet] ne "NULL"} {
                $port disconnect
            }
            $port connect $previous
        }

        set longest 0
        for {set index 1} {$index < [llength $order]} {incr index} {
            set hop [flop_distance [lindex $order [expr {$index - 1}]] [lindex $order $index]]
            set longest [expr {max($longest, $hop)}]
        }
        puts [format "chain %2d: %d flops, longest hop %.1f um, ends on %s" $chain [llength $order] \
            [ord::dbu_to_microns $longest] [$end getName]]
        incr chain
    }
}

# Scan enable tree
# The scan enable pins are gathered in square tiles, and each tile gets one
# buffer at the centre of its pins. A tile with more pins than a leaf may
# drive is cut into groups west to east. The buffers are gathered again in
# tiles four and sixteen times as wide, which leaves the port with a few
# loads. The buffers are kept out of repair.
proc buffer_by_tiles {net pins tile loads prefix} {
    global scan_enable_buffer
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tiles [dict create]
    foreach iterm $pins {
        lassign [$iterm getAvgXY] - x y
        dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" [list $x $iterm]
    }
    set inputs {}
    set index 0
    dict for {key members} $tiles {
        set members [lsort -integer -index 0 $members]
        set groups [expr {([llength $members] + $loads - 1) / $loads}]
        for {set group 0} {$group < $groups} {incr group} {
            set first [expr {$group * [llength $members] / $groups}]
            set last [expr {($group + 1) * [llength $members] / $groups - 1}]
            set sum_x 0
            set sum_y 0
            set tile_net [odb::dbNet_create $block "${prefix}_$index"]
            foreach member [lrange $members $first $last] {
                set iterm [lindex $member 1]
                lassign [$iterm getAvgXY] - x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $tile_net
            }
            set size [expr {$last - $first + 1}]
            set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] "${prefix}_buffer_$index"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $tile_net
            $buffer setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr index
        }
    }
    return $inputs
}

proc build_scan_enable_tree {} {
    global scan_enable_tile scan_enable_leaf_loads
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set enable_pins {}
    foreach iterm [$scan_enable getITerms] {
        if {[$iterm isInputSignal]} {
            lappend enable_pins $iterm
        }
    }
    set tile [ord::microns_to_dbu $scan_enable_tile]
    set leaves [buffer_by_tiles $scan_enable $enable_pins $tile $scan_enable_leaf_loads scan_enable_leaf]
    set branches [buffer_by_tiles $scan_enable $leaves [expr {4 * $tile}] $scan_enable_leaf_loads scan_enable_branch]
    set trunks [buffer_by_tiles $scan_enable $branches [expr {16 * $tile}] $scan_enable_leaf_loads scan_enable_trunk]
    foreach iterm [concat $leaves $branches $trunks] {
        [$iterm getInst] setDoNotTouch 1
    }
    global_connect
    puts "scan enable: [llength $leaves] leaf, [llength $branches] branch and [llength $trunks] trunk buffers"
}

# Taking the tree down
# Every buffer below the port goes, and its loads return to the port's net.
proc remove_scan_enable_tree {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set buffers {}
    set sinks {}
    set frontier [list $scan_enable]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set frontier $next
    }
    foreach inst $buffers {
        $inst setDoNotTouch 0
    }
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach iterm $sinks {
        if {[$iterm getNet] ne $scan_enable} {
            $iterm disconnect
            $iterm connect $scan_enable
        }
    }
    puts "scan enable: [llength $buffers] buffers taken down, [llength $sinks] pins"
}
