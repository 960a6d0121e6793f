# ==============================================================================
# check_lib.tcl
# Verdicts and design loading for the layout checks
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0

proc verdict {item passed detail} {
    global failures
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# An item that cannot be judged fails, with the reason.
proc check {item body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $item 0 "could not be judged ($message)"
    }
}

proc finish {name} {
    global failures
    puts [expr {$failures == 0 ? "$name: all items passed" : "$name: $failures of the items failed"}]
    exit [expr {$failures == 0 ? 0 : 1}]
}

# A missing or unreadable input ends the check before any item.
proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL inputs: $variable is not given"
        exit 2
    }
    set path $::env($variable)
    if {![file readable $path] || [file size $path] == 0} {
        puts "FAIL inputs: $path ($variable) is missing, unreadable or empty"
        exit 2
    }
    return $path
}

proc stop_on_error {what body} {
    if {[catch {uplevel 1 $body} message]} {
        puts "FAIL inputs: $what ($message)"
        exit 2
    }
}

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$sram_master.lef

proc read_kit_lefs {} {
    global lef_files
    foreach lef $lef_files {
        read_lef $lef
    }
}

# A DEF in a database of its own, beside the one that holds the netlist
proc def_block {path} {
    global lef_files
    set db [odb::dbDatabase_create]
    foreach lef $lef_files {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $path]
    if {$chip eq "NULL" || $chip eq ""} {
        error "DEF $path unreadable"
    }
    return [$chip getBlock]
}

proc netlist_block {path} {
    global design_name
    suppress_message ORD 2011
    read_kit_lefs
    read_verilog $path
    link_design $design_name
    return [ord::get_db_block]
}

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------
proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB\d|CKBUF)} [master_of $inst]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [master_of $inst]]
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

# Registers by the kit's names: flops, latches and scan flops
proc is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [master_of $inst]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Every load reached from a net through repeaters, as {iterm parity}, and
# every port reached, as {bterm parity}. With inverters_allowed 0 an inverter
# is a load like any other gate.
proc repeater_loads {net {inverters_allowed 1}} {
    set loads {}
    set ports {}
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        lassign [lindex $pending end] net parity
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [list $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set following [output_net $inst]
            if {[is_buffer $inst] && $following ne "NULL"} {
                lappend pending [list $following $parity]
            } elseif {$inverters_allowed && [is_inverter $inst] && $following ne "NULL"} {
                lappend pending [list $following [expr {1 - $parity}]]
            } else {
                lappend loads [list $iterm $parity]
            }
        }
    }
    return [list $loads $ports]
}

# The port or register output behind a net, back through repeaters
proc repeater_source {net} {
    set parity 0
    set repeaters {}
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm $parity $repeaters]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list none {} $parity $repeaters]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst] && ![is_inverter $inst]} {
            return [list cell $inst $parity $repeaters]
        }
        lappend repeaters $inst
        if {[is_inverter $inst]} {
            set parity [expr {1 - $parity}]
        }
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return [list none {} $parity $repeaters]
        }
    }
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}
