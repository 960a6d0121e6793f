# ==============================================================================
# threshold.tcl
# SLVT share held under the specification's cap
# ==============================================================================

# SLVT trim
# Setup repair swaps cells to SLVT on paths that need only part of the time
# they gain, and on global routes it took the share of logic cells from 13%
# to 26%, over the cap of 25%. The SLVT cells whose paths keep the most slack
# go back to LVT until the share is at the goal, each only where its worst
# path keeps more than the floor, and repair then restores the margin by
# sizing alone.
proc logic_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        lappend found $inst
    }
    return $found
}

proc slvt_share {} {
    set logic [logic_instances]
    set slvt [llength [lsearch -all -inline [lmap inst $logic {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
    return [list $slvt [llength $logic]]
}

proc trim_slvt {goal floor} {
    lassign [slvt_share] slvt logic
    set excess [expr {$slvt - int(floor($goal * $logic / 100.0))}]
    puts [format "slvt trim: %d of %d logic cells, %.1f%%, goal %.1f%%" $slvt $logic \
        [expr {100.0 * $slvt / $logic}] $goal]
    if {$excess <= 0} {
        return 0
    }
    set candidates {}
    foreach inst [logic_instances] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name]} {
            continue
        }
        set slack inf
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]]
                set pin_slack [get_property $pin slack_max]
                if {[string is double -strict $pin_slack]} {
                    set slack [expr {min($slack, $pin_slack)}]
                }
            }
        }
        if {$slack > $floor} {
            lappend candidates [list $slack [$inst getName] [string range $name 0 end-2]L]
        }
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        if {$swapped >= $excess} {
            break
        }
        lassign $candidate slack inst master
        if {![replace_cell $inst $master]} {
            error "slvt trim: $inst did not take $master"
        }
        incr swapped
    }
    lassign [slvt_share] slvt logic
    puts [format "slvt trim: %d cells to LVT, %d candidates over %.1f ps of slack, now %.1f%%" \
        $swapped [llength $candidates] $floor [expr {100.0 * $slvt / $logic}]]
    return $swapped
}
