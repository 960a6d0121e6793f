# ==============================================================================
# rc_extract.tcl
# Parasitics of a routed DEF for the ECO
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(FLOW_THREADS)

# Layout
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/$sram_master.lef
read_def $::env(RC_DEF)

# Extraction
set tech [ord::get_db_tech]
dict for {layer ohms} $via_resistance {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RC_SPEF)
