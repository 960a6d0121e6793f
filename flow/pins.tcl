# ==============================================================================
# pins.tcl
# Port placement by edge and the phase-detect pin order
# ==============================================================================

source [file join [file dirname [info script]] regions.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

# Free tracks
# Supply straps reach the die edge, so a pin takes only a track that keeps the
# wide-metal spacing to every strap on its layer.
proc free_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set clearance [expr {[$layer getWidth] / 2 + [ord::microns_to_dbu 0.072]}]

    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                if {$vertical} {
                    lappend blocked [list [$box xMin] [$box xMax]]
                } else {
                    lappend blocked [list [$box yMin] [$box yMax]]
                }
            }
        }
    }

    set free {}
    foreach track $tracks {
        set clear 1
        foreach span $blocked {
            if {$track > [lindex $span 0] - $clearance && $track < [lindex $span 1] + $clearance} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    return $free
}

# Spread pins over free tracks
# Each port takes the free track nearest its even share of the span, and no
# track below the previous port's, so that the order holds along the edge.
proc spread_pins {ports layer_name edge low high} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tracks [free_tracks $layer_name]
    set count [llength $ports]
    set step [expr {($high - $low) / $count}]
    set index 0
    for {set i 0} {$i < $count} {incr i} {
        set want [ord::microns_to_dbu [expr {$low + ($i + 0.5) * $step}]]
        while {$index < [llength $tracks] - 1 &&
               abs([lindex $tracks [expr {$index + 1}]] - $want) <= abs([lindex $tracks $index] - $want)} {
            incr index
        }
        set track [ord::dbu_to_microns [lindex $tracks $index]]
        switch $edge {
            west  { set location [list 0.0 $track] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
            south { set location [list $track 0.0] }
            north { set location [list $track [ord::dbu_to_microns [$die yMax]]] }
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer_name \
            -location $location -force_to_die_boundary
        incr index
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc bus_width {name} {
    return [llength [get_ports "$name\[*\]"]]
}

# Pin spans
# North and south pins stay within the centre column, clear of its corners.
lassign [lindex [dict get [floorplan_regions] centre_column] 0] centre_x0 - centre_x1 -
set pin_low  [expr {[ord::dbu_to_microns $centre_x0] + $pin_corner_space}]
set pin_high [expr {[ord::dbu_to_microns $centre_x1] - $pin_corner_space}]

# North edge
# Pixel input, clock, reset and scan sit above the input stage, with the clock
# in the middle of the edge. Chains 0 to 7 enter west of it and 8 to 15 east.
set half_chains [expr {[bus_width scan_in] / 2}]
set data_bits [bus_bits in_data [bus_width in_data]]
set half_data [expr {[llength $data_bits] / 2}]
set north_ports [concat \
    [lrange [bus_bits scan_out [bus_width scan_out]] 0 [expr {$half_chains - 1}]] \
    [lrange [bus_bits scan_in [bus_width scan_in]] 0 [expr {$half_chains - 1}]] \
    [lrange $data_bits 0 [expr {$half_data - 1}]] \
    in_valid in_sof in_sol pix_clk rst_n scan_en \
    [lrange $data_bits $half_data end] \
    [lrange [bus_bits scan_in [bus_width scan_in]] $half_chains end] \
    [lrange [bus_bits scan_out [bus_width scan_out]] $half_chains end]]
spread_pins $north_ports $edge_pin_layer_north_south north $pin_low $pin_high

# South edge
set data_bits [bus_bits out_data [bus_width out_data]]
set half_data [expr {[llength $data_bits] / 2}]
set south_ports [concat \
    [lrange $data_bits 0 [expr {$half_data - 1}]] \
    out_valid out_sof out_sol \
    [lrange $data_bits $half_data end]]
spread_pins $south_ports $edge_pin_layer_north_south south $pin_low $pin_high

# West and east edges
# The phase-detect bus spreads over the whole height, bit 0 southmost, and
# runs straight across on M6.
spread_pins [bus_bits pd_in [bus_width pd_in]] $edge_pin_layer_west_east west 0.0 $die_height
spread_pins [bus_bits pd_out [bus_width pd_out]] $edge_pin_layer_west_east east 0.0 $die_height

# Phase-detect pin order
# The hand-off file lists every bit of both buses from the placed pins.
proc write_pin_order {path} {
    set block [ord::get_db_block]
    set file [open $path w]
    puts $file "# Phase-detect pin order of the launceston block"
    puts $file "# Generated by flow/pins.tcl from the placed pins"
    puts $file "port,bit,edge,layer,x_um,y_um"
    foreach bus {pd_in pd_out} {
        set edge [expr {$bus eq "pd_in" ? "west" : "east"}]
        for {set i 0} {$i < [bus_width $bus]} {incr i} {
            set bterm [$block findBTerm "$bus\[$i\]"]
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            puts $file [format "%s,%d,%s,%s,%.3f,%.3f" $bus $i $edge \
                [[$box getTechLayer] getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    close $file
}
write_pin_order $::env(FLOW_RESULTS)/pd_pin_order.csv
