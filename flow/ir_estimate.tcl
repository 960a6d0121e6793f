# ==============================================================================
# ir_estimate.tcl
# Static drop of the placed grid, fed at the top's straps
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Power
# Each SRAM draws the specification's 2 mW. The logic's power comes from the
# placed netlist at the typical corner, with every input toggling in a fifth
# of the cycles, which lies above what the sign-off workload is expected to
# give.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    }
}
set_power_activity -input -activity $estimate_activity
estimate_parasitics -placement
report_power

# Feed points
# The top's M8 straps cross the block's M7 supply pins every top_m8_pitch for
# each net, VDD and VSS half a pitch apart. Only those crossings feed the
# grid.
set supply_volts [dict create VDD $supply_voltage VSS 0.0]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} {
                lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    set core [$block getCoreArea]
    set offset [expr {$net eq "VDD" ? $top_m8_pitch / 4 : 3 * $top_m8_pitch / 4}]
    set sources $::env(FLOW_REPORTS)/feed_points_$net.csv
    set file [open $sources w]
    for {set y [expr {[ord::dbu_to_microns [$core yMin]] + $offset}]} {$y < [ord::dbu_to_microns [$core yMax]]} \
        {set y [expr {$y + $top_m8_pitch}]} {
        foreach x [lsort -unique -real $straps] {
            puts $file "$x, $y, 0.5, [dict get $supply_volts $net]"
        }
    }
    close $file
    analyze_power_grid -net $net -vsrc $sources \
        -voltage_file $::env(FLOW_REPORTS)/ir_$net.csv
}
