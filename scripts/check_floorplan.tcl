# ==============================================================================
# check_floorplan.tcl
# Placed design and flow settings against the floorplan targets
# ==============================================================================
#
# openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_DEF (placed), CHECK_START_DEF (after the scan stage), CHECK_PIN_ORDER
# and CHECK_SETTINGS come from the environment.

# Targets of the specification
set target_utilization 56.0
set utilization_tolerance 1.0
set region_ceiling     70.0
set chain_count        16
set top_signal_layer   M7
set bus_pin_layer      M6
set tap_reach          30.0
set least_channel      5.0

set failures 0

proc verdict {item passed detail} {
    global failures
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# An item that cannot be judged fails, with the reason.
proc check {item body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $item 0 "could not be judged ($message)"
    }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach variable {CHECK_DEF CHECK_START_DEF CHECK_PIN_ORDER CHECK_SETTINGS} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "FAIL inputs: $variable is not given or not readable"
        exit 2
    }
}
if {[catch {source $::env(CHECK_SETTINGS)} message]} {
    puts "FAIL inputs: settings unreadable ($message)"
    exit 2
}

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$sram_master.lef

proc load_def {path} {
    global lef_files
    set db [odb::dbDatabase_create]
    foreach lef $lef_files {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $path]
    if {$chip eq "NULL" || $chip eq ""} {
        error "DEF $path unreadable"
    }
    return [$chip getBlock]
}

if {[catch {
    set block [load_def $::env(CHECK_DEF)]
    set start_block [load_def $::env(CHECK_START_DEF)]
} message]} {
    puts "FAIL inputs: $message"
    exit 2
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# Geometry shared by the items
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Region boxes, as the flow reports them
proc regions_of {block} {
    set core [$block getCoreArea]
    set columns {}
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend columns [list [$box xMin] [$box xMax]]
            lappend rows [list [$box yMin] [$box yMax]]
        }
    }
    set columns [lsort -unique -integer -index 0 $columns]
    set rows [lsort -unique -integer -index 0 $rows]
    set gaps {}
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
        if {[lindex $right 0] > [lindex $left 1]} {
            lappend gaps [list [lindex $left 1] [lindex $right 0]]
        }
    }
    set widest [lindex [lsort -integer -decreasing -index 1 \
        [lmap gap $gaps {list $gap [expr {[lindex $gap 1] - [lindex $gap 0]}]}]] 0 0]
    set south_top [lindex $rows 0 1]
    set north_bottom [lindex $rows end 0]
    set regions {}
    dict set regions centre_column [list [list [lindex $widest 0] [$core yMin] [lindex $widest 1] [$core yMax]]]
    dict set regions middle_channel [list \
        [list [$core xMin] $south_top [lindex $widest 0] $north_bottom] \
        [list [lindex $widest 1] $south_top [$core xMax] $north_bottom]]
    set channels {}
    foreach gap $gaps {
        if {$gap ne $widest} {
            lappend channels [list [lindex $gap 0] [$core yMin] [lindex $gap 1] $south_top]
            lappend channels [list [lindex $gap 0] $north_bottom [lindex $gap 1] [$core yMax]]
        }
    }
    dict set regions vertical_channels $channels
    return $regions
}

proc overlap_area {box boxes} {
    set area 0.0
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + double($width) * $height}]
        }
    }
    return $area
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
check outline {
    set width [$die dx]
    set height [$die dy]
    verdict outline [expr {$width == 2 * $height}] \
        [format "die %.3f x %.3f um, core %.3f x %.3f um" [um $width] [um $height] [um [$core dx]] [um [$core dy]]]
}

# ------------------------------------------------------------------------------
# Starting utilization, block-wide and by region
# ------------------------------------------------------------------------------
check starting_utilization {
    set cells 0.0
    set macro_area 0.0
    foreach inst [$start_block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set start_core [$start_block getCoreArea]
    set free [expr {double([$start_core dx]) * [$start_core dy] - $macro_area}]
    set use [expr {100.0 * $cells / $free}]
    verdict starting_utilization [expr {abs($use - $target_utilization) <= $utilization_tolerance}] \
        [format "%.1f%% (cells %.1f um2 over %.1f um2 free), target %.0f +- %.0f%%" \
            $use [expr {$cells / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] $target_utilization $utilization_tolerance]
}

foreach {label design} [list start $start_block placed $block] {
    check "region_utilization_$label" {
        set worst 0.0
        set details {}
        dict for {name boxes} [regions_of $design] {
            set area 0.0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
            }
            set cells 0.0
            foreach inst [$design getInsts] {
                if {![[$inst getMaster] isBlock]} {
                    set cells [expr {$cells + [overlap_area [$inst getBBox] $boxes]}]
                }
            }
            set use [expr {100.0 * $cells / $area}]
            set worst [expr {max($worst, $use)}]
            lappend details [format "%s %.1f%%" $name $use]
        }
        if {$label eq "start"} {
            verdict region_utilization_start [expr {$worst <= $region_ceiling}] \
                "[join $details {, }], ceiling $region_ceiling% at the start"
        } else {
            puts "NOTE region_utilization_placed: [join $details {, }], after repair"
        }
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
check halos {
    set missing {}
    set boxes {}
    foreach inst $macros {
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend missing [$inst getName]
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlap_area [$inst getBBox] $boxes] > 0} {
            incr intruders
        }
    }
    verdict halos [expr {[llength $missing] == 0 && $intruders == 0}] \
        "[llength $macros] macros, [llength $missing] without a halo, $intruders cells inside a halo"
}

check taps {
    set taps_by_row [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
        }
    }
    set reach [expr {$tap_reach * $dbu}]
    set far 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        lassign [$inst getLocation] x y
        set centre [expr {$x + [$master getWidth] / 2}]
        set near 0
        if {[dict exists $taps_by_row $y]} {
            foreach tap [dict get $taps_by_row $y] {
                if {abs($tap - $centre) <= $reach} {
                    set near 1
                    break
                }
            }
        }
        if {!$near} {
            incr far
        }
    }
    verdict taps [expr {$far == 0}] "$far cells farther than $tap_reach um from a tap in their row"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc pin_box {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

check pin_sides {
    set wrong {}
    set centre [dict get [regions_of $block] centre_column]
    lassign [lindex $centre 0] centre_x0 - centre_x1 -
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [pin_box $block $name]
        if {[string match pd_in* $name]} {
            set side west
            set placed [expr {[$box xMin] == [$die xMin]}]
            set layer_ok [expr {[[$box getTechLayer] getName] eq $bus_pin_layer}]
        } elseif {[string match pd_out* $name]} {
            set side east
            set placed [expr {[$box xMax] == [$die xMax]}]
            set layer_ok [expr {[[$box getTechLayer] getName] eq $bus_pin_layer}]
        } elseif {[string match out_* $name]} {
            set side south
            set placed [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $centre_x0 && [$box xMax] <= $centre_x1}]
            set layer_ok 1
        } elseif {[regexp {^(in_|scan_|pix_clk$|rst_n$)} $name]} {
            set side north
            set placed [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $centre_x0 && [$box xMax] <= $centre_x1}]
            set layer_ok 1
        } else {
            lappend wrong "$name (no side planned)"
            continue
        }
        if {!$placed || !$layer_ok} {
            lappend wrong "$name (not on the $side edge [expr {$layer_ok ? {} : {or not on the bus layer}}])"
        }
    }
    verdict pin_sides [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] == 0 ? "every port on its edge, pixel and scan pins above and below the centre column" : [join [lrange $wrong 0 9] {, }]}]
}

check pin_order {
    set problems {}
    set csv [open $::env(CHECK_PIN_ORDER)]
    set listed [dict create]
    while {[gets $csv line] >= 0} {
        if {[string match #* $line] || [string match port,* $line]} {
            continue
        }
        lassign [split $line ,] port bit edge layer x y
        dict set listed "$port\[$bit\]" [list $x $y]
    }
    close $csv
    foreach bus {pd_in pd_out} {
        set previous -1
        for {set i 0} {$i < 320} {incr i} {
            set box [pin_box $block "$bus\[$i\]"]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y <= $previous} {
                lappend problems "$bus\[$i\] not north of bit [expr {$i - 1}]"
            }
            set previous $y
            if {![dict exists $listed "$bus\[$i\]"]} {
                lappend problems "$bus\[$i\] missing from the pin order file"
            } elseif {abs([lindex [dict get $listed "$bus\[$i\]"] 1] - [um $y]) > 0.001} {
                lappend problems "$bus\[$i\] listed at another place"
            }
        }
    }
    verdict pin_order [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? "pd_in and pd_out ascend from bit 0 southmost, as the hand-off file lists" : [join [lrange $problems 0 5] {, }]}]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# A row may stand up to one M4 track pitch inside its core edge, so that
# the pins meet the tracks.
check macro_orientation {
    set problems {}
    set flush_limit [[[[$block getDataBase] getTech] findLayer M4] getPitch]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst $macros {
        set name [string map {\\ {}} [$inst getName]]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < $flush_limit} {
            set row north
            set allowed {MX R180}
        } elseif {[$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < $flush_limit} {
            set row south
            set allowed {R0 MY}
        } else {
            lappend problems "$name not flush with the north or south core edge"
            continue
        }
        if {$orient ni $allowed} {
            lappend problems "$name in the $row row is $orient"
        }
        if {[regexp $raw_bank_pattern $name] && [$box xMax] > $centre_x} {
            lappend problems "$name is a raw bank east of the centre"
        }
        if {[regexp $guide_bank_pattern $name] && [$box xMin] < $centre_x} {
            lappend problems "$name is a guide bank west of the centre"
        }

        # Pins sit on the west edge unmirrored and on the east edge when mirrored in x.
        set pins_east [expr {$orient in {MY R180}}]
        set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
        set gap [expr {$pins_east ? [$core xMax] - $edge : $edge - [$core xMin]}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMin] != [$box yMin]} {
                continue
            }
            set distance [expr {$pins_east ? [$other_box xMin] - $edge : $edge - [$other_box xMax]}]
            if {$distance >= 0 && $distance < $gap} {
                set gap $distance
            }
        }
        set reaches_edge [expr {$pins_east ? $edge + $gap == [$core xMax] : $edge - $gap == [$core xMin]}]
        if {$reaches_edge || $gap < $least_channel * $dbu} {
            lappend problems "$name has its pins toward [expr {$reaches_edge ? {the core edge} : [format {a gap of %.2f um} [um $gap]]}]"
        }
    }
    verdict macro_orientation [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? "[llength $macros] macros flush, north row flipped, every pin edge on a channel" : [join [lrange $problems 0 5] {, }]}]
}

# ------------------------------------------------------------------------------
# Phase-detect stages
# ------------------------------------------------------------------------------
# Stage 1 in the west-most channel, stage 2 in the centre column, stage 3 in
# the east-most channel.
check bus_stages {
    set regions [regions_of $block]
    set channels [lsort -integer -index 0 [dict get $regions vertical_channels]]
    set areas [list [lindex $channels 0] [lindex [dict get $regions centre_column] 0] [lindex $channels end]]
    set problems {}
    set counts {}
    foreach stage $pd_stage_registers area $areas label {{west-most channel} {centre column} {east-most channel}} {
        lassign $area x0 - x1 -
        set count 0
        set outside 0
        foreach inst [$block getInsts] {
            if {[string match "$stage\\\[*" [string map {\\ {}} [$inst getName]]]} {
                incr count
                set box [$inst getBBox]
                if {[$box xMin] < $x0 || [$box xMax] > $x1} {
                    incr outside
                }
            }
        }
        if {$count != 320 || $outside > 0} {
            lappend problems "$stage: $count registers, $outside outside the $label"
        }
        lappend counts "$stage in the $label"
    }
    verdict bus_stages [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? [join $counts {, }] : [join $problems {, }]}]
}

# No logic cell but a stage's own registers stands in a stage's strip. Taps
# and fillers may.
check bus_strips {
    set problems {}
    set counts {}
    foreach stage $pd_stage_registers {
        set region [$block findRegion $stage]
        if {$region eq "NULL"} {
            lappend problems "$stage: no region"
            continue
        }
        set intruders {}
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
                        || [string match "$stage\\\[*" [string map {\\ {}} [$inst getName]]]} {
                    continue
                }
                set cell [$inst getBBox]
                if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]
                        && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
                    lappend intruders [$inst getName]
                }
            }
        }
        if {[llength $intruders]} {
            lappend problems "$stage: [llength $intruders] other cells in its strip, [join [lrange $intruders 0 4] {, }]"
        }
        lappend counts "$stage strip holds its registers alone"
    }
    verdict bus_strips [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? [join $counts {, }] : [join $problems {, }]}]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A chain is followed from its scan_in port through buffers and inverters to
# the scan input of each flop, and from the flop's output on to the next.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc chain_loads {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

check scan_chains {
    set problems {}
    set visited [dict create]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "scan_in\[$chain\] missing"
            continue
        }
        set net [$port getNet]
        set length 0
        while 1 {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} {
                lappend problems "chain $chain forks or stops after $length flops"
                break
            }
            lassign [lindex $loads 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chain\]"} {
                    lappend problems "chain $chain ends at $item"
                }
                break
            }
            if {[dict exists $visited $item]} {
                lappend problems "chain $chain meets a flop twice"
                break
            }
            dict set visited $item 1
            incr length
            set net [[$item findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend problems "chain $chain stops at an open output"
                break
            }
        }
        lappend lengths $length
    }
    set flops 0
    set outside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            incr flops
            if {![dict exists $visited $inst]} {
                incr outside
            }
        } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
            incr outside
        }
    }
    if {$scan_chain_count != $chain_count} {
        lappend problems "the flow's settings ask for $scan_chain_count chains"
    }
    if {$outside > 0} {
        lappend problems "$outside registers outside the chains"
    }
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
    if {$spread > 1} {
        lappend problems "lengths differ by $spread"
    }
    verdict scan_chains [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? "$chain_count chains, $flops flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : [join [lrange $problems 0 5] {, }]}]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
check routing_layers {
    set tech [[$block getDataBase] getTech]
    set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
    set problems {}
    foreach {label layers} [list signal $signal_layers clock $clock_layers] {
        foreach layer $layers {
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level < 1 || $level > $top_level} {
                lappend problems "$label layer $layer in the settings"
            }
        }
    }
    if {$top_layer ne $top_signal_layer} {
        lappend problems "settings name $top_layer as the top layer"
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set supply_pins 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                    lappend problems "[$net getName] wire on [$layer getName]"
                }
            }
        }
    }
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $top_signal_layer} {
                        incr supply_pins
                    }
                }
            }
        }
    }
    if {$supply_pins == 0} {
        lappend problems "no supply pins on $top_signal_layer"
    }
    verdict routing_layers [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? "signals [join $signal_layers -], clocks [join $clock_layers -], $supply_pins supply pins on $top_signal_layer, nothing above it" : [join [lsort -unique [lrange $problems 0 5]] {, }]}]
}

puts [expr {$failures == 0 ? "floorplan check: all items passed" : "floorplan check: $failures items failed"}]
exit [expr {$failures == 0 ? 0 : 1}]
