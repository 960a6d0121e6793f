# ==============================================================================
# after_placement.tcl
# laypnr's split of the near paths into logic and wire
# ==============================================================================

# report_failing_paths lists, register by register, where the time of each
# path within 30 ps of the limit goes: logic, buffers, wire and skew.
report_failing_paths -format tsv -slack_max 30 -file $::env(FLOW_REPORTS)/near_paths.tsv
