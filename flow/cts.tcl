# ==============================================================================
# cts.tcl
# Clock tree, SRAM clock taps, timing repair at both corners
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]
source [file join [file dirname [info script]] reports.tcl]
set block [ord::get_db_block]

# SRAM clock pins off the clock
# The tree builder would give the macros a tree of their own, balanced
# without regard to the registers that feed them. Their clock pins leave the
# clock until the register tree stands, and take taps on it below.
set clock_net [[$block findBTerm $clock_port] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set pin [$inst findITerm $sram_clock_pin]
        if {[$pin getNet] ne $clock_net} {
            error "[$inst getName] is not clocked by $clock_port"
        }
        $pin disconnect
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

# Propagated clocks
# The constraints are read again behind the tree, so that the port budgets
# count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM clock pin takes a buffer of its own beside the pin, fed from the
# ungated tree net near the pin whose arrival lets the pin lead the
# registers' mean by the set lead at the fast corner. The clock then covers
# the macros' input hold, and the reads gain as much.
set fast_scene [lindex $timing_corners end]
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

proc sta_pin {iterm} {
    return [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# The buffer stands in the channel beside the pin, clear of the halo. Its
# delay is first taken as set, and each tap is chosen again once it is
# known. The buffers are then kept out of repair.
set tap_aim [expr {$register_mean - $sram_clock_lead - $sram_tap_delay}]
set taps {}
set tap_index 0
foreach pin $sram_clocks {
    set inst [$pin getInst]
    lassign [$pin getAvgXY] - pin_x pin_y
    set box [$inst getBBox]
    set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
    set buffer_x [expr {$pin_x + $side * [ord::microns_to_dbu [expr {$halo_pin_side + 0.5}]]}]
    $pin connect [nearest_tap $pin_x $pin_y $tap_aim]
    set buffer [insert_buffer -buffer_cell $sram_tap_buffer -load_pins [sta_pin $pin] \
        -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name sram_clock_tap_$tap_index -net_name sram_clock_$tap_index]
    lappend taps [list $pin [$block findInst [get_full_name $buffer]]]
    incr tap_index
}
estimate_parasitics -placement

foreach tap $taps {
    lassign $tap pin buffer
    set input [$buffer findITerm A]
    set delay [expr {[clock_arrival [sta_pin $pin] $fast_scene] - [clock_arrival [sta_pin $input] $fast_scene]}]
    lassign [$pin getAvgXY] - pin_x pin_y
    set net [nearest_tap $pin_x $pin_y [expr {$register_mean - $sram_clock_lead - $delay}]]
    if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
    }
    $buffer setDoNotTouch 1
    puts [format "SRAM tap %s on %s, buffer %.1f ps" [[$pin getInst] getName] [$net getName] $delay]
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
