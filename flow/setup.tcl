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
proc read_constraints {} {
    global timing_modes timing_corners corner_libraries
    if {![llength $timing_modes]} {
        foreach sdc $::env(FLOW_SDC) {
            read_sdc $sdc
        }
        return
    }
    set first_mode [lindex $timing_modes 0]
    foreach {mode sdc} $timing_modes {
        read_sdc -mode $mode $sdc
        if {$mode ne $first_mode && ![llength [get_scenes -modes $mode]]} {
            foreach name $timing_corners {
                define_scene ${mode}_$name -mode $mode -liberty [dict get $corner_libraries $name]
            }
        }
    }
    set_mode $first_mode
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
