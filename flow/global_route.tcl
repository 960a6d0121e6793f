# ==============================================================================
# global_route.tcl
# Global route, congestion map and repair on its wires
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] hold_mend.tcl]
set ::clock_tree_built 1
read_constraints
hook before_repair

# Global route
# Detailed routing starts only from a route without overflow, so the route
# must end clean.
global_route -verbose \
    -congestion_report_file $::env(FLOW_REPORTS)/5_1_congestion.rpt

# Timing on global routes
# The port budgets are read again on the routes' estimates.
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
puts "==== before repair on global routes"
report_scene_slack

# Repair on global routes
# The edits are routed again incrementally, so that the guides stay whole.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin
set mends [mend_hold_endpoints $hold_margin]
detailed_placement
report_mends $mends
global_route -end_incremental
check_placement

write_db $::env(FLOW_RESULTS)/5_1_global_route.odb

# Reports
estimate_parasitics -global_routing
report_stage_figures "global route"
report_clock_spread
report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 3
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 3
