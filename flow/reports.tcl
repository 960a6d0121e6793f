# ==============================================================================
# reports.tcl
# Figures of a layout stage for the run records
# ==============================================================================

# Slack by scene
proc report_scene_slack {} {
    puts [format "%-12s %-6s %12s %12s %12s %12s" scene mode setup_ps setup_tns_ps hold_ps hold_tns_ps]
    foreach mode [get_modes] {
        foreach scene [get_scenes -modes [get_name $mode]] {
            set name [get_name $scene]
            puts [format "%-12s %-6s %12.1f %12.1f %12.1f %12.1f" $name [get_name $mode] \
                [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
                [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
        }
    }
}

# Cell counts
# Logic cells leave out taps, fillers and macros. Buffers and inverters are
# counted apart, those of the clock tree among them.
proc report_cell_counts {} {
    global sram_master
    set block [ord::get_db_block]
    set counts [dict create logic 0 buffers 0 inverters 0 clock_buffers 0 slvt 0 taps 0 fillers 0 macros 0]
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        switch [$master getType] {
            CORE_WELLTAP {
                dict incr counts taps
                continue
            }
            CORE_SPACER {
                dict incr counts fillers
                continue
            }
        }
        dict incr counts logic
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match BUF* $name]} {
            dict incr counts buffers
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                dict incr counts clock_buffers
            }
        } elseif {[string match INV* $name]} {
            dict incr counts inverters
        }
        if {[string match *_ASAP7_75t_SL $name]} {
            dict incr counts slvt
        }
    }
    dict for {key value} $counts {
        puts [format "%-14s %8d" $key $value]
    }
    puts [format "%-14s %8.1f" logic_area_um2 $area]
    puts [format "slvt share: %.1f%% of logic cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]
}

# Router violations
# Each marker of the router's report opens with its type.
proc count_router_violations {path} {
    set count 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# Scan enable tree
# The buffers that the scan stage built by location, found from the port.
proc count_scan_enable_buffers {} {
    set block [ord::get_db_block]
    set count 0
    set frontier [list [[$block findBTerm scan_en] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    incr count
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    return $count
}

# Stage figures
proc report_stage_figures {stage} {
    puts "==== $stage figures"
    report_scene_slack
    report_cell_counts
    puts [format "%-14s %8d" scan_enable [count_scan_enable_buffers]]
    report_design_area
}

# Worst path of each class
# Setup at the slow corner and hold at the fast one, in the functional mode.
source [file join [file dirname [info script]] path_classes.tcl]
proc report_worst_paths {} {
    global timing_corners
    foreach {side scene} [list max [lindex $timing_corners 0] min [lindex $timing_corners end]] {
        puts "==== path classes $side $scene"
        report_path_classes $side $scene
    }
    report_checks -path_delay max -scenes [lindex $timing_corners 0] -format full_clock_expanded -digits 1 \
        -fields {slew cap fanout} -group_path_count 3
}
