# ==============================================================================
# port_timing.tcl
# Port budgets as the layout flow's own sessions time them
# ==============================================================================
# Reads the final database and the extraction that FLOW_ROUTED_SPEF names in
# a session started as the flow's late stages start theirs, both corners and
# both modes loaded, and writes the worst slack of each interface in
# functional mode to PORT_FIGURES_DIR: setup and hold at the slow scene to
# func_SS_flow.txt, at the fast scene to func_FF_flow.txt, in the form that
# make views-timing writes. It also prints the worst arrival at each pd_out
# bit and the full path of pd_out[0].

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]
read_constraints
time_with_parasitics $::env(FLOW_ROUTED_SPEF)

set interfaces {
    pixel_in    from {in_valid in_sof in_sol in_data[*] rst_n}
    bayer_out   to   {out_valid out_sof out_sol out_data[*]}
    bus_in      from {pd_in[*]}
    bus_out     to   {pd_out[*]}
    scan_in     from {scan_in[*]}
    scan_enable from {scan_en}
    scan_out    to   {scan_out[*]}
}

proc worst_of {scene arguments side} {
    set worst none
    foreach end [find_timing_paths {*}$arguments -path_delay $side -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "none" ? "none" : [format %.3f $worst]}]
}

# Figures by scene
set scenes [lmap scene [get_scenes -modes func] {get_name $scene}]
foreach scene $scenes corner {SS FF} {
    set path [file join $::env(PORT_FIGURES_DIR) func_${corner}_flow.txt]
    set figures [open $path w]
    puts $figures "sdc [file join $::env(FLOW_REPORTS) flow_func.sdc] scene $scene"
    foreach {check side} {setup max hold min} {
        puts $figures "$check all [worst_of $scene {} $side]"
        foreach {interface direction ports} $interfaces {
            puts $figures "$check $interface [worst_of $scene [list -$direction [get_ports $ports]] $side]"
        }
    }
    close $figures
    puts "port_timing: wrote $path"
}

foreach port [get_ports pd_out*] {
    set end [find_timing_paths -path_delay max -to $port -scenes [lindex $scenes 0]]
    puts [format "port_timing: arrival %s %.1f" [get_full_name $port] [get_property $end arrival]]
}
report_checks -path_delay max -to [get_ports {pd_out[0]}] -scenes [lindex $scenes 0] -format full_clock_expanded \
    -fields {cap slew fanout input_pins} -digits 1
