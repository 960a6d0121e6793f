# ==============================================================================
# check_flow.tcl
# Routed block's reports against the CI rules
# ==============================================================================
#
# tclsh scripts/check_flow.tcl PENDING ROUTER_LOGS REPORT_LOG..
# Each report log is one session of flow_reports.tcl. ROUTER_LOGS lists the
# logs of the stages that route, in their order.

set design launceston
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

proc read_lines {path} {
    set file [open $path r]
    set lines [split [read $file] "\n"]
    close $file
    return $lines
}

if {[llength $argv] < 3} {
    puts "FAIL inputs: usage check_flow.tcl PENDING ROUTER_LOGS REPORT_LOG.."
    exit 2
}
lassign $argv pending_file router_logs
set report_logs [lrange $argv 2 end]
foreach path [concat [list $pending_file] $router_logs $report_logs] {
    if {![file readable $path]} {
        puts "FAIL inputs: $path is not readable"
        exit 2
    }
}

# ------------------------------------------------------------------------------
# Pending rows
# ------------------------------------------------------------------------------
# A row's key is NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM.
set pending {}
foreach line [read_lines $pending_file] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set parts [split [lindex $line 0] :]
    if {[llength $parts] >= 2} {
        lappend pending [list [lindex $parts 0] [lindex $parts 1] [join [lrange $parts 2 end] :]]
    }
}

# ITEM is a glob here, so that one row of any rule covers router markers.
proc pending_covers {check item} {
    global pending design
    foreach row $pending {
        lassign $row name row_check row_item
        if {[string match $name $design] && $row_check eq $check
            && ($row_item eq "" || [string match $row_item $item] || [string match $item $row_item])} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Report sessions
# ------------------------------------------------------------------------------
set facts [dict create]
set unmatched {}
set setup_warnings {}
set sessions {}
foreach path $report_logs {
    set section ""
    set ended 0
    foreach line [read_lines $path] {
        if {[regexp {^==== (constraints|setup checks) (\S+) (begin|end)$} $line -> what mode edge]} {
            set section [expr {$edge eq "begin" ? $what : ""}]
            if {$what eq "setup checks" && $edge eq "end"} {
                set ended 1
                lappend sessions $mode
            }
            continue
        }
        if {[regexp {^fact (\S+) (.*)$} $line -> name value]} {
            dict lappend facts $name $value
            continue
        }
        if {$section eq "constraints" && [regexp {^\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)} $line]} {
            lappend unmatched "$mode: $line"
        }
        if {$section eq "setup checks" && [regexp {^Warning: There (is|are) \d+ } $line]} {
            lappend setup_warnings "$mode: $line"
        }
    }
    if {!$ended} {
        verdict session 0 "$path ends before its setup checks"
    }
}

proc fact_value {name} {
    global facts
    if {![dict exists $facts $name]} {
        return ""
    }
    return [lindex [dict get $facts $name] end]
}

# ------------------------------------------------------------------------------
# Items that nothing excuses
# ------------------------------------------------------------------------------
verdict constraints [expr {[llength $sessions] > 0 && [llength $unmatched] == 0}] \
    [expr {[llength $unmatched] ? [join [lrange $unmatched 0 4] "; "] : "every constraint matches, in [join $sessions {, }]"}]

verdict constrained [expr {[llength $sessions] > 0 && [llength $setup_warnings] == 0}] \
    [expr {[llength $setup_warnings] ? [join $setup_warnings "; "] : "no unconstrained endpoint, in [join $sessions {, }]"}]

foreach {item name what} {
    placement placement_errors        "failed placement checks"
    macros    illegal_macros          "illegal macros"
    supply    unconnected_supply_pins "unconnected supply pins"
    unrouted  unrouted_nets           "unrouted signal nets"
} {
    set value [fact_value $name]
    if {$value eq ""} {
        verdict $item 0 "no report gives $what"
    } else {
        verdict $item [expr {$value == 0}] "$value $what"
    }
}

set broken {}
set judged 0
if {[dict exists $facts supply_net_pieces]} {
    foreach entry [dict get $facts supply_net_pieces] {
        incr judged
        if {[lindex $entry 1]} {
            lappend broken [lindex $entry 0]
        }
    }
}
if {$judged != 2} {
    verdict supply_nets 0 "the power grid check ran on $judged of 2 nets"
} else {
    verdict supply_nets [expr {[llength $broken] == 0}] \
        [expr {[llength $broken] ? "not in one piece: [join $broken {, }]" : "VDD and VSS each in one piece"}]
}

# ------------------------------------------------------------------------------
# Router violations
# ------------------------------------------------------------------------------
# The last count in the routing stage's log stands, whether the stage's own
# summary or the router's pass report gives it. Markers are excused only by a
# pending row of the routing check.
set violations ""
foreach router_log $router_logs {
    foreach line [read_lines $router_log] {
        if {[regexp {^router violations: (\d+)} $line -> count]
            || [regexp {Number of violations = (\d+)} $line -> count]} {
            set violations $count
        }
    }
}
if {$violations eq ""} {
    verdict router_drc 0 "no routing log gives a violation count"
} elseif {$violations == 0} {
    verdict router_drc 1 "0 violations"
} else {
    set excused [pending_covers routing rules/*]
    verdict router_drc $excused "$violations violations[expr {$excused ? ", listed in pending" : ""}]"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
foreach {fact kind} {setup_slack_ps setup hold_slack_ps hold} {
    if {![dict exists $facts $fact]} {
        verdict $kind 0 "no report gives $kind slack"
        continue
    }
    foreach entry [dict get $facts $fact] {
        lassign $entry mode corner slack
        set item $kind/$mode/$corner
        if {![string is double -strict $slack]} {
            verdict $item 0 "slack '$slack' is not a number"
        } elseif {$slack >= 0} {
            verdict $item 1 "$slack ps"
        } else {
            set excused [pending_covers slack $item]
            verdict $item $excused "$slack ps[expr {$excused ? ", listed in pending" : ""}]"
        }
    }
}

if {$failures} {
    puts "check-flow: $failures items failed"
    exit 1
}
puts "check-flow: every item passed"
