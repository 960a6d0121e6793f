# ==============================================================================
# port_timing.tcl
# Port budgets as the layout flow's own sessions time them
# ==============================================================================
# Reads the final database and the extraction that FLOW_ROUTED_SPEF names in
# a session started as the flow's stages start theirs, at the one corner
# that FLOW_CORNER names, with the functional constraints, and prints the
# worst setup and hold slack of each interface, the worst arrival at each
# pd_out bit, and the full path of pd_out[0]. It judges nothing; make
# views-timing gives the same figures in a session of sign-off's kind.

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
    scan_out    to   {scan_out[*]}
}
proc worst_of {direction ports side} {
    set worst none
    foreach end [find_timing_paths -$direction [get_ports $ports] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
foreach {check side} {setup max hold min} {
    puts [format "port_timing: %s all %.3f" $check [worst_slack -$side]]
    foreach {interface direction ports} $interfaces {
        set worst [worst_of $direction $ports $side]
        if {$worst ne "none"} {
            set worst [format %.3f $worst]
        }
        puts "port_timing: $check $interface $worst"
    }
}
foreach port [get_ports pd_out*] {
    set end [find_timing_paths -path_delay max -to $port]
    puts [format "port_timing: arrival %s %.1f" [get_full_name $port] [get_property $end arrival]]
}
report_checks -path_delay max -to [get_ports {pd_out[0]}] -format full_clock_expanded \
    -fields {cap slew fanout input_pins} -digits 1
