# ==============================================================================
# setup.tcl
# Libraries, constraints and estimates for every stage
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(FLOW_THREADS)

# Hooks
# Steps that only one tool offers live in the tool's own folder and are
# sourced by name at fixed points of the flow.
proc hook {name} {
    set path [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $path]} {
        uplevel #0 [list source $path]
    }
}

# Libraries
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set threshold_flavours {R L SL}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/$sram_master.lef

# Placement times the slow corner alone, and a report may ask for another by
# name. From the clock tree on, the slow and the fast corner are loaded
# together, since hold is met at both. The SRAM has one view, which serves
# every corner.
proc read_corner_libraries {process args} {
    global lib_dir threshold_flavours sram_master
    set files {}
    foreach flavour $threshold_flavours {
        set vt [dict get {R RVT L LVT SL SLVT} $flavour]
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    lappend files $lib_dir/$sram_master.lib
    foreach file $files {
        read_liberty {*}$args $file
    }
    return $files
}

set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set timing_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {}}]
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    foreach name $timing_corners {
        dict set corner_libraries $name [read_corner_libraries [dict get $corner_process $name] -corner $name]
    }
} else {
    read_corner_libraries $corner
}

# Design
if {[info exists ::env(FLOW_DB_IN)]} {
    read_db $::env(FLOW_DB_IN)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $design_name
}

# Constraints
# Placement reads the functional constraints alone. From the clock tree on,
# the functional and the scan shift mode are timed side by side, each at
# every corner, so that every repair sees hold in shift as well.
set timing_modes [expr {[info exists ::env(FLOW_MODES)] ? $::env(FLOW_MODES) : {}}]
source [file join [file dirname [info script]] clock_skew.tcl]

# Output budgets as numbers
# This timer reads an output budget that counts from a reference pin 31 to
# 46 ps harsher than sign-off, and input budgets within 0.4 ps of it. Once
# the tree stands, the flow's copy of each mode's constraints gives every
# output delay as a number instead: the budget less the late clock arrival,
# at the mode's slowest scene, of the register nearest the mean arrival for
# setup, and less the early one at its fastest scene for hold, as sign-off
# counts them at those corners. Setup at the fast corner and hold at the
# slow one then read more slack than sign-off, where neither binds.
set port_arrivals [dict create]

proc flow_constraints {mode sdc} {
    global port_arrivals
    lassign {0.0 0.0} late early
    if {[dict exists $port_arrivals $mode]} {
        lassign [dict get $port_arrivals $mode] late early
    }
    set file [open $sdc r]
    set text [read $file]
    close $file
    set pattern {set_output_delay\s+\{\*\}\$outside\s+-(max|min)\s+([-0-9.]+)}
    set result ""
    set start 0
    set count 0
    while {[regexp -start $start -indices $pattern $text all side budget]} {
        set arrival [expr {[string range $text {*}$side] eq "max" ? $late : $early}]
        set delay [expr {[string range $text {*}$budget] - $arrival}]
        set command [string range $text [lindex $all 0] [expr {[lindex $side 0] - 2}]]
        append result [string range $text $start [expr {[lindex $all 0] - 1}]] \
            [string map [list "{*}\$outside" "-clock \[lindex \$outside 1\]"] $command] \
            "-[string range $text {*}$side] " [format %.3f $delay]
        set start [expr {[lindex $budget 1] + 1}]
        incr count
    }
    append result [string range $text $start end]
    if {!$count} {
        error "flow_constraints: $sdc sets no output delay from \$outside"
    }
    set copy [file join $::env(FLOW_REPORTS) flow_${mode}.sdc]
    set file [open $copy w]
    puts -nonewline $file $result
    close $file
    return $copy
}

# Late and early clock arrival of the register nearest the mean, at the
# slowest and the fastest scene of a mode. The registers are the tree's
# rising-edge sinks, macros and clock gates left out, and ties go to the
# first name, as sign-off's constraint helper chooses them.
proc measure_port_arrivals {mode scenes} {
    global port_arrivals clock_port
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock_port] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set clock_outputs [lmap out [get_pins -of_objects $cell -filter "direction == output"] {
            get_property $out is_clock
        }]
        if {1 in $clock_outputs || "true" in $clock_outputs} {
            continue
        }
        lappend pins [list [get_full_name $pin] $pin]
    }
    set pins [lsort -index 0 $pins]
    set lates {}
    set earlies {}
    foreach scene $scenes {
        set edges [lmap entry $pins {clock_edges [lindex $entry 1] $scene}]
        set sum 0.0
        foreach pair $edges {
            set sum [expr {$sum + [tcl::mathop::+ {*}$pair] / 2.0}]
        }
        set mean [expr {$sum / [llength $edges]}]
        set nearest 0
        set offset inf
        for {set index 0} {$index < [llength $edges]} {incr index} {
            set distance [expr {abs([tcl::mathop::+ {*}[lindex $edges $index]] / 2.0 - $mean)}]
            if {$distance < $offset} {
                set offset $distance
                set nearest $index
            }
        }
        lassign [lindex $edges $nearest] early late
        puts [format "port budgets %s %s: %d registers, mean %.3f, reference %s early %.3f late %.3f" \
            $mode $scene [llength $pins] $mean [lindex $pins $nearest 0] $early $late]
        lappend lates $late
        lappend earlies $early
    }
    dict set port_arrivals $mode [list [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::min {*}$earlies]]
}

proc read_mode_constraints {} {
    global timing_modes timing_corners corner_libraries
    set first_mode [lindex $timing_modes 0]
    foreach {mode sdc} $timing_modes {
        read_sdc -mode $mode [flow_constraints $mode $sdc]
        if {$mode ne $first_mode && ![llength [get_scenes -modes $mode]]} {
            foreach name $timing_corners {
                define_scene ${mode}_$name -mode $mode -liberty [dict get $corner_libraries $name]
            }
        }
    }
    set_mode $first_mode
}

proc read_constraints {} {
    global timing_modes
    if {![llength $timing_modes]} {
        foreach sdc $::env(FLOW_SDC) {
            read_sdc $sdc
        }
        return
    }
    read_mode_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach {mode sdc} $timing_modes {
            measure_port_arrivals $mode [lmap scene [get_scenes -modes $mode] {get_name $scene}]
        }
        read_mode_constraints
    }
}
read_constraints

# Cells kept out of repair
# Fractional drives are barred as the kit's flow does. Repair may resize the
# scan flops, but adds no other register or clock gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG* DHL* DLL*}

# Parasitic estimates
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
hook after_estimates

# Routing layers
# Stages after the floorplan find the tracks in the database. The floorplan
# sets the layers once it has made them.
proc set_flow_routing_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
if {[info exists ::env(FLOW_DB_IN)]} {
    set_flow_routing_layers
}
