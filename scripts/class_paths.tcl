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
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] ne $sram_master} {
        lappend flops $cell
    }
}
set classes [list \
    "bus input to stage 1"     [list -from [get_ports {pd_in[*]}] -to [get_cells {phase_detect.west_stage*}]] \
    "stage 3 to pd_out"        [list -to [get_ports {pd_out[*]}]] \
    "pixel input"              [list -from [get_ports {in_valid in_sof in_sol in_data[*] rst_n}]] \
    "Bayer output"             [list -to [get_ports {out_valid out_sof out_sol out_data[*]}]] \
    "scan input"               [list -from [get_ports {scan_in[*]}]] \
    "scan output"              [list -to [get_ports {scan_out[*]}]] \
    "SRAM read to capture"     [list -through $sram_outputs] \
    "register to SRAM"         [list -to $sram_inputs] \
    "register to register"     [list -from $flops -to $flops] \
    "clock-gate enables"       [list -to [get_pins -hierarchical */ENA]] \
    "window read"              [list -to [get_cells {window_file.lane_*}]] \
    "chroma product"           [list -to [get_cells {chroma_pass*.correction.stage3_product* chroma_pass*.correction.stage5_product*}]] \
    "white-level clip"         [list -to [get_cells {output_port.delay[2].data*}]]]

set delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
puts [format "%-24s %-6s %10s  %s" class check slack_ps "startpoint -> endpoint"]
set missing 0
foreach {name arguments} $classes {
    set path_ends [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1]
    if {![llength $path_ends]} {
        puts "class_paths: no path in class '$name'"
        incr missing
        continue
    }
    set path_end [lindex $path_ends 0]
    puts [format "%-24s %-6s %10.1f  %s -> %s" $name $check [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
if {$missing} {
    exit 2
}
