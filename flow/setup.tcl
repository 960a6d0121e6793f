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

# Port budgets from the measured clock arrival
# Once the tree stands, the flow reads a copy of each mode's constraints in
# which every port budget counts from one register chosen here, nearest the
# mean clock arrival at both scenes of the mode. Sign-off's constraint helper
# picks it over every scene of the session, shift ones too, which put it 15
# ps late at the slow scene. Inputs name the register as their reference
# pin. Output delays are numbers, the budget less its late arrival at the
# slow scene for setup and less its early arrival at the fast scene for
# hold, because this timer reads an output budget that counts from a
# reference pin 31 to 46 ps harsher than sign-off. Setup at the fast corner
# and hold at the slow one then read more slack than sign-off, where neither
# binds.
set port_references [dict create]

proc flow_constraints {mode sdc} {
    global port_references
    set file [open $sdc r]
    set text [read $file]
    close $file
    lassign {"" 0.0 0.0} reference late early
    if {[dict exists $port_references $mode]} {
        lassign [dict get $port_references $mode] reference late early
    }
    # The name's brackets are escaped for get_pins, and once more for regsub.
    set escaped [string map {[ \\\\[ ] \\\\]} $reference]
    set words [expr {$reference eq "" ? {-clock \1} : "-clock \\1 -reference_pin \[get_pins {$escaped}\]"}]
    if {[regsub {set outside \[at_mean_arrival (\S+)\]} $text "set outside \[list $words\]" text] != 1} {
        error "flow_constraints: $sdc has no single 'set outside \[at_mean_arrival ...\]'"
    }
    set pattern {set_output_delay\s+\{\*\}\$outside\s+-(max|min)\s+([-0-9.]+)}
    set result ""
    set start 0
    set count 0
    while {[regexp -start $start -indices $pattern $text all side budget]} {
        set arrival [expr {[string range $text {*}$side] eq "max" ? $late : $early}]
        set delay [expr {[string range $text {*}$budget] - $arrival}]
        append result [string range $text $start [expr {[lindex $all 0] - 1}]] \
            "set_output_delay -clock \[lindex \$outside 1\] -[string range $text {*}$side] " [format %.3f $delay]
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

# The tree's rising-edge sinks, macros and clock gates left out, as sign-off's
# constraint helper counts them
proc tree_sinks {} {
    global clock_port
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
    return [lsort -index 0 $pins]
}

# The register whose arrival lies nearest the mean at the worse of the two
# scenes, ties to the first name, with its late arrival at the slow scene
# and its early arrival at the fast one
proc measure_port_reference {mode slow fast} {
    global port_references
    set pins [tree_sinks]
    set offsets [lrepeat [llength $pins] 0.0]
    foreach scene [list $slow $fast] {
        set edges [lmap entry $pins {clock_edges [lindex $entry 1] $scene}]
        set mean [expr {[tcl::mathop::+ {*}[lmap pair $edges {expr {[tcl::mathop::+ {*}$pair] / 2.0}}]] \
            / [llength $edges]}]
        set index 0
        foreach pair $edges {
            set offset [expr {abs([tcl::mathop::+ {*}$pair] / 2.0 - $mean)}]
            lset offsets $index [expr {max([lindex $offsets $index], $offset)}]
            incr index
        }
        dict set edges_by_scene $scene $edges
        dict set means $scene $mean
    }
    set nearest 0
    for {set index 1} {$index < [llength $pins]} {incr index} {
        if {[lindex $offsets $index] < [lindex $offsets $nearest]} {
            set nearest $index
        }
    }
    set late [lindex [dict get $edges_by_scene $slow] $nearest 1]
    set early [lindex [dict get $edges_by_scene $fast] $nearest 0]
    set reference [lindex $pins $nearest 0]
    puts [format "port budgets %s: %d registers, mean %.3f at %s and %.3f at %s, reference %s %.3f off, late %.3f, early %.3f" \
        $mode [llength $pins] [dict get $means $slow] $slow [dict get $means $fast] $fast $reference \
        [lindex $offsets $nearest] $late $early]
    dict set port_references $mode [list $reference $late $early]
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
            set scenes [lmap scene [get_scenes -modes $mode] {get_name $scene}]
            measure_port_reference $mode [lindex $scenes 0] [lindex $scenes end]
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
