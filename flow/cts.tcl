# ==============================================================================
# cts.tcl
# Clock tree, SRAM clock taps, timing repair at both corners
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]
source [file join [file dirname [info script]] reports.tcl]
set block [ord::get_db_block]

# Clock entry buffer out of the way
# The tree is built from the clock port as if the entry buffer were not
# there, since the tree builder would put a root buffer of its own on each
# side of it. The buffer takes the tree's root net back once the tree
# stands.
set clock_net [[$block findBTerm $clock_port] getNet]
set entry [$block findInst $clock_entry_name]
set entry_net [$block findNet $clock_entry_net]
$entry setDoNotTouch 0
[$entry findITerm A] disconnect
foreach iterm [$entry_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $clock_net
    }
}

# SRAM clock gates off the clock
# Each macro's clock runs through a clock gate of its own. The tree builder
# would give those gates a tree of their own, balanced without regard to the
# registers that feed the macros. The gates' clock pins leave the clock
# until the register tree stands, and take taps on it below.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set pin [$inst findITerm $sram_clock_pin]
        set gate ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $clock_net} {
            error "[$inst getName] is not clocked through a clock gate on $clock_port"
        }
        [$gate findITerm CLK] disconnect
        lappend sram_clocks $pin
    }
}
puts "SRAM clock pins taken off the clock: [llength $sram_clocks]"

# Clock tree
# Skew is bounded, so that the tree is not spent on data paths and the bus
# and port registers stay near the mean.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr none

# Clock entry buffer back in
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $entry_net
}
[$entry findITerm A] connect $clock_net
$entry setDoNotTouch 1

# Ungated tree
# The nets from the clock port down through tree buffers alone, by level.
# Nets behind clock gates are left out, since an SRAM must not take a gated
# clock.
proc tree_levels {net} {
    set levels [list [list $net]]
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        if {[llength $next]} {
            lappend levels $next
        }
        set frontier $next
    }
    return $levels
}
set tree [tree_levels $clock_net]
puts "ungated tree: [llength $tree] levels, [llength [concat {*}$tree]] nets"

# Trunk rule
# The trunk runs from the port down the centre column and along the middle
# channel to the vertical channels. Its nets take twice the spacing on M5 to
# M7, which halves their coupling. A wider wire is of no use here, since the
# kit's cuts would have to be as wide and the router writes it as a taper.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
foreach net [concat {*}[lrange $tree 0 [expr {$trunk_levels - 1}]]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts "trunk net [$net getName]"
}

proc sta_pin {iterm} {
    return [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Propagated clocks
# The constraints are read again behind the tree, on its estimated wires, so
# that the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# Chains by clock leaf
# The chains are stitched again by the clock arrival of each leaf net at the
# fast corner, where scan hold binds.
source [file join [file dirname [info script]] chains.tcl]
set fast_scene [lindex $timing_corners end]
set leaf_arrivals [dict create]
foreach inst [scan_flops] {
    set clock_pin [$inst findITerm CLK]
    set name [[$clock_pin getNet] getName]
    if {![dict exists $leaf_arrivals $name]} {
        dict set leaf_arrivals $name [clock_arrival [sta_pin $clock_pin] $fast_scene]
    }
}
puts "leaf nets of the scan flops: [dict size $leaf_arrivals]"
stitch_chains $scan_chain_count $leaf_arrivals [ord::microns_to_dbu $scan_bin_height]

# Scan enable tree again
# The tree stage and its repairs move clock gates and flops away from the
# tiles that the scan enable tree was built on, which left leaf nets of
# 100 um and more. The tree is built again on the final places.
remove_scan_enable_tree
build_scan_enable_tree
detailed_placement
estimate_parasitics -placement

# SRAM clock taps
# Each macro's clock gate stands beside the macro's clock pin, fed from the
# ungated tree net near the pin whose arrival lets the pin lead the
# registers' mean by the set lead at the fast corner. The clock then covers
# the macros' input hold, and the reads gain as much.
set register_pins [register_clock_pins]
set register_mean [mean_arrival $register_pins $fast_scene]
set reach [ord::microns_to_dbu $sram_tap_reach]
set candidates {}
foreach net [concat {*}[lrange $tree 1 end]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            lassign [$iterm getAvgXY] - x y
            lappend candidates [list $net $x $y [clock_arrival $driver $fast_scene]]
        }
    }
}

# The tree net within reach of a point whose arrival lies nearest the aim.
proc nearest_tap {x y aim} {
    global candidates reach
    set best ""
    set best_gap 1e9
    foreach candidate $candidates {
        lassign $candidate net net_x net_y arrival
        if {abs($net_x - $x) + abs($net_y - $y) > $reach} {
            continue
        }
        set gap [expr {abs($arrival - $aim)}]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "no tree net within reach of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
    }
    return $best
}


# The gate stands in the channel beside the pin, clear of the halo, in a
# stronger size that drives the pin as a clock buffer would. Its delay is
# first taken as set, and each tap is chosen again once it is known. The
# gates are then kept out of repair.
set tap_aim [expr {$register_mean - $sram_clock_lead - $sram_tap_delay}]
set taps {}
set db [ord::get_db]
foreach pin $sram_clocks {
    set inst [$pin getInst]
    lassign [$pin getAvgXY] - pin_x pin_y
    set box [$inst getBBox]
    set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
    set gate_x [expr {$pin_x + $side * [ord::microns_to_dbu [expr {$halo_pin_side + 0.5}]]}]
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    $gate swapMaster [$db findMaster $sram_gate_master]
    $gate setLocation $gate_x [expr {$pin_y - $pin_y % [[$gate getMaster] getHeight]}]
    [$gate findITerm CLK] connect [nearest_tap $pin_x $pin_y $tap_aim]
    lappend taps [list $pin $gate]
}
detailed_placement
estimate_parasitics -placement

foreach tap $taps {
    lassign $tap pin gate
    set input [$gate findITerm CLK]
    set delay [expr {[clock_arrival [sta_pin $pin] $fast_scene] - [clock_arrival [sta_pin $input] $fast_scene]}]
    lassign [$pin getAvgXY] - pin_x pin_y
    set net [nearest_tap $pin_x $pin_y [expr {$register_mean - $sram_clock_lead - $delay}]]
    if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
    }
    $gate setDoNotTouch 1
    puts [format "SRAM gate %s on %s, gate %.1f ps" [[$pin getInst] getName] [$net getName] $delay]
}
detailed_placement

# Timing repair
# Setup is repaired at the slow corner and hold at both corners in both
# modes, since every scene is loaded.
hook before_repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $::env(FLOW_RESULTS)/4_cts.odb

# Reports
estimate_parasitics -placement
report_stage_figures "clock tree"
report_clock_spread
report_worst_paths

# SRAM lead
# Each SRAM clock pin's lead over the registers' mean, at every scene.
foreach scene [get_scenes] {
    set name [get_name $scene]
    set mean [mean_arrival $register_pins $name]
    set leads {}
    foreach pin $sram_clocks {
        set inst [$pin getInst]
        set sram_pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$sram_clock_pin]
        lappend leads [expr {$mean - [clock_arrival $sram_pin $name]}]
    }
    puts [format "SRAM clock lead at %s: %.1f to %.1f ps" $name \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 3
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 3
