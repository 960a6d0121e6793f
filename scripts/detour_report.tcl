# ==============================================================================
# detour_report.tcl
# Detoured nets on near-critical paths of the detailed route
# ==============================================================================
# Times the routed design (before the ECO) on the router's own extraction and
# lists every net on a setup path within DETOUR_SLACK ps of failing whose
# wire is longer than DETOUR_LENGTH um and more than DETOUR_RATIO times the
# half-perimeter of its pins. The last line gives the count and the worst
# setup slack at the slow corner.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]
set ::clock_tree_built 1
read_constraints
time_with_parasitics $::env(FLOW_ROUTED_SPEF)

set slack_bound $::env(DETOUR_SLACK)
set length_bound $::env(DETOUR_LENGTH)
set ratio_bound $::env(DETOUR_RATIO)
set block [ord::get_db_block]
set found [dict create]
set paths 0
foreach path_end [find_timing_paths -path_delay max -slack_max $slack_bound -group_path_count 100000 -endpoint_path_count 1] {
    incr paths
    set slack [get_property $path_end slack]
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
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] - x y
            lappend xs $x
            lappend ys $y
        }
        set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {$length > $length_bound && $length > $ratio_bound * $span} {
            dict set found [$net getName] [format "%.1f um over a span of %.1f um, path slack %.1f ps" \
                $length $span $slack]
        }
    }
}
dict for {name text} $found {
    puts "detour: $name $text"
}
puts [format "detour summary: %d paths within %.1f ps of failing, %d detoured nets (over %.0f um and %.1f times the span); worst setup %.1f ps" \
    $paths $slack_bound [dict size $found] $length_bound $ratio_bound [worst_slack -max]]
