# ==============================================================================
# check_pd.tcl
# Phase-detect pin order and bus latency
# ==============================================================================
#
# openroad -no_init -exit scripts/check_pd.tcl, with CHECK_DEF and
# CHECK_NETLIST in the environment

source [file join [file dirname [info script]] check_lib.tcl]

# Targets of the specification
set bus_width  320
set bus_layer  M6
set bus_stages 3
set bus_clock  pix_clk

set def_path [input_file CHECK_DEF]
set netlist_path [input_file CHECK_NETLIST]
stop_on_error "DEF $def_path" {
    set layout [def_block $def_path]
}
stop_on_error "netlist $netlist_path" {
    set block [netlist_block $netlist_path]
}
puts "layout: $def_path"
puts "netlist: $netlist_path"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set die [$layout getDieArea]
set pins [dict create]
set missing {}
foreach bus {pd_in pd_out} {
    for {set bit 0} {$bit < $bus_width} {incr bit} {
        set bterm [$layout findBTerm "$bus\[$bit\]"]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend missing "$bus\[$bit\]"
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        dict set pins $bus $bit $boxes
    }
}

check pd_pins_present {
    verdict pd_pins_present [expr {[llength $missing] == 0}] \
        [expr {[llength $missing] == 0 ? "$bus_width pins of pd_in and of pd_out" : "missing [join [lrange $missing 0 5] {, }]"}]
}

check pd_pin_edges {
    set wrong {}
    dict for {bus bits} $pins {
        dict for {bit boxes} $bits {
            foreach box $boxes {
                if {$bus eq "pd_in" && [$box xMin] != [$die xMin]} {
                    lappend wrong "$bus\[$bit\] off the west edge"
                } elseif {$bus eq "pd_out" && [$box xMax] != [$die xMax]} {
                    lappend wrong "$bus\[$bit\] off the east edge"
                }
            }
        }
    }
    verdict pd_pin_edges [expr {[llength $missing] == 0 && [llength $wrong] == 0}] \
        [expr {[llength $wrong] == 0 ? "pd_in on the west edge, pd_out on the east edge" : [join [lrange $wrong 0 5] {, }]}]
}

check pd_pin_layer {
    set wrong {}
    dict for {bus bits} $pins {
        dict for {bit boxes} $bits {
            foreach box $boxes {
                if {[[$box getTechLayer] getName] ne $bus_layer} {
                    lappend wrong "$bus\[$bit\] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    verdict pd_pin_layer [expr {[llength $missing] == 0 && [llength $wrong] == 0}] \
        [expr {[llength $wrong] == 0 ? "every bus pin on $bus_layer" : [join [lrange $wrong 0 5] {, }]}]
}

# Bit 0 is southmost, and every bit stands north of the bit below it.
check pd_pin_order {
    set wrong {}
    dict for {bus bits} $pins {
        set previous ""
        for {set bit 0} {$bit < $bus_width} {incr bit} {
            if {![dict exists $bits $bit]} {
                continue
            }
            set box [lindex [dict get $bits $bit] 0]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$previous ne "" && $y <= $previous} {
                lappend wrong "$bus\[$bit\] not north of $bus\[[expr {$bit - 1}]\]"
            }
            set previous $y
        }
    }
    verdict pd_pin_order [expr {[llength $missing] == 0 && [llength $wrong] == 0}] \
        [expr {[llength $wrong] == 0 ? "both buses ascend from bit 0 southmost" : [join [lrange $wrong 0 5] {, }]}]
}

# ------------------------------------------------------------------------------
# Bus paths in the netlist
# ------------------------------------------------------------------------------
# Each bit is followed from its input port through repeaters to the data
# pin of one register, from that register's output to the next, and from
# the last to its output port. Scan inputs and scan outputs on the way belong
# to the chains and are passed over. Any other load is logic on the bus.
proc bus_path {block bit} {
    global bus_stages
    set port [$block findBTerm "pd_in\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return [list {} 0 "pd_in\[$bit\] missing"]
    }
    set net [$port getNet]
    set flops {}
    set parity 0
    while 1 {
        lassign [repeater_loads $net] loads reached
        set ports {}
        foreach entry $reached {
            if {![string match scan_out* [[lindex $entry 0] getName]]} {
                lappend ports $entry
            }
        }
        set registers {}
        set logic {}
        foreach load $loads {
            lassign $load iterm inversion
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                continue
            }
            if {$pin eq "D" && [is_register $inst]} {
                lappend registers [list $inst $inversion]
            } else {
                lappend logic "[plain_name [$inst getName]]/$pin"
            }
        }
        set stage [llength $flops]
        if {[llength $logic] > 0} {
            return [list $flops $parity "pd_in\[$bit\] meets logic after $stage flops at [lindex $logic 0]"]
        }
        if {$stage == $bus_stages} {
            set names [lmap entry $ports {[lindex $entry 0] getName}]
            if {[llength $registers] > 0 || $names ne [list "pd_out\[$bit\]"]} {
                set reached [concat $names [lmap entry $registers {plain_name [[lindex $entry 0] getName]}]]
                return [list $flops $parity "pd_in\[$bit\] reaches [expr {[llength $reached] ? [join $reached {, }] : {nothing}}] after $stage flops"]
            }
            return [list $flops [expr {$parity ^ [lindex $ports 0 1]}] ""]
        }
        if {[llength $registers] != 1 || [llength $ports] > 0} {
            set names [lmap entry $ports {[lindex $entry 0] getName}]
            return [list $flops $parity "pd_in\[$bit\] reaches [llength $registers] registers and ports {$names} after $stage flops"]
        }
        lassign [lindex $registers 0] flop inversion
        lappend flops $flop
        set parity [expr {$parity ^ $inversion}]
        if {[$flop findITerm QN] ne "NULL"} {
            set parity [expr {1 - $parity}]
        }
        set net [output_net $flop]
        if {$net eq "NULL"} {
            return [list $flops $parity "pd_in\[$bit\] stops at the open output of [plain_name [$flop getName]]"]
        }
    }
}

set paths [dict create]
for {set bit 0} {$bit < $bus_width} {incr bit} {
    dict set paths $bit [bus_path $block $bit]
}

check pd_latency {
    set wrong {}
    dict for {bit entry} $paths {
        if {[lindex $entry 2] ne ""} {
            lappend wrong [lindex $entry 2]
        }
    }
    verdict pd_latency [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] == 0 ? "every pd_in\[i\] reaches pd_out\[i\] through exactly $bus_stages flops and repeaters alone" : "[llength $wrong] bits wrong: [join [lrange $wrong 0 3] {, }]"}]
}

check pd_polarity {
    set inverted {}
    dict for {bit entry} $paths {
        if {[lindex $entry 2] eq "" && [lindex $entry 1] != 0} {
            lappend inverted $bit
        }
    }
    verdict pd_polarity [expr {[llength $inverted] == 0}] \
        [expr {[llength $inverted] == 0 ? "no complete path inverts its bit" : "inverted bits [join [lrange $inverted 0 9] {, }]"}]
}

# Every stage register takes the rising edge of the port clock through
# buffers and inverter pairs alone, since the bus is not gated.
check pd_clock {
    set wrong {}
    set count 0
    dict for {bit entry} $paths {
        foreach flop [lindex $entry 0] {
            incr count
            set name [plain_name [$flop getName]]
            if {![regexp {^S?DFFH|^SDFH} [master_of $flop]]} {
                lappend wrong "$name is [master_of $flop]"
                continue
            }
            set clock [[$flop findITerm CLK] getNet]
            if {$clock eq "NULL"} {
                lappend wrong "$name has no clock"
                continue
            }
            lassign [repeater_source $clock] kind source parity
            if {$kind ne "port" || [$source getName] ne $bus_clock || $parity != 0} {
                lappend wrong "$name clocked from [expr {$kind eq {cell} ? [master_of $source] : $kind}]"
            }
        }
    }
    verdict pd_clock [expr {$count > 0 && [llength $wrong] == 0}] \
        [expr {[llength $wrong] == 0 ? "$count stage registers on the rising edge of $bus_clock, ungated" : [join [lrange $wrong 0 3] {, }]}]
}

finish "phase-detect check"
