# ==============================================================================
# net_report.tcl
# Pins, route guides, wire and worst setup path of one net
# ==============================================================================
# Reads the database that FLOW_DB_IN names, prints the pins of the net that
# NET names with their cells and places, its route guides by layer with
# their bounding box, its wire length, and the worst setup path through it
# at the slow corner, timed on the extraction that FLOW_ROUTED_SPEF names.
# It judges nothing.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} {
    puts "net_report: no net $::env(NET)"
    exit 2
}
puts "net_report: net [$net getName]"
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] - x y
    puts [format "net_report: pin %s/%s %s %s at %.3f %.3f" [$inst getName] [[$iterm getMTerm] getName] \
        [$iterm getIoType] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set boxes [dict create]
foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend boxes [[$guide getLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [lsort [dict keys $boxes]] {
    set list [dict get $boxes $layer]
    set xs {}
    set ys {}
    foreach box $list {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    puts [format "net_report: guides %s %d boxes within x %.2f to %.2f, y %.2f to %.2f" $layer [llength $list] \
        [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] \
        [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]]]
}
if {![dict size $boxes]} {
    puts "net_report: no guides in this database"
}
set wire [$net getWire]
if {$wire ne "NULL"} {
    puts [format "net_report: wire %.1f um" [ord::dbu_to_microns [$wire getLength]]]
} else {
    puts "net_report: no wire in this database"
}

time_with_parasitics $::env(FLOW_ROUTED_SPEF)
report_checks -path_delay max -through [get_nets $::env(NET)] -fields {cap slew fanout} -digits 1
