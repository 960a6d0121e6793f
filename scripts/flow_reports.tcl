# ==============================================================================
# flow_reports.tcl
# Layout and timing facts of the routed block
# ==============================================================================
#
# openroad -no_init -exit scripts/flow_reports.tcl
# REPORT_DEF, REPORT_SETTINGS, REPORT_CORNER, REPORT_MODE, REPORT_SDC and
# REPORT_SPEF come from the environment. REPORT_LAYOUT=1 adds the layout facts
# and extracts REPORT_SPEF, which the other sessions then read.

source $::env(REPORT_SETTINGS)
set corner $::env(REPORT_CORNER)
set mode   $::env(REPORT_MODE)

proc fact {name args} {
    puts "fact $name [join $args { }]"
}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------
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

read_def $::env(REPORT_DEF)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
if {[info exists ::env(REPORT_LAYOUT)] && $::env(REPORT_LAYOUT)} {

    # Legal placement
    set placement_error [catch {check_placement -verbose} message]
    fact placement_errors $placement_error

    # Macros
    # A macro must be placed, upright or mirrored, on the manufacturing grid,
    # inside the core and clear of every other macro.
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set illegal 0
    foreach inst $macros {
        set box [$inst getBBox]
        set problems {}
        if {![$inst isPlaced]} {
            lappend problems "not placed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend problems "orientation [$inst getOrient]"
        }
        set origin [$inst getOrigin]
        if {$grid > 0 && ([lindex $origin 0] % $grid || [lindex $origin 1] % $grid)} {
            lappend problems "off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                lappend problems "overlaps [$other getName]"
            }
        }
        if {[llength $problems]} {
            incr illegal
            puts "illegal macro [$inst getName]: [join $problems {, }]"
        }
    }
    fact macros [llength $macros]
    fact illegal_macros $illegal

    # Supply pins
    # Every supply pin of every cell must sit on a supply net of its own kind.
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr unconnected
                if {$unconnected <= 20} {
                    puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    fact unconnected_supply_pins $unconnected
    foreach net {VDD VSS} {
        fact supply_net_pieces $net [catch {check_power_grid -net $net}]
    }

    # Routed nets
    # A signal net with two or more pins and no wire is unrouted.
    set unrouted 0
    set signal_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr signal_nets
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 20} {
                puts "unrouted net [$net getName]"
            }
        }
    }
    fact signal_nets $signal_nets
    fact unrouted_nets $unrouted

    # Parasitics for every session of this layout, with the cut resistances
    # that the flow and sign-off give the vias
    set tech [ord::get_db_tech]
    dict for {layer ohms} $via_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(REPORT_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The constraints are read as sign-off reads them, with the tree built. A
# warning between the two marks is a constraint that matches nothing.
set ::clock_tree_built 1
puts "==== constraints $mode begin"
foreach sdc $::env(REPORT_SDC) {
    read_sdc $sdc
}
puts "==== constraints $mode end"

# The timer passes no rising edge through an ICG cell whose test enable is
# held at 1, which would leave every register behind a clock gate unclocked in
# shift mode. There the hold moves from the scan enable port to the scan flops'
# own enable pins, which keeps the clock gates open as the cells do.
if {$mode eq "shift"} {
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

puts "==== setup checks $mode begin"
check_setup -verbose
puts "==== setup checks $mode end"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
read_spef $::env(REPORT_SPEF)
fact setup_slack_ps $mode $corner [format %.1f [worst_slack -max]]
fact hold_slack_ps  $mode $corner [format %.1f [worst_slack -min]]
fact setup_tns_ps   $mode $corner [format %.1f [total_negative_slack -max]]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
