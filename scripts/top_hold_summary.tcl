# ==============================================================================
# top_hold_summary.tcl
# Internal hold in the top against the block alone
# ==============================================================================
#
# tclsh scripts/top_hold_summary.tcl DIR MODE..., reading DIR/MODE_alone and
# DIR/MODE_top figures.txt of each mode. Exit 1 when the top's worst internal
# hold is negative, and 2 when the figures are missing or can't be read.

proc give_up {message} {
    puts "top_hold: $message"
    exit 2
}

proc read_figures {file} {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
    set channel [open $file r]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set figures [dict create paths {}]
    foreach line $lines {
        if {[regexp {^path (-?[0-9.]+) (\S+) (\S+)$} $line -> slack start end]} {
            dict lappend figures paths [list $slack $start $end]
        } elseif {[regexp {^(mode|setting|netlist|spef) (\S+)$} $line -> key value]
                || [regexp {^(cells|endpoints) (\d+)$} $line -> key value]
                || [regexp {^(unannotated) (\d+ \d+)$} $line -> key value]} {
            dict set figures $key $value
        } else {
            give_up "$file: unparsed line '$line'"
        }
    }
    foreach key {mode setting netlist spef unannotated cells endpoints} {
        if {![dict exists $figures $key]} {
            give_up "$file gives no $key"
        }
    }
    if {[llength [dict get $figures paths]] == 0
            || [llength [dict get $figures paths]] != [dict get $figures endpoints]} {
        give_up "$file lists [llength [dict get $figures paths]] paths for [dict get $figures endpoints] endpoints"
    }
    return $figures
}

lassign $argv directory
set modes [lrange $argv 1 end]
if {$directory eq "" || [llength $modes] == 0} {
    give_up "usage: tclsh top_hold_summary.tcl DIR MODE..."
}

set status 0
set verdicts {}
foreach mode $modes {
    set alone [read_figures $directory/${mode}_alone/figures.txt]
    set top   [read_figures $directory/${mode}_top/figures.txt]

    # Same block in both
    foreach key {mode netlist spef cells endpoints unannotated} {
        if {[dict get $alone $key] ne [dict get $top $key]} {
            give_up "$mode: $key differs, alone '[dict get $alone $key]', top '[dict get $top $key]'"
        }
    }
    if {[dict get $alone setting] ne "alone" || [dict get $top setting] ne "top"} {
        give_up "$mode: the settings are '[dict get $alone setting]' and '[dict get $top setting]'"
    }

    # Slack of each endpoint
    set alone_slack [dict create]
    foreach path [dict get $alone paths] {
        lassign $path slack start end
        dict set alone_slack $end $slack
    }
    set worst_change ""
    foreach path [dict get $top paths] {
        lassign $path slack start end
        if {![dict exists $alone_slack $end]} {
            give_up "$mode: endpoint $end is timed in the top only"
        }
        set change [expr {$slack - [dict get $alone_slack $end]}]
        if {$worst_change eq "" || $change < [lindex $worst_change 0]} {
            set worst_change [list $change $end]
        }
    }

    # Worst paths in the top
    puts "top_hold $mode: worst internal hold paths in the top, ps"
    puts [format "  %8s  %8s  %s" Top Alone Endpoint]
    foreach path [lrange [dict get $top paths] 0 9] {
        lassign $path slack start end
        puts [format "  %8.3f  %8.3f  %s" $slack [dict get $alone_slack $end] $end]
    }
    puts [format "top_hold %s: %d endpoints, worst change from the block alone %.3f ps (%s)" \
        $mode [dict get $top endpoints] {*}$worst_change]

    set top_worst   [lindex [dict get $top paths] 0 0]
    set alone_worst [lindex [dict get $alone paths] 0 0]
    lappend verdicts [format "top hold %s: worst internal hold in top %.3f ps, block alone %.3f ps, difference %.3f ps" \
        $mode $top_worst $alone_worst [expr {$top_worst - $alone_worst}]]
    if {$top_worst < 0} {
        lappend verdicts "FAIL $mode: internal hold in the top is negative"
        set status 1
    }
}
puts [join $verdicts "\n"]
exit $status
