# ==============================================================================
# after_estimates.tcl
# Estimates of laypnr that foretell extraction
# ==============================================================================

# laypnr's estimates follow the kit's extraction rules once they are read,
# which prices each net by the layers it will take.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
