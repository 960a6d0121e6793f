# ==============================================================================
# hold_mend.tcl
# Hold endpoints that timing repair leaves
# ==============================================================================
# repair_timing -hold can stop with endpoints still short of its margin: on
# global routes the rows are packed where the fixes want their cells, and
# making room there costs setup. Each such endpoint gets one buffer in front of its
# pin alone, at its own cell, so that no other load of the net sees the
# delay, and the legalizer then makes room. A pin whose setup slack is
# smaller than the room that a buffer takes is left and reported.

# Buffers each endpoint below the margin, from the worst, among up to 500
# paths; returns {buffer x y pin} for each.
proc mend_hold_endpoints {margin} {
    global mend_master mend_setup_room
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set seen [dict create]
    set mends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
        set pin [$path_end pin]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set hold [get_property $path_end slack]
        set setup [get_property $pin slack_max]
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || $setup < $mend_setup_room} {
            puts [format "hold mend: %s left at %.1f ps, setup slack %.1f ps" $name $hold $setup]
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer -buffer_cell $mend_master -load_pins $pin \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name hold_mend -net_name hold_mend
        set buffer NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set buffer [$other getInst]
            }
        }
        if {$buffer eq "NULL"} {
            error "hold mend: no buffer drives $name after insert_buffer"
        }
        puts [format "hold mend: %s at %.1f ps, setup slack %.1f ps, buffered by %s" \
            $name $hold $setup [$buffer getName]]
        lappend mends [list [$buffer getName] $x $y $name]
    }
    return $mends
}

# After legalizing: reports how far each buffer moved from its pin's cell.
# Returns the number of buffers.
proc report_mends {mends} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set farthest 0.0
    foreach mend $mends {
        lassign $mend name x y pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "hold mend: buffer $name is missing"
        }
        lassign [$inst getLocation] bx by
        set moved [expr {(abs($bx - $x) + abs($by - $y)) / double($units)}]
        set farthest [expr {max($farthest, $moved)}]
    }
    puts [format "hold mend: %d buffers, the farthest %.1f um from its pin's cell" [llength $mends] $farthest]
    return [llength $mends]
}
