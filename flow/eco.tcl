# ==============================================================================
# eco.tcl
# Last setup and hold repair on the routed design
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
read_constraints
hook before_repair
set block [ord::get_db_block]

# Parasitics
# The routing stage's own extraction of the routed design. Reading it leaves
# the wires as they are.
source [file join [file dirname [info script]] extract.tcl]
set spef $::env(FLOW_ROUTED_SPEF)
puts "parasitics from $spef"
time_with_parasitics $spef

puts "==== before the ECO"
report_scene_slack

# Thresholds
# The ECO repairs only the ends that miss their margins, so it may swap
# thresholds again, within the room that the SLVT trim on global routes left
# under the cap.
set_opt_config -keep_sizing_vt 0

# Nothing to fix
# With setup and hold met at every scene, the routed design passes on
# unchanged.
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin} {
    puts [format "ECO: nothing to fix, worst setup %.1f ps and hold %.1f ps; the routed design passes unchanged" \
        $setup_worst $hold_worst]
    file copy -force $::env(FLOW_DB_IN) $::env(FLOW_RESULTS)/6_final.odb
    file copy -force $::env(FLOW_RESULTS)/launceston.routed.def $::env(FLOW_RESULTS)/launceston.final.def
    file copy -force $::env(FLOW_RESULTS)/launceston.routed.v $::env(FLOW_RESULTS)/launceston.final.v
    file copy -force $spef $::env(FLOW_RESULTS)/launceston.final.spef
    report_stage_figures "eco"
    exit
}

# Net signatures
# A net's signature holds its pins with their cells' masters and places. A
# net whose signature changes in the ECO loses its wires and is routed again.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Detoured nets
# A net on a failing path whose wire runs far beyond the span of its pins
# went round crowded tracks. It loses its wire, so that the router takes it
# again among the wires that now stand.
proc detoured_nets {} {
    global eco_detour_ratio eco_detour_length eco_setup_margin
    set block [ord::get_db_block]
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                continue
            }
            set length [ord::dbu_to_microns [[$net getWire] getLength]]
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] - x y
                lappend xs $x
                lappend ys $y
            }
            set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
            if {$length > $eco_detour_length && $length > $eco_detour_ratio * $span} {
                dict set found [$net getName] [format "%.1f um over a span of %.1f um" $length $span]
            }
        }
    }
    return $found
}

# Edit bookkeeping
# Only new and resized cells move in legalizing, the rest are locked. A net
# whose signature changed loses its wire and is routed again.
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc legalize_new_cells {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc unroute_touched_nets {before} {
    set block [ord::get_db_block]
    set touched 0
    dict for {name pins} [net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    return $touched
}

proc route_touched_nets {} {
    global signal_layers top_layer drc_report
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer $top_layer \
        -output_drc $drc_report -verbose 1
    set violations [count_router_violations $drc_report]
    puts "router violations: $violations"
    return $violations
}

# Rounds
# Each round reroutes the detoured nets of failing paths, repairs slew,
# setup and hold only where they miss their margins, routes the touched nets
# and extracts again. The rounds end once the margins are met, or when a
# round gains nothing.
remove_fillers
set drc_report $::env(FLOW_REPORTS)/6_eco_drc.rpt
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set before [net_signatures]
    set masters [cell_masters]

    # Edits
    global_route -start_incremental
    dict for {name length} [detoured_nets] {
        puts "ECO round $round: rerouting $name, $length"
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    repair_design -slew_margin $slew_margin
    if {[worst_slack -max] < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {[worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    legalize_new_cells $masters
    puts "ECO round $round: [unroute_touched_nets $before] nets touched"
    global_route -end_incremental

    # Route
    route_touched_nets
    extract_routed_parasitics $::env(FLOW_RESULTS)/launceston.final.spef

    set setup_before $setup_worst
    set hold_before $hold_worst
    set setup_worst [worst_slack -max]
    set hold_worst [worst_slack -min]
    puts [format "ECO round %d: worst setup %.1f ps, hold %.1f ps" $round $setup_worst $hold_worst]
    if {($setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin)
            || ($setup_worst <= $setup_before && $hold_worst <= $hold_before)} {
        break
    }
}

# Slew and hold on sign-off's extraction
# The rounds above time on the router's own extraction, which reads hold at
# FF up to 7.1 ps better than sign-off's. The last round repairs slew, then
# setup and hold where they miss their margins, on sign-off's extraction,
# so that only the few pins that it reads short get new cells.
extract_like_signoff $::env(FLOW_RESULTS)/launceston.final.spef
for {set round 1} {$round <= $eco_signoff_rounds} {incr round} {
    puts [format "ECO sign-off round %d: worst setup %.1f ps, hold %.1f ps before" \
        $round [worst_slack -max] [worst_slack -min]]
    set before [net_signatures]
    set masters [cell_masters]
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    if {[worst_slack -max] < $eco_signoff_setup_margin} {
        repair_timing -setup -setup_margin $eco_signoff_setup_margin
    }
    if {[worst_slack -min] < $eco_signoff_hold_margin} {
        repair_timing -hold -hold_margin $eco_signoff_hold_margin -setup_margin $eco_signoff_setup_margin
    }
    legalize_new_cells $masters
    set touched [unroute_touched_nets $before]
    puts "ECO sign-off round $round: $touched nets touched"
    global_route -end_incremental
    if {!$touched} {
        break
    }
    # The router takes the marked spots again until they are clean.
    set violations [route_touched_nets]
    for {set pass 1} {$violations && $pass <= 3} {incr pass} {
        set violations [route_touched_nets]
    }
    extract_like_signoff $::env(FLOW_RESULTS)/launceston.final.spef
}
puts [format "ECO: worst setup %.1f ps, hold %.1f ps on sign-off's extraction" [worst_slack -max] [worst_slack -min]]

# Fill and the final views
check_antennas -report_file $::env(FLOW_REPORTS)/6_eco_antenna.rpt
filler_placement $filler_cells
global_connect
check_placement
write_db $::env(FLOW_RESULTS)/6_final.odb
write_def $::env(FLOW_RESULTS)/launceston.final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $::env(FLOW_RESULTS)/launceston.final.v

# Reports
report_stage_figures "eco"
report_clock_spread
report_worst_paths
