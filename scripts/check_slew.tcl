# ==============================================================================
# check_slew.tcl
# Data slew within 90% of each pin's limit at SS
# ==============================================================================
#
# openroad -no_init -exit scripts/check_slew.tcl, with CHECK_DEF, CHECK_SPEF
# and CHECK_SDC in the environment; CHECK_SLEW_SHARE replaces the 90% share

source [file join [file dirname [info script]] check_lib.tcl]

set share_limit [expr {[info exists ::env(CHECK_SLEW_SHARE)] ? $::env(CHECK_SLEW_SHARE) : 90.0}]

set def_path [input_file CHECK_DEF]
set spef_path [input_file CHECK_SPEF]
set sdc_path [input_file CHECK_SDC]

# ------------------------------------------------------------------------------
# Libraries, layout and constraints
# ------------------------------------------------------------------------------
stop_on_error "libraries of SS" {
    read_kit_lefs
    set lib_dir $platform_dir/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    read_liberty $lib_dir/$sram_master.lib
}
stop_on_error "DEF $def_path" {
    read_def $def_path
}
set ::clock_tree_built 1
stop_on_error "constraints $sdc_path" {
    read_spef $spef_path
    read_sdc $sdc_path
    read_spef $spef_path
}
puts "design: $def_path at SS, $spef_path"

# ------------------------------------------------------------------------------
# Worst share of each pin's limit
# ------------------------------------------------------------------------------
# The limits are those that the timer holds each pin to, from Liberty and the
# constraints: 320 ps on the kit's pins and 227 ps on the SRAM's outputs,
# whose inputs have none. The timer's worst pin is the one with the least
# slack, and the SRAM outputs are read one by one, so that a pin with the
# lower limit is judged by its own share.
proc library_default_limit {path} {
    set file [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $file
    }
    set head [read $file 20000]
    close $file
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $head -> value]} {
        error "no default_max_transition in $path"
    }
    return $value
}

check data_slew {
    set limit [sta::max_slew_check_limit]
    set slack [sta::max_slew_check_slack]
    if {![string is double -strict $limit] || $limit <= 0} {
        error "the timer gives no slew limit"
    }
    set share [expr {100.0 * ($limit - $slack) / $limit}]
    with_output_to_variable text {report_check_types -max_slew -verbose}
    if {![regexp {Pin (\S+)} $text -> worst]} {
        error "the timer names no pin of its worst slew check"
    }
    set sram_limit [expr {1000.0 * [library_default_limit $lib_dir/$sram_master.lib]}]
    set sram_worst {0.0 ""}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] \
            -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && 100.0 * $slew / $sram_limit > [lindex $sram_worst 0]} {
            set sram_worst [list [expr {100.0 * $slew / $sram_limit}] [get_full_name $pin]]
        }
    }
    if {[lindex $sram_worst 1] eq ""} {
        error "no slew at the SRAM outputs"
    }
    verdict data_slew [expr {$share <= $share_limit && [lindex $sram_worst 0] <= $share_limit}] \
        [format "worst %s %.1f ps of %.1f ps (%.1f%%), SRAM outputs at most %.1f%% of %.1f ps (%s), allowed %.0f%%" \
            $worst [expr {$limit - $slack}] $limit $share [lindex $sram_worst 0] $sram_limit \
            [lindex $sram_worst 1] $share_limit]
}

finish "slew check"
