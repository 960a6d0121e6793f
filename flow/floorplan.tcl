# ==============================================================================
# floorplan.tcl
# Outline, SRAM array, keep-outs, taps, grid and pins
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Outline
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_width + 2 * $die_margin_x}] [expr {$core_height + 2 * $die_margin_y}]] \
    -core_area [list $die_margin_x $die_margin_y \
        [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_flow_routing_layers
set core [$block getCoreArea]

# SRAM array
# Raw banks fill the west half and guide banks the east half. Bank k stands in
# row k/4 (south first) and at distance k%4 from the centre column, so that raw
# and guide banks of one index mirror each other. Columns pair up around the
# vertical channels with their pins facing, and the north row is flipped so
# that clock and address pins face the middle channel.
set sram [[ord::get_db] findMaster $sram_master]
set macro_width  [$sram getWidth]
set channel      [ord::microns_to_dbu $channel_width]
set half_width   [expr {4 * $macro_width + 2 * $channel}]
set centre_width [expr {[$core dx] - 2 * $half_width}]
set column_x [list \
    [$core xMin] \
    [expr {[$core xMin] + $macro_width + $channel}] \
    [expr {[$core xMin] + 2 * $macro_width + $channel}] \
    [expr {[$core xMin] + 3 * $macro_width + 2 * $channel}]]
foreach x [lrange $column_x 0 3] {
    lappend column_x [expr {$x + $half_width + $centre_width}]
}
set column_pins_east {1 0 1 0 1 0 1 0}

# Each row stands on the M4 track grid, so that every pin meets a track, at
# the place nearest its core edge: at most one track pitch inside it.
set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set pin_box [lindex [[lindex [[$sram findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_from_bottom [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_from_top [expr {[$sram getHeight] - $pin_from_bottom}]
set south_y [$core yMin]
set south_y [expr {$south_y + ($m4_pitch - ($south_y + $pin_from_bottom - $m4_origin) % $m4_pitch) % $m4_pitch}]
set north_y [expr {[$core yMax] - [$sram getHeight]}]
set north_y [expr {$north_y - (($north_y + $pin_from_top - $m4_origin) % $m4_pitch)}]
set row_y [list $south_y $north_y]

set placed_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]
    if {[regexp $raw_bank_pattern $plain_name -> bank]} {
        set column [expr {3 - $bank % 4}]
    } elseif {[regexp $guide_bank_pattern $plain_name -> bank]} {
        set column [expr {4 + $bank % 4}]
    } else {
        error "SRAM $name belongs to neither bank group"
    }
    set row [expr {$bank / 4}]
    set orient [lindex {{R0 MY} {MX R180}} $row [lindex $column_pins_east $column]]
    place_macro -macro_name $name -exact -orientation $orient \
        -location [list [ord::dbu_to_microns [lindex $column_x $column]] \
            [ord::dbu_to_microns [lindex $row_y $row]]]
    $inst setPlacementStatus FIRM
    incr placed_macros
}
if {$placed_macros != 16} {
    error "found $placed_macros SRAMs, expected 16"
}

# Keep-outs
# Rows stop a little short of the pin edges, which leaves the pins' escape on
# M4 free, and one row short of the edges that face the middle channel.
set halo_x [ord::microns_to_dbu $halo_pin_side]
set halo_y [ord::microns_to_dbu $halo_row_side]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setHalo $halo_x $halo_y $halo_x $halo_y 0
    }
}
cut_rows -endcap_master $tap_master \
    -halo_width_x $halo_pin_side -halo_width_y $halo_row_side

# Phase-detect stages
# The bus stages would settle anywhere along their straight path, since every
# spot on it gives the same wire length. Each stage is held in a strip down
# the middle of its area, stage 1 in the west-most channel, stage 2 in the
# centre column and stage 3 in the east-most channel, where the clock tree
# and the port budgets expect them. The placer closes such a strip to other
# cells, so it is kept narrow. It is marked a fence only after the repairs
# on global routes (global_route.tcl).
source [file join [file dirname [info script]] regions.tcl]
set channels [floorplan_channel_columns]
set stage_areas [list \
    [lindex $channels 0] \
    [lindex [dict get [floorplan_regions] centre_column] 0] \
    [lindex $channels end]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_width [ord::microns_to_dbu $pd_strip_width]
foreach stage $pd_stage_registers area $stage_areas {
    lassign $area x0 y0 x1 y1
    set left [expr {($x0 + $x1 - $strip_width) / 2}]
    set left [expr {$left - $left % $site_width}]
    set region [odb::dbRegion_create $block $stage]
    odb::dbBox_create $region $left $y0 [expr {$left + $strip_width}] $y1
    set group [odb::dbGroup_create $region $stage]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "$stage\\\[*" [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "no registers of $stage"
    }
    puts [format "%s: %d registers held in x %.3f to %.3f um" $stage $members \
        [ord::dbu_to_microns $left] [ord::dbu_to_microns [expr {$left + $strip_width}]]]
}

# Taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance \
    -halo_width_x $halo_pin_side -halo_width_y $halo_row_side

# Taps in short rows
# The stock rule may leave a short row beside a macro without a tap. Every
# row is walked, and taps go into any stretch that lies farther than the
# kit's limit from the nearest tap of its row.
set tap [[ord::get_db] findMaster $tap_master]
set site_width [[$tap getSite] getWidth]
set reach [ord::microns_to_dbu $tap_limit]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
}
set added_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set xs {}
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend xs $x
            }
        }
    }
    set xs [lsort -integer $xs]
    set ends [concat [list [expr {[$box xMin] - $reach}]] $xs [list [expr {[$box xMax] + $reach}]]]
    foreach left [lrange $ends 0 end-1] right [lrange $ends 1 end] {
        set pieces [expr {($right - $left + 2 * $reach - 1) / (2 * $reach)}]
        for {set piece 1} {$piece < $pieces} {incr piece} {
            set x [expr {$left + ($right - $left) * $piece / $pieces}]
            set x [expr {max([$box xMin], min([$box xMax] - [$tap getWidth], $x))}]
            set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
            set inst [odb::dbInst_create $block $tap "TAP_SHORT_ROW_$added_taps"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr added_taps
        }
    }
}
puts "taps added in short rows: $added_taps"

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Pins
source [file join [file dirname [info script]] pins.tcl]

# Clock entry buffer
# The clock pin drives one buffer in the row under it, fixed before
# placement, so that the pin's own net stays a few micrometres long. The
# hand-off views then see a buffer's input as the clock load, and the long
# wire to the tree's root lies behind it. The buffer takes the free sites
# nearest the pin, beside the stage 2 strip.
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set entry_master [[ord::get_db] findMaster $clock_entry]
set entry_width [$entry_master getWidth]
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
        lappend blocked [$inst getBBox]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend blocked $box
    }
}
proc site_free {x0 y0 x1 y1} {
    global blocked
    foreach box $blocked {
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            return 0
        }
    }
    return 1
}
set best {}
set best_distance 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set distance_y [expr {[$pin_box yMin] - [$row_box yMax]}]
    if {$distance_y > [ord::microns_to_dbu $clock_entry_reach]} {
        continue
    }
    set site [$row getSpacing]
    for {set x [$row_box xMin]} {$x + $entry_width <= [$row_box xMax]} {incr x $site} {
        set distance [expr {abs($x + $entry_width / 2 - $pin_x) + $distance_y}]
        if {$distance > [ord::microns_to_dbu $clock_entry_reach] || ($best ne "" && $distance >= $best_distance)} {
            continue
        }
        if {[site_free $x [$row_box yMin] [expr {$x + $entry_width}] [$row_box yMax]]} {
            set best [list $x [$row_box yMin] [$row getOrient]]
            set best_distance $distance
        }
    }
}
if {$best eq ""} {
    error "no free site within $clock_entry_reach um of the clock pin"
}
set clock_net [[$block findBTerm $clock_port] getNet]
set entry_net [odb::dbNet_create $block $clock_entry_net]
$entry_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $entry_net
}
set entry [odb::dbInst_create $block $entry_master $clock_entry_name]
[$entry findITerm A] connect $clock_net
[$entry findITerm Y] connect $entry_net
$entry setOrient [lindex $best 2]
$entry setLocation [lindex $best 0] [lindex $best 1]
$entry setPlacementStatus FIRM
$entry setDoNotTouch 1
global_connect
puts [format "clock entry buffer %s at (%.3f, %.3f) um, %.3f um from the pin" $clock_entry_name \
    [ord::dbu_to_microns [lindex $best 0]] [ord::dbu_to_microns [lindex $best 1]] \
    [ord::dbu_to_microns $best_distance]]

write_db $::env(FLOW_RESULTS)/1_floorplan.odb
