# ==============================================================================
# place.tcl
# Timing-driven placement, repair and placed reports
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] chains.tcl]
set block [ord::get_db_block]

# Global placement
global_placement -timing_driven -density $placement_density
detailed_placement

# Chains and scan enable tree again
# Placement for timing moves the flops away from the places that the scan
# stage stitched them by. Once they are legal, the chains are stitched again
# and the scan enable tree is built anew on their places; later repair
# moves a flop by a few sites at most.
stitch_chains $scan_chain_count
remove_scan_enable_tree
build_scan_enable_tree
detailed_placement

# Ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Timing repair
# Setup only: hold is repaired once the clock tree stands.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

write_db $::env(FLOW_RESULTS)/3_place.odb
write_def $::env(FLOW_RESULTS)/launceston.placed.def
write_verilog -remove_cells [list $tap_master] $::env(FLOW_RESULTS)/launceston.placed.v

# Reports
estimate_parasitics -placement
report_design_area
report_region_utilization
report_cell_usage
report_worst_slack -max
report_tns

# Threshold mix
# Taps are left out of the count, since they carry no logic.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
puts [format "slvt share: %d of %d instances, %.1f%%" $slvt_cells $logic_cells \
    [expr {100.0 * $slvt_cells / $logic_cells}]]

# Worst path of each class
set flops [all_registers -edge_triggered]
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"]]
set sram_inputs [get_pins $sram_pins -filter "direction == input"]
set sram_clocks [get_pins $sram_pins -filter "lib_pin_name == clk"]
set classes [dict create \
    input_to_register  [list -from [all_inputs -no_clocks] -to $flops] \
    register_to_output [list -from $flops -to [all_outputs]] \
    sram_read          [list -through $sram_clocks] \
    sram_write         [list -to $sram_inputs] \
    register_to_register [list -from $flops -to $flops]]
dict for {class selection} $classes {
    puts "==== $class"
    report_checks -path_delay max -format full_clock_expanded -digits 1 \
        -fields {slew cap fanout} {*}$selection
}

# Split of the near paths
hook after_placement

# Congestion
# A trial global route shows where the placement crowds the layers. It is
# not kept: the routing stage routes afresh.
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt
