# ==============================================================================
# clock_skew.tcl
# Clock arrival at the registers, the bus and the ports
# ==============================================================================

# Arrival at one scene
# A register's clock arrival is taken midway between its early and late edge,
# as the port budgets count it.
proc clock_edges {pin scene} {
    global clock_port
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp "\\($clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc clock_arrival {pin scene} {
    return [expr {[tcl::mathop::+ {*}[clock_edges $pin $scene]] / 2.0}]
}

proc mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $scene]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Register clock pins
# Macros and clock gates are no registers of the tree.
proc register_clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
            return $pin
        }
    }
    return ""
}

proc register_clock_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach instance [all_registers -edge_triggered -cells] {
        if {[[[$block findInst [get_full_name $instance]] getMaster] isBlock]} {
            continue
        }
        set pin [register_clock_pin $instance]
        if {$pin ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

# Registers by their port
# A port's registers are those that its paths start or end at, found through
# the timing graph.
proc port_registers {ports} {
    set registers [dict create]
    foreach instance [all_registers -edge_triggered -cells] {
        dict set registers [get_full_name $instance] 1
    }
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    set pins {}
    if {[llength $inputs]} {
        lappend pins {*}[get_fanout -from $inputs -endpoints_only]
    }
    if {[llength $outputs]} {
        lappend pins {*}[get_fanin -to $outputs -startpoints_only]
    }
    set found [dict create]
    foreach pin $pins {
        set instance [get_cells -of_objects $pin]
        if {[llength $instance] && [dict exists $registers [get_full_name $instance]]} {
            dict set found [get_full_name $instance] $instance
        }
    }
    return [dict values $found]
}

# Registers of a placement group
# Repair buffers may have joined the group, so only registers count.
proc group_registers {group_name} {
    set group [[ord::get_db_block] findGroup $group_name]
    if {$group eq "NULL"} {
        error "no placement group $group_name"
    }
    set registers {}
    foreach inst [$group getInsts] {
        set instance [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
        if {[register_clock_pin $instance] ne ""} {
            lappend registers $instance
        }
    }
    return $registers
}

# Spread report
# Each set is shown at each scene with its mean, its spread and its largest
# distance from its own mean and from the mean of every register.
proc report_clock_spread {} {
    global pd_stage_registers

    set sets [dict create]
    foreach stage $pd_stage_registers number {1 2 3} {
        dict set sets "bus_stage_$number" [group_registers $stage]
    }
    dict set sets pixel_ports [port_registers {in_* rst_n out_*}]
    dict set sets scan_ports [port_registers {scan_in* scan_out*}]
    set balanced [concat [dict get $sets bus_stage_1] [dict get $sets bus_stage_3] [dict get $sets pixel_ports]]
    dict set sets stages_1_3_pixel_ports $balanced
    dict set sets bus_and_ports [concat $balanced [dict get $sets bus_stage_2] [dict get $sets scan_ports]]

    set all_pins [register_clock_pins]
    puts [format "%-24s %9s %-12s %8s %8s %8s %9s %9s %9s" \
        set registers scene mean_ps min_ps max_ps spread_ps from_mean from_all]
    foreach scene [get_scenes] {
        set scene_name [get_name $scene]
        set all_arrivals [lmap pin $all_pins {clock_arrival $pin $scene_name}]
        set all_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
        set low [tcl::mathfunc::min {*}$all_arrivals]
        set high [tcl::mathfunc::max {*}$all_arrivals]
        puts [format "%-24s %9d %-12s %8.1f %8.1f %8.1f %9.1f" all_registers [llength $all_pins] $scene_name \
            $all_mean $low $high [expr {$high - $low}]]
        dict for {name instances} $sets {
            set arrivals [lmap instance $instances {clock_arrival [register_clock_pin $instance] $scene_name}]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            puts [format "%-24s %9d %-12s %8.1f %8.1f %8.1f %9.1f %9.1f %9.1f" $name [llength $arrivals] \
                $scene_name $mean $low $high [expr {$high - $low}] \
                [expr {max($high - $mean, $mean - $low)}] [expr {max($high - $all_mean, $all_mean - $low)}]]
        }
    }
}
