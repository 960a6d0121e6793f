# ==============================================================================
# after_routing.tcl
# laypnr's wiring check and split of the near paths
# ==============================================================================

# check_wiring traces every net by its metal for opens, dead ends and rings.
puts "wiring faults: [check_wiring]"

# report_failing_paths lists, register by register, where the time of each
# path within 30 ps of the limit goes: logic, buffers, wire and skew.
report_failing_paths -format tsv -slack_max 30 -file $::env(FLOW_REPORTS)/near_paths_routed.tsv
