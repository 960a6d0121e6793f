# ==============================================================================
# eco_common.tcl
# Session setup and edit bookkeeping of the layout ECO
# ==============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir clock_skew.tcl]
source [file join $flow_dir reports.tcl]
source [file join $flow_dir chains.tcl]
source [file join $flow_dir regions.tcl]
source [file join $flow_dir hold_mend.tcl]
source [file join $flow_dir extract.tcl]
set ::clock_tree_built 1
read_constraints
hook before_repair
set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
# Settings of the ECO
# ------------------------------------------------------------------------------
set eco_tap_buffer   BUFx4_ASAP7_75t_R
set eco_tap_distance 20.0
set eco_leaf_reach   30.0
set eco_leaf_loads   5

# The last round's hold repair keeps more setup slack than the release's own
# ECO, because the router then takes neighbours of every touched net again.
set eco_last_hold_margin  6.5
set eco_last_setup_margin 30.0

# ------------------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------------------
# A net's signature holds its pins with their cells' masters and places. A
# net whose signature changes loses its wire and is routed again.
proc cell_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $table
}

proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list port [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {first second} {
    lassign [inst_centre $first] x1 y1
    lassign [inst_centre $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Logic that drives nothing goes, up to registers, macros and ports.
set removed {}
proc remove_dead_logic {net} {
    global removed
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_logic $input
        }
    }
}

# ------------------------------------------------------------------------------
# Legalizing and routing
# ------------------------------------------------------------------------------
# Start cells are locked, so only new cells and buffers move, each to the
# nearest free sites. The rows of the centre column are full, and its only
# free sites lie in the strip of the second bus stage, which the placer keeps
# closed to other cells. A new cell whose first place lies in the column
# therefore joins the strip's group.
proc legalize_new_cells {} {
    global start_cells
    set block [ord::get_db_block]
    lassign [lindex [dict get [floorplan_regions] centre_column] 0] column_left - column_right -
    set strip [$block findGroup phase_detect.centre_stage]
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && [$inst getGroup] eq "NULL"} {
            lassign [$inst getLocation] x
            if {$x >= $column_left && $x < $column_right} {
                $strip addInst $inst
            }
        }
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -use_diamond_legalizer
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set rerouted [dict create]
proc unroute_touched_nets {before} {
    global rerouted
    set block [ord::get_db_block]
    set touched {}
    dict for {name pins} [net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend touched $name
            dict set rerouted $name 1
        }
    }
    return $touched
}

proc route_touched_nets {} {
    global signal_layers top_layer drc_report
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer $top_layer \
        -output_drc $drc_report -verbose 1
    set violations [count_router_violations $drc_report]
    puts "router violations: $violations"
    return $violations
}
