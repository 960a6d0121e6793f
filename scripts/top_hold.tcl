# ==============================================================================
# top_hold.tcl
# Internal hold of the hand-off netlist, alone or in a top
# ==============================================================================
#
# sta -no_init -exit scripts/top_hold.tcl, with TOP_HOLD_LIBERTY, TOP_HOLD_NETLIST,
# TOP_HOLD_SPEF, TOP_HOLD_SDC (the project's, of TOP_HOLD_MODE func or shift),
# TOP_HOLD_FIGURES (written) and, for the block in the top, TOP_HOLD_TOP (the
# top's netlist) in the environment

proc give_up {message} {
    puts "top_hold: $message"
    exit 2
}

foreach name {TOP_HOLD_LIBERTY TOP_HOLD_NETLIST TOP_HOLD_SPEF TOP_HOLD_SDC TOP_HOLD_MODE TOP_HOLD_FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set top_netlist [expr {[info exists ::env(TOP_HOLD_TOP)] ? $::env(TOP_HOLD_TOP) : ""}]
set setting [expr {$top_netlist eq "" ? "alone" : "top"}]
set mode $::env(TOP_HOLD_MODE)
if {$mode ni {func shift}} {
    give_up "mode '$mode' is neither func nor shift"
}
foreach file [list {*}$::env(TOP_HOLD_LIBERTY) $::env(TOP_HOLD_NETLIST) $::env(TOP_HOLD_SPEF) \
        $::env(TOP_HOLD_SDC) {*}$top_netlist] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
set work [file dirname $::env(TOP_HOLD_FIGURES)]
file mkdir $work

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach library $::env(TOP_HOLD_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(TOP_HOLD_NETLIST)
if {$setting eq "alone"} {
    link_design launceston
    read_spef $::env(TOP_HOLD_SPEF)
    set prefix ""
} else {
    read_verilog $top_netlist
    link_design launceston_top
    set prefix "block/"

    # Top wires
    # The block's SPEF, read under the instance, hangs each of its port nets on
    # the top net outside, and leaves that net without parasitics unless the top
    # gives it a network that reaches the block's pin. A top net with no network
    # of its own would drop the block's pin wires, such as the 15 fF between
    # pix_clk and the root of the block's tree, so every top net gets an
    # estimated M5 star here, read before the block's SPEF, which then joins it.
    # Each branch of a clock net is 25 um, so a buffer stands 50 um from the
    # next, and a port stands at the block's pin.
    set clock_branch_um 25.0
    set port_branch_um   0.5
    set ohm_per_um      19.3
    set ff_per_um       0.1716
    set spef_file $work/top_wires.spef
    set spef [open $spef_file w]
    puts $spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"launceston_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"top_hold.tcl\"\n*VERSION \"\""
    puts $spef "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    set top_nets 0
    foreach net [get_nets *] {
        set net_name [get_full_name $net]
        set terminals {}
        foreach port [get_ports -quiet -of_objects $net] {
            set direction [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
            lappend terminals [list *P [get_full_name $port] $direction]
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            set name [get_full_name $pin]
            set direction [expr {[get_property $pin direction] eq "output" ? "O" : "I"}]
            lappend terminals [list *I [regsub {/([^/]+)$} $name {:\1}] $direction]
        }
        set length [expr {[string match clock_* $net_name] ? $clock_branch_um : $port_branch_um}]
        if {[llength $terminals] < 2} {
            # A spare branch ends in wire alone
            lappend terminals [list end "$net_name:2" ""]
        }
        set resistance [expr {$ohm_per_um * $length}]
        set capacitance [expr {$ff_per_um * $length}]
        set center "$net_name:1"
        set conn {}
        set caps [list [list $center [expr {$capacitance * [llength $terminals] / 2.0}]]]
        set resistors {}
        foreach terminal $terminals {
            lassign $terminal kind node direction
            if {$kind ne "end"} {
                lappend conn "$kind $node $direction"
            }
            lappend caps [list $node [expr {$capacitance / 2.0}]]
            lappend resistors [list $center $node $resistance]
        }
        puts $spef [format "*D_NET %s %.4f\n*CONN" $net_name [expr {$capacitance * [llength $terminals]}]]
        puts $spef [join $conn "\n"]
        puts $spef "*CAP"
        set index 0
        foreach cap $caps {
            puts $spef [format "%d %s %.4f" [incr index] {*}$cap]
        }
        puts $spef "*RES"
        set index 0
        foreach resistor $resistors {
            puts $spef [format "%d %s %s %.4f" [incr index] {*}$resistor]
        }
        puts $spef "*END\n"
        incr top_nets
    }
    close $spef
    if {$top_nets == 0} {
        give_up "the top $top_netlist has no nets"
    }
    read_spef $spef_file
    read_spef -path block $::env(TOP_HOLD_SPEF)
}

# Parasitics coverage
# Every driver of the block must be annotated in both settings, so that the two
# figures rest on the same wires.
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated {}
foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
        give_up "no count of $kind drivers in report_parasitic_annotation:\n$annotation"
    }
    lappend unannotated $count
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The top's ports carry the block's names, so the project's constraints of the
# mode are read as they stand, with the clock created at the top's own port and
# propagated through the top's buffers. In shift mode the scan enable is held
# at the scan flops, as in the hand-off constraints.
source [file join [file dirname [info script]] shift_gates.tcl]
set file [open $::env(TOP_HOLD_SDC) r]
set text [read $file]
close $file
if {$mode eq "shift"} {
    set text [hold_scan_enable_at_flops $text]
}
set sdc $work/constraints.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $sdc

# ------------------------------------------------------------------------------
# Internal hold
# ------------------------------------------------------------------------------
# Port budgets play no part here, so only paths from a register or SRAM of the
# block to another are taken.
set internal [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"]
foreach cell [all_registers -cells] {
    if {[string match "$prefix*" [get_full_name $cell]]} {
        lappend internal $cell
    }
}
if {[llength $internal] < 100} {
    give_up "only [llength $internal] registers and SRAMs found"
}
set paths [find_timing_paths -path_delay min -from $internal -to $internal \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    give_up "no internal hold path found"
}

set worst [get_property [lindex $paths 0] slack]
set figures [open $::env(TOP_HOLD_FIGURES).part w]
puts $figures "mode $mode"
puts $figures "setting $setting"
puts $figures "netlist [file normalize $::env(TOP_HOLD_NETLIST)]"
puts $figures "spef [file normalize $::env(TOP_HOLD_SPEF)]"
puts $figures "unannotated [lindex $unannotated 0] [lindex $unannotated 1]"
puts $figures "cells [llength $internal]"
puts $figures "endpoints [llength $paths]"
foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        give_up "path to [get_full_name [get_property $path endpoint]] has no slack"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $figures [format "path %.3f %s %s" $slack \
        [string range $start [string length $prefix] end] [string range $end [string length $prefix] end]]
}
close $figures
file rename -force $::env(TOP_HOLD_FIGURES).part $::env(TOP_HOLD_FIGURES)

# Worst path in full
# The paths found above are freed by the next search, so they are not used below.
report_checks -path_delay min -from $internal -to $internal -format full_clock_expanded \
    -fields {slew capacitance} -digits 3
puts [format "top_hold %s %s: worst internal hold %.3f ps over %d endpoints, unannotated drivers %d and %d partly" \
    $setting $mode $worst [llength $paths] {*}$unannotated]
