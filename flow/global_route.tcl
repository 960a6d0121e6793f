# ==============================================================================
# global_route.tcl
# Global route, congestion map and repair on its wires
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] hold_mend.tcl]
source [file join [file dirname [info script]] threshold.tcl]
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
# After the SLVT trim every repair keeps each cell's threshold, here and in
# the routing stage, which reads the setting from the database; the ECO
# stage lifts it for the few ends that miss their margins.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $grt_setup_margin
trim_slvt $slvt_goal $slvt_trim_floor
set_opt_config -keep_sizing_vt 1
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin
set mends [mend_hold_endpoints $hold_margin]

# Bus stage strips as fences
# Repair buffers and hold cells of the bus nets settle in the stage strips,
# which should hold the stage registers alone. With the strips fences from
# the floorplan, both setup repairs here were taken back for hold at the
# stage 1 registers, so each strip becomes a fence only once the repairs
# stand. The detailed placement below leaves the cells already in a strip
# where they are, even when moved out first; check-floorplan-final lists
# them.
foreach stage $pd_stage_registers {
    [[ord::get_db_block] findRegion $stage] setRegionType EXCLUSIVE
}
detailed_placement
report_mends $mends
global_route -end_incremental
check_placement

write_db $::env(FLOW_RESULTS)/5_1_global_route.odb

# Reports
estimate_parasitics -global_routing
report_stage_figures "global route"
report_clock_spread
report_worst_paths
report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 3
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 3
