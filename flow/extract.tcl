# ==============================================================================
# extract.tcl
# Parasitics of the routed design for timing
# ==============================================================================

# Routed parasitics
# The kit has one set of extraction rules, which serves every corner. Via
# resistances are set on the cut layers as the kit's estimates give them,
# since the rules leave them out.
proc extract_routed_parasitics {spef} {
    global platform_dir via_resistance
    set tech [ord::get_db_tech]
    dict for {layer ohms} $via_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    time_with_parasitics $spef
}

# Parasitics in the sign-off extractor
# The routed DEF goes to the extractor that sign-off runs, in a session of
# its own, and the design is timed on its SPEF.
set extract_script [file join [file dirname [info script]] rc_extract.tcl]
proc extract_like_signoff {spef} {
    global extract_script
    set def [file rootname $spef].extract.def
    write_def $def
    exec env FLOW_THREADS=$::env(FLOW_THREADS) RC_DEF=$def RC_SPEF=$spef \
        $::env(FLOW_EXTRACTOR) -no_init -no_splash -exit \
        $extract_script > [file rootname $spef].extract.log 2>@1
    file delete $def
    time_with_parasitics $spef
}

# Port budgets on extracted wires
# The budgets count from the register nearest the mean clock arrival, chosen
# when the constraints are read. They are read again once the parasitics
# are in, as sign-off does, and the parasitics once more behind them, since
# the constraints set loads.
proc time_with_parasitics {spef} {
    read_spef $spef
    read_constraints
    read_spef $spef
}
