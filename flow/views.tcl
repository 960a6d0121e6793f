# ==============================================================================
# views.tcl
# Hand-off views of the routed block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(FLOW_THREADS)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# Libraries of one corner
# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view takes the slow corner's clock-to-output.
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/$sram_master.lef
foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/$sram_master.lib
read_db $::env(VIEWS_DB)

# Abstract, netlist and parasitics
# The first session extracts the routed wires once, and the timing sessions
# read its SPEF. The netlist leaves out taps, fillers and decaps, which carry
# no logic.
if {$::env(VIEWS_STEP) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
    set physical_only {}
    foreach master [concat {*}[lmap library [[ord::get_db] getLibs] {$library getMasters}]] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
    write_verilog -remove_cells $physical_only $views/$design_name.v
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/$design_name.spef
    exit
}

# Timing view
# The constraints have no driving cell at the inputs, since the timing model
# would count the slow corner's driver into every arc, the clock's too.
set ::clock_tree_built 1
read_sdc $views/${design_name}_views.sdc
read_spef $views/$design_name.spef
write_timing_model -library_name ${design_name}_$corner $views/${design_name}_$corner.lib
