# ==============================================================================
# scan.tcl
# Scan flops, first placement and chains by location
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops
# Every flop becomes its scan twin of the same drive and threshold. The twin
# has the same clock, data and inverted output, plus scan enable and scan in,
# and stays in the placement group of the flop it replaces.
# A register of any other kind would stay out of the chains, so it stops the
# run.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx\d_} $master_name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master_name]} {
        error "register [$inst getName] of kind $master_name has no scan twin"
    }
}
foreach inst $flops {
    set name [$inst getName]
    regsub {^DFFHQNx(\d)_} [[$inst getMaster] getName] {SDFHx\1_} twin_name
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
}
global_connect
puts "scan flops: [llength $flops]"

# First placement
# A placement by wire length alone gives the flops the places that the chains
# are stitched by. The placement stage places the stitched netlist anew.
global_placement -density $placement_density

# Chains
# The flops are cut into vertical strips of equal count, west to east, one
# chain each. A chain runs south down the west half of its strip and back
# north up the east half, so both of its ends come near its ports on the
# north edge.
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

proc remove_dead_cone {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > [llength $drivers]} {
        return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend inputs $input
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_cone $input
        }
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx\d_} [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set scan_flops [lsort -command compare_x $scan_flops]
set total [llength $scan_flops]
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chain_count}]
    set strip [lrange $scan_flops $start [expr {$end - 1}]]
    set start $end

    set half [expr {[llength $strip] / 2}]
    set down [lsort -decreasing -command compare_y [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -increasing -command compare_y [lrange $strip $half end]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst [concat $down $up] {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # The chain's output port was tied low until now. Its old net goes,
    # together with the tie cell and buffers that drove only that port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} {
        remove_dead_cone $tied
    }
    puts [format "chain %2d: %d flops" $chain [llength $strip]]
}

# Scan enable tree
# The scan enable pins are gathered in square tiles, and each tile gets one
# buffer at the centre of its pins. The buffers are gathered again in tiles
# four and sixteen times as wide, which leaves the port with a few loads.
# The buffers are kept as placed by hand.
proc buffer_by_tiles {net pins tile prefix} {
    global block db scan_enable_buffer
    set tiles [dict create]
    foreach iterm $pins {
        lassign [$iterm getAvgXY] - x y
        dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" $iterm
    }
    set inputs {}
    set index 0
    dict for {key members} $tiles {
        set sum_x 0
        set sum_y 0
        set tile_net [odb::dbNet_create $block "${prefix}_$index"]
        foreach iterm $members {
            lassign [$iterm getAvgXY] - x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $tile_net
        }
        set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] "${prefix}_buffer_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tile_net
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

set enable_pins {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        lappend enable_pins $iterm
    }
}
set tile [ord::microns_to_dbu $scan_enable_tile]
set leaves [buffer_by_tiles $scan_enable $enable_pins $tile scan_enable_leaf]
set branches [buffer_by_tiles $scan_enable $leaves [expr {4 * $tile}] scan_enable_branch]
set trunks [buffer_by_tiles $scan_enable $branches [expr {16 * $tile}] scan_enable_trunk]
foreach iterm [concat $leaves $branches $trunks] {
    [$iterm getInst] setDoNotTouch 1
}
global_connect
puts "scan enable: [llength $leaves] leaf, [llength $branches] branch and [llength $trunks] trunk buffers"

# Starting utilization
# Scan flops, chains and the scan enable tree are all in by now.
report_starting_utilization
report_region_utilization

write_db $::env(FLOW_RESULTS)/2_scan.odb
write_def $::env(FLOW_RESULTS)/2_scan.def
