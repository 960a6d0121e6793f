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

# Placement times the slow corner. A report may ask for another by name.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
foreach flavour $threshold_flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/$sram_master.lib

# Design
if {[info exists ::env(FLOW_DB_IN)]} {
    read_db $::env(FLOW_DB_IN)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $design_name
}
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}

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
