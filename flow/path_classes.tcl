# ==============================================================================
# path_classes.tcl
# Classes of timing path for reports and run records
# ==============================================================================

# Each class is a name and the arguments of find_timing_paths that select it.
proc path_classes {} {
    global sram_master
    set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
    set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
    set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
    set flops {}
    foreach cell [all_registers -edge_triggered -cells] {
        if {[get_property $cell ref_name] ne $sram_master} {
            lappend flops $cell
        }
    }
    return [list \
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
}

# Worst path of each class, setup for max and hold for min, at one scene or
# at the session's only one. A class that matches no path counts as missing.
proc report_path_classes {delay {scenes {}}} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set where [expr {[llength $scenes] ? [list -scenes $scenes] : {}}]
    puts [format "%-24s %-6s %10s  %s" class check slack_ps "startpoint -> endpoint"]
    set missing 0
    foreach {name arguments} [path_classes] {
        set path_ends [find_timing_paths -path_delay $delay {*}$arguments {*}$where -group_path_count 1]
        if {![llength $path_ends]} {
            puts "class_paths: no path in class '$name'"
            incr missing
            continue
        }
        set path_end [lindex $path_ends 0]
        puts [format "%-24s %-6s %10.1f  %s -> %s" $name $check [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    return $missing
}
