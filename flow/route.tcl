# ==============================================================================
# route.tcl
# Detailed route, antennas, fill and the routed views
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
read_constraints
hook before_repair

# Detailed route
# Signals keep to M2 to M7, with M1 only for pin access, and M8 and M9 are
# left to the top's grid.
set drc_report $::env(FLOW_REPORTS)/5_route_drc.rpt
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1
puts "router violations: [count_router_violations $drc_report]"

# Antennas
check_antennas -report_file $::env(FLOW_REPORTS)/5_route_antenna.rpt

# Fill
# Every gap in the rows takes a filler, so that wells and implants run on
# from cell to cell. Fillers carry no metal but their rails, so they are
# placed on the routed design.
filler_placement $filler_cells
global_connect
check_placement

# Routed views
# They are written before extraction, which drops the router's patches.
write_db $::env(FLOW_RESULTS)/5_route.odb
write_def $::env(FLOW_RESULTS)/launceston.routed.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $::env(FLOW_RESULTS)/launceston.routed.v

# Extraction
# The rules and via resistances are those that sign-off extracts with.
source [file join [file dirname [info script]] extract.tcl]
extract_routed_parasitics $::env(FLOW_RESULTS)/launceston.routed.spef

# Reports
hook after_routing
report_stage_figures "route"
report_clock_spread
report_worst_paths
