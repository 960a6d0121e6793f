# ==============================================================================
# check_chains.tcl
# Scan chains, scan enable tree and chain order
# ==============================================================================
#
# openroad -no_init -exit scripts/check_chains.tcl, with CHECK_DEF in the
# environment

source [file join [file dirname [info script]] check_lib.tcl]

# Targets of the specification
set chain_count 16
set balance     1


set def_path [input_file CHECK_DEF]
stop_on_error "DEF $def_path" {
    read_kit_lefs
    read_def $def_path
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "design: $def_path"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {first second} {
    global dbu
    lassign $first x0 y0
    lassign $second x1 y1
    return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
}

# ------------------------------------------------------------------------------
# Chains from scan_in to scan_out
# ------------------------------------------------------------------------------
# Each step follows the chain's net through repeaters to the one scan input
# or scan output port that it reaches. Functional loads on the way are not
# part of the chain.
set chains [dict create]
set problems {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] missing or unconnected"
        continue
    }
    set net [$port getNet]
    set members {}
    set end ""
    while 1 {
        lassign [repeater_loads $net] loads ports
        set stops {}
        foreach load $loads {
            set iterm [lindex $load 0]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend stops [$iterm getInst]
            }
        }
        foreach entry $ports {
            set name [[lindex $entry 0] getName]
            if {[string match scan_out* $name]} {
                lappend stops $name
            }
        }
        if {[llength $stops] != 1} {
            lappend problems "chain $chain has [llength $stops] scan loads after [llength $members] flops"
            break
        }
        set stop [lindex $stops 0]
        if {[string match scan_out* $stop]} {
            set end $stop
            break
        }
        if {[dict exists $on_chain $stop]} {
            lappend problems "chain $chain meets [plain_name [$stop getName]] of chain [dict get $on_chain $stop]"
            break
        }
        dict set on_chain $stop $chain
        lappend members $stop
        set net [output_net $stop]
        if {$net eq "NULL"} {
            lappend problems "chain $chain stops at the open output of [plain_name [$stop getName]]"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at [expr {$end eq {} ? {no port} : $end}]"
    }
    dict set chains $chain [list $members $end]
}

check chain_ports {
    verdict chain_ports [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? "$chain_count chains, each from scan_in\[i\] to scan_out\[i\]" : [join [lrange $problems 0 5] {, }]}]
}

check chain_balance {
    set lengths [lmap {chain entry} $chains {llength [lindex $entry 0]}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    verdict chain_balance [expr {[dict size $chains] == $chain_count && $longest - $shortest <= $balance}] \
        "[dict size $chains] chains of $shortest to $longest flops, at most $balance apart"
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
check chain_membership {
    set registers 0
    set unscanned {}
    set off_chain {}
    foreach inst [$block getInsts] {
        if {![is_register $inst]} {
            continue
        }
        incr registers
        if {![is_scan_flop $inst]} {
            lappend unscanned [plain_name [$inst getName]]
        } elseif {![dict exists $on_chain $inst]} {
            lappend off_chain [plain_name [$inst getName]]
        }
    }
    set detail "$registers registers, [dict size $on_chain] on the chains"
    if {[llength $unscanned] > 0} {
        append detail ", [llength $unscanned] without scan ([join [lrange $unscanned 0 2] {, }])"
    }
    if {[llength $off_chain] > 0} {
        append detail ", [llength $off_chain] scan flops on no chain ([join [lrange $off_chain 0 2] {, }])"
    }
    verdict chain_membership [expr {$registers > 0 && [llength $unscanned] == 0 && [llength $off_chain] == 0}] $detail
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# The enable must reach every scan flop and every clock gate's test input
# through buffers alone. Timing repair may split a buffer into two
# inverters, so inverters are followed too, and each pin must see the
# enable in its true polarity. Other loads are reported, not judged.
check scan_enable {
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no scan_en port net"
    }
    lassign [repeater_loads [$port getNet]] loads ports
    set reached [dict create]
    set inverted 0
    set other 0
    foreach load $loads {
        lassign $load iterm parity
        if {[[$iterm getMTerm] getName] ne "SE"} {
            incr other
        } elseif {$parity == 0} {
            dict set reached [$iterm getInst] 1
        } else {
            incr inverted
        }
    }
    set flops 0
    set gates 0
    set missed_flops {}
    set missed_gates {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            incr flops
            if {![dict exists $reached $inst]} {
                lappend missed_flops [plain_name [$inst getName]]
            }
        } elseif {[regexp {^ICG} [master_of $inst]]} {
            incr gates
            if {![dict exists $reached $inst]} {
                lappend missed_gates [plain_name [$inst getName]]
            }
        }
    }
    set detail "[expr {$flops - [llength $missed_flops]}] of $flops scan flops and [expr {$gates - [llength $missed_gates]}] of $gates clock gates reached in true polarity through buffers"
    if {$inverted > 0} {
        append detail ", $inverted enable pins inverted"
    }
    if {[llength $missed_flops] > 0} {
        append detail ", missed [join [lrange $missed_flops 0 2] {, }]"
    }
    if {[llength $missed_gates] > 0} {
        append detail ", missed gate [join [lrange $missed_gates 0 2] {, }]"
    }
    if {$other > 0} {
        append detail ", $other other loads"
    }
    verdict scan_enable [expr {$flops > 0 && [llength $missed_flops] == 0 && [llength $missed_gates] == 0}] $detail
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Two neighbours in an order by location stand no farther apart than across
# the largest area without flops, which is a macro. A hop between flops may
# therefore be at most a macro's width plus its height (Manhattan distance
# around it). The hops from scan_in to the first flop and from the last flop
# to scan_out cross to the north edge by design, so they are only reported.
check chain_order {
    set hop_bound_um 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set hop_bound_um [expr {max($hop_bound_um, double([$master getWidth] + [$master getHeight]) / $dbu)}]
        }
    }
    if {$hop_bound_um == 0.0} {
        error "no macro to derive the hop bound from"
    }
    set worst 0.0
    set worst_place ""
    set long_hops 0
    set total 0.0
    set hops 0
    set port_worst 0.0
    dict for {chain entry} $chains {
        lassign $entry members end
        set previous ""
        foreach inst $members {
            set here [centre $inst]
            if {$previous ne ""} {
                set hop [distance_um $previous $here]
                set total [expr {$total + $hop}]
                incr hops
                if {$hop > $hop_bound_um} {
                    incr long_hops
                }
                if {$hop > $worst} {
                    set worst $hop
                    set worst_place "chain $chain at [plain_name [$inst getName]]"
                }
            }
            set previous $here
        }
        foreach {port inst} [list "scan_in\[$chain\]" [lindex $members 0] $end [lindex $members end]] {
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL" || $inst eq ""} {
                continue
            }
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set port_worst [expr {max($port_worst, [distance_um $pin [centre $inst]])}]
        }
    }
    if {$hops == 0} {
        error "no hops between flops"
    }
    verdict chain_order [expr {$long_hops == 0}] \
        [format "%d hops, mean %.2f um, longest %.1f um (%s), %d above %.2f um" \
            $hops [expr {$total / $hops}] $worst $worst_place $long_hops $hop_bound_um]
    puts [format "NOTE chain_ports_hops: longest port hop %.1f um" $port_worst]
}

finish "chain check"
