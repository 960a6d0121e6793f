# ==============================================================================
# eco_repair.tcl
# Repair, fill and figures of the white-level ECO
# ==============================================================================

source [file join [file dirname [info script]] eco_common.tcl]
set start_time [clock seconds]
source $::env(FLOW_RESULTS)/eco_start.tcl
source $::env(FLOW_RESULTS)/eco_removed.tcl
time_with_parasitics $::env(FLOW_RESULTS)/6_1_eco_edits.spef
puts [format "ECO edits routed: worst setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
set eco_report [open $::env(FLOW_REPORTS)/eco_changes.txt w]
set drc_report $::env(FLOW_REPORTS)/eco_repair_drc.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Rounds as in the release's own ECO: setup and hold where they miss their
# margins, first on the router's extraction, last on sign-off's. Slew and
# capacitance are repaired to their limits only, since a margin there would
# have repair buffer released nets that the router merely moved.
# Every start cell keeps its master and place, so repair may only size new
# cells and add buffers. The cells are locked as well, because repair
# otherwise moves neighbours aside to make room for a buffer.
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc repair_round {label setup_margin hold_margin hold_setup_margin} {
    global start_cells
    set before [net_signatures]
    global_route -start_incremental
    repair_design
    if {[worst_slack -max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[worst_slack -min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
    }

    # Repair cannot buffer a pin of a start cell that it must not touch. The
    # endpoints that it leaves get one buffer in front of the pin, with the
    # start cells free for that step alone, since it changes no cell.
    if {[worst_slack -min] < $hold_margin} {
        foreach name [dict keys $start_cells] {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst ne "NULL"} {
                $inst setDoNotTouch 0
            }
        }
        set mends [mend_hold_endpoints $hold_margin]
        foreach name [dict keys $start_cells] {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst ne "NULL"} {
                $inst setDoNotTouch 1
            }
        }
        puts "ECO $label: [llength $mends] hold endpoints mended"
    }
    legalize_new_cells
    set touched [unroute_touched_nets $before]
    puts "ECO $label: [llength $touched] nets touched"
    global_route -end_incremental
    if {![llength $touched]} {
        return 0
    }
    set violations [route_touched_nets]
    for {set pass 1} {$violations && $pass <= 3} {incr pass} {
        set violations [route_touched_nets]
    }
    return [llength $touched]
}

if {[worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin} {
    if {[repair_round "round 1" $eco_setup_margin $eco_hold_margin $eco_setup_margin]} {
        extract_routed_parasitics $::env(FLOW_RESULTS)/launceston.final.spef
    }
}
extract_like_signoff $::env(FLOW_RESULTS)/launceston.final.spef
puts [format "ECO sign-off round: worst setup %.1f ps, hold %.1f ps before" [worst_slack -max] [worst_slack -min]]
if {[worst_slack -max] < $eco_signoff_setup_margin || [worst_slack -min] < $eco_last_hold_margin} {
    if {[repair_round "sign-off round" $eco_signoff_setup_margin $eco_last_hold_margin \
            $eco_last_setup_margin]} {
        extract_like_signoff $::env(FLOW_RESULTS)/launceston.final.spef
    }
}
puts [format "ECO: worst setup %.1f ps, hold %.1f ps on sign-off's extraction" [worst_slack -max] [worst_slack -min]]

# ------------------------------------------------------------------------------
# Fill and the final views
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
check_antennas -report_file $::env(FLOW_REPORTS)/eco_antenna.rpt
filler_placement $filler_cells
global_connect
check_placement
write_db $::env(FLOW_RESULTS)/6_final.odb
write_def $::env(FLOW_RESULTS)/launceston.final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $::env(FLOW_RESULTS)/launceston.final.v

# ------------------------------------------------------------------------------
# Changes against the start
# ------------------------------------------------------------------------------
set final_cells [cell_table]
set added_file [open $::env(FLOW_RESULTS)/eco_cells.txt w]
set added 0
set resized 0
set moved_cells 0
dict for {name entry} $final_cells {
    if {[regexp {^FILLER} [lindex $entry 0]]} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        incr added
        puts $eco_report "added $name [lindex $entry 0]"
        puts $added_file $name
        continue
    }
    set start [dict get $start_cells $name]
    if {[lindex $start 0] ne [lindex $entry 0]} {
        incr resized
        puts $eco_report "resized $name [lindex $start 0] -> [lindex $entry 0]"
    }
    if {[lrange $start 1 2] ne [lrange $entry 1 2]} {
        incr moved_cells
        puts $eco_report "moved $name"
    }
}
foreach entry $removed {
    puts $eco_report "removed [join $entry]"
}

# Clock arrival of the new registers beside the register whose leaf they share
foreach name $new_flop_names {
    set sibling [dict get $clock_siblings $name]
    if {$sibling eq ""} {
        puts $eco_report [format "arrival SS %s %.1f ps, no register on its leaf" $name \
            [clock_arrival [get_pins $name/CLK] slow]]
        continue
    }
    puts $eco_report [format "arrival SS %s %.1f ps, %s %.1f ps" $name \
        [clock_arrival [get_pins $name/CLK] slow] $sibling [clock_arrival [get_pins $sibling/CLK] slow]]
}
close $eco_report
close $added_file
puts "ECO figures: cells added $added, removed [llength $removed], resized $resized, moved $moved_cells,\
    nets unrouted for the edits and repairs [dict size $rerouted]"

report_stage_figures "eco"
report_clock_spread
report_worst_paths
puts "ECO run time: [expr {[clock seconds] - $start_time}] s"
