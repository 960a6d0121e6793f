# ==============================================================================
# class_paths.tcl
# Worst path of each path class at one corner
# ==============================================================================
#
# openroad -no_init -exit scripts/class_paths.tcl, with CLASS_DEF, CLASS_SPEF,
# CLASS_SDC, CLASS_CORNER (SS or FF) and CLASS_SETTINGS in the environment.
# Setup is reported at SS and hold at FF. A class that matches no path stops
# the script with exit 2.

source $::env(CLASS_SETTINGS)
set corner $::env(CLASS_CORNER)

# Libraries and layout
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
read_def $::env(CLASS_DEF)

# Constraints on extracted wires
set ::clock_tree_built 1
read_spef $::env(CLASS_SPEF)
read_sdc $::env(CLASS_SDC)
read_spef $::env(CLASS_SPEF)

# Classes
source [file join [file dirname [info script]] .. flow path_classes.tcl]
set delay [expr {$corner eq "FF" ? "min" : "max"}]
if {[report_path_classes $delay]} {
    exit 2
}
