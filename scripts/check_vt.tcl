# ==============================================================================
# check_vt.tcl
# SLVT share of the instances
# ==============================================================================
#
# openroad -no_init -exit scripts/check_vt.tcl, with CHECK_DEF in the
# environment

source [file join [file dirname [info script]] check_lib.tcl]

# Target of the specification, in percent of the instances
set slvt_limit 25.0

set def_path [input_file CHECK_DEF]
stop_on_error "DEF $def_path" {
    read_kit_lefs
    read_def $def_path
}
set block [ord::get_db_block]
puts "design: $def_path"

# ------------------------------------------------------------------------------
# Instances by threshold
# ------------------------------------------------------------------------------
# Logic cells are the instances of the netlist: standard cells less taps,
# fill and decap, which carry no signal. Every instance counts the macros
# and those physical cells too. Fill and decap come in every threshold, so
# either share can be the higher, and both are held to the limit.
set logic [dict create RVT 0 LVT 0 SLVT 0]
set every [dict create RVT 0 LVT 0 SLVT 0 macro 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr every macro
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name - suffix]} {
        lappend unknown $name
        continue
    }
    set vt [dict get {R RVT L LVT SL SLVT} $suffix]
    dict incr every $vt
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
        dict incr logic $vt
    }
}

proc share {counts} {
    set total [tcl::mathfunc::round [::tcl::mathop::+ {*}[dict values $counts]]]
    if {$total == 0} {
        error "no instances"
    }
    return [list [expr {100.0 * [dict get $counts SLVT] / $total}] $total]
}

check vt_classified {
    verdict vt_classified [expr {[llength $unknown] == 0}] \
        [expr {[llength $unknown] == 0 ? "every standard cell has a threshold suffix" : "[llength $unknown] cells unclassified ([join [lsort -unique [lrange $unknown 0 20]] {, }])"}]
}

check slvt_share_logic {
    lassign [share $logic] percent total
    verdict slvt_share_logic [expr {$percent <= $slvt_limit}] \
        [format "%.2f%% SLVT of %d logic cells (RVT %d, LVT %d, SLVT %d), limit %.0f%%" $percent $total \
            [dict get $logic RVT] [dict get $logic LVT] [dict get $logic SLVT] $slvt_limit]
}

check slvt_share_every {
    lassign [share $every] percent total
    verdict slvt_share_every [expr {$percent <= $slvt_limit}] \
        [format "%.2f%% SLVT of %d instances with taps, fill, decap and %d macros (RVT %d, LVT %d, SLVT %d), limit %.0f%%" \
            $percent $total [dict get $every macro] [dict get $every RVT] [dict get $every LVT] [dict get $every SLVT] $slvt_limit]
}

finish "threshold check"
