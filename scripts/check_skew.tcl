# ==============================================================================
# check_skew.tcl
# Clock arrival at the phase-detect and port registers
# ==============================================================================
#
# openroad -no_init -exit scripts/check_skew.tcl, with CHECK_DEF and
# optionally CHECK_SPEF, CHECK_CORNERS and CHECK_SDC in the environment

source [file join [file dirname [info script]] check_lib.tcl]

# Targets of the specification, in ps
set spread_limit 60.0
set mean_limit   30.0
set bus_width    320

set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "SS TT FF"}]
set sdc_path [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/launceston_func.sdc"}]

# ------------------------------------------------------------------------------
# One session a corner
# ------------------------------------------------------------------------------
# A session with several corners loaded mixes their clock latencies, so
# each corner is timed in a session of its own, and this one collects them.
if {![info exists ::env(CHECK_CORNER)]} {
    input_file CHECK_DEF
    set total 0
    foreach corner $corners {
        set ::env(CHECK_CORNER) $corner
        set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads 2 -exit [info script] 2>@1} output]
        set lines [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL|NOTE|design|parasitics)}]
        puts [join $lines \n]
        set failed [llength [lsearch -all -regexp $lines {^FAIL}]]
        if {$status != 0 && $failed == 0} {
            puts "FAIL corner_$corner: the session ended without a verdict"
            puts [join [lrange [split $output \n] end-5 end] \n]
            set failed 1
        }
        incr total $failed
    }
    set failures $total
    finish "skew check"
}

set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
    puts "FAIL inputs: corner $corner is not SS, TT or FF"
    exit 2
}
set def_path [input_file CHECK_DEF]
if {![file readable $sdc_path]} {
    puts "FAIL inputs: constraints $sdc_path unreadable"
    exit 2
}

# ------------------------------------------------------------------------------
# Libraries, layout and constraints
# ------------------------------------------------------------------------------
stop_on_error "libraries of $corner" {
    read_kit_lefs
    set lib_dir $platform_dir/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $lib_dir/$sram_master.lib
}
stop_on_error "DEF $def_path" {
    read_def $def_path
}
set block [ord::get_db_block]
puts "design: $def_path at $corner"

# The constraints propagate the clock once the tree is built.
set ::clock_tree_built 1
stop_on_error "constraints $sdc_path" {
    read_sdc $sdc_path
}

# Parasitics
# The clock wires are estimated on M5, the lowest clock layer of the plan.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef_path [input_file CHECK_SPEF]
    stop_on_error "SPEF $spef_path" {
        read_spef $spef_path
    }
    puts "parasitics: $spef_path"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# ------------------------------------------------------------------------------
# Registers by query
# ------------------------------------------------------------------------------
# Forward from nets through logic to the data pins of registers, and back
# from nets through logic to the registers that drive them. Clock gates and
# macros end a search.
proc is_stop {inst} {
    return [expr {[[$inst getMaster] isBlock] || [regexp {^ICG} [master_of $inst]]}]
}

proc capturing_registers {nets} {
    set found [dict create]
    set seen [dict create]
    set pending $nets
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set found $inst 1
                }
            } elseif {![is_stop $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

proc launching_registers {nets} {
    set found [dict create]
    set seen [dict create]
    set pending $nets
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                dict set found $inst 1
            } elseif {![is_stop $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

proc port_nets {pattern} {
    global block
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    return $nets
}

proc output_nets {insts} {
    return [lmap inst $insts {output_net $inst}]
}

set groups [dict create]
dict set groups bus_stage_1 [capturing_registers [port_nets pd_in*]]
dict set groups bus_stage_2 [capturing_registers [output_nets [dict get $groups bus_stage_1]]]
dict set groups bus_stage_3 [launching_registers [port_nets pd_out*]]
dict set groups reset_port [capturing_registers [port_nets rst_n]]
set pixel_in {}
foreach pattern {in_valid in_sof in_sol in_data*} {
    lappend pixel_in {*}[port_nets $pattern]
}
dict set groups pixel_input [capturing_registers $pixel_in]
dict set groups pixel_output [launching_registers [port_nets out_*]]

check registers {
    set counts {}
    set wrong {}
    dict for {group insts} $groups {
        lappend counts "$group [llength $insts]"
        if {[string match bus_stage_* $group] && [llength $insts] != $bus_width} {
            lappend wrong $group
        } elseif {[llength $insts] == 0} {
            lappend wrong $group
        }
    }
    verdict "registers_$corner" [expr {[llength $wrong] == 0}] \
        "[join $counts {, }][expr {[llength $wrong] ? ", wrong count in [join $wrong {, }]" : {}}]"
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Arrivals mean nothing without a tree, so every register and clock gate
# must hang below the port's own net.
check clock_tree {
    set root [lindex [port_nets pix_clk] 0]
    if {$root eq ""} {
        error "no pix_clk net"
    }
    set direct 0
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst] || [regexp {^ICG} [master_of $inst]] || [[$inst getMaster] isBlock]} {
            incr direct
        }
    }
    verdict "clock_tree_$corner" [expr {$direct == 0}] \
        "$direct registers, clock gates or macros on the pix_clk port net"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Late and early arrivals are both judged, since the derates set them apart.
proc arrival {inst kind} {
    set pin [get_pins "[$inst getName]/CLK"]
    if {[llength $pin] != 1} {
        error "no clock pin on [plain_name [$inst getName]]"
    }
    set value [get_property $pin arrival_${kind}_rise]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e9} {
        error "no clock arrival at [plain_name [$inst getName]]"
    }
    return $value
}

foreach kind {max min} {
    set label [dict get {max late min early} $kind]
    set arrivals [dict create]
    set failed_arrival ""
    dict for {group insts} $groups {
        foreach inst $insts {
            if {[catch {dict set arrivals $inst [list $group [arrival $inst $kind]]} message]} {
                set failed_arrival $message
                break
            }
        }
    }

    # Spread over every bus and port register
    check "spread_${label}_$corner" {
        if {$failed_arrival ne ""} {
            error $failed_arrival
        }
        set first ""
        set last ""
        dict for {inst entry} $arrivals {
            set value [lindex $entry 1]
            if {$first eq "" || $value < [lindex $first 1]} {
                set first [list $inst $value]
            }
            if {$last eq "" || $value > [lindex $last 1]} {
                set last [list $inst $value]
            }
        }
        set spread [expr {[lindex $last 1] - [lindex $first 1]}]
        verdict "spread_${label}_$corner" [expr {$spread <= $spread_limit}] \
            [format "%.1f ps over %d registers, from %.1f ps (%s) to %.1f ps (%s), limit %.0f ps" \
                $spread [dict size $arrivals] [lindex $first 1] [plain_name [[lindex $first 0] getName]] \
                [lindex $last 1] [plain_name [[lindex $last 0] getName]] $spread_limit]
    }

    # Bus stages 1 and 3, the reset register and the pixel port registers
    # against their own mean
    check "mean_${label}_$corner" {
        if {$failed_arrival ne ""} {
            error $failed_arrival
        }
        set values {}
        dict for {inst entry} $arrivals {
            if {[lindex $entry 0] ne "bus_stage_2"} {
                lappend values [list $inst [lindex $entry 1]]
            }
        }
        set mean [expr {[::tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / double([llength $values])}]
        set worst ""
        set outside 0
        foreach value $values {
            set offset [expr {[lindex $value 1] - $mean}]
            if {abs($offset) > $mean_limit} {
                incr outside
            }
            if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
                set worst [list [lindex $value 0] $offset]
            }
        }
        verdict "mean_${label}_$corner" [expr {$outside == 0}] \
            [format "%d registers about a mean of %.1f ps, farthest %+.1f ps (%s), %d beyond %.0f ps" \
                [llength $values] $mean [lindex $worst 1] [plain_name [[lindex $worst 0] getName]] $outside $mean_limit]
    }
}

finish "skew check at $corner"
