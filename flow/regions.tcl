# ==============================================================================
# regions.tcl
# Utilization of the block and of its floorplan regions
# ==============================================================================

# Region boxes
# The regions follow from the placed SRAMs: the widest gap between macro
# columns is the centre column, the narrower gaps are the vertical channels,
# and the gap between the macro rows is the middle channel.
proc floorplan_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set columns {}
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
        lappend rows [list [$box yMin] [$box yMax]]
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
        if {$gap eq $widest} {
            continue
        }
        lappend channels [list [lindex $gap 0] [$core yMin] [lindex $gap 1] $south_top]
        lappend channels [list [lindex $gap 0] $north_bottom [lindex $gap 1] [$core yMax]]
    }
    dict set regions vertical_channels $channels
    return $regions
}

# Channel columns
# The narrow gaps between macro columns, west to east, over the core height.
proc floorplan_channel_columns {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set columns {}
    dict for {name boxes} [floorplan_regions] {
        if {$name eq "vertical_channels"} {
            foreach box $boxes {
                lappend columns [list [lindex $box 0] [$core yMin] [lindex $box 2] [$core yMax]]
            }
        }
    }
    return [lsort -unique -integer -index 0 $columns]
}

# Standard-cell area in boxes
# A cell counts with the part of its outline that lies in the boxes.
proc cell_area_in {boxes} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set width [expr {min([$cell xMax], $x1) - max([$cell xMin], $x0)}]
            set height [expr {min([$cell yMax], $y1) - max([$cell yMin], $y0)}]
            if {$width > 0 && $height > 0} {
                set area [expr {$area + double($width) * $height}]
            }
        }
    }
    return $area
}

proc box_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
}

# Starting utilization
# Standard cells with taps over the core less the macros.
proc report_starting_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set free [expr {$core_area - $macros}]
    puts [format "starting utilization: cells %.1f um2, core %.1f um2, macros %.1f um2, free %.1f um2, %.1f%%" \
        $cells $core_area $macros $free [expr {100.0 * $cells / $free}]]

    # Core for the goal
    # Twice as wide as tall, in whole rows, with these cells at the goal.
    global utilization_goal
    set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set height [expr {sqrt(($macros + $cells / $utilization_goal) / 2.0)}]
    set rows [expr {round($height / $row_height)}]
    set height [expr {$rows * $row_height}]
    puts [format "core for %.0f%%: %.3f x %.3f um, %d rows, %.1f%% with these cells" \
        [expr {100.0 * $utilization_goal}] [expr {2 * $height}] $height $rows \
        [expr {100.0 * $cells / (2 * $height * $height - $macros)}]]
}

# Region utilization
proc report_region_utilization {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set scale [expr {1.0 / $dbu / $dbu}]
    puts [format "%-18s %10s %10s %8s" region area_um2 cells_um2 use]
    dict for {name boxes} [floorplan_regions] {
        set area [expr {[box_area $boxes] * $scale}]
        set cells [expr {[cell_area_in $boxes] * $scale}]
        puts [format "%-18s %10.1f %10.1f %7.1f%%" $name $area $cells [expr {100.0 * $cells / $area}]]
    }
}
