# ==============================================================================
# write_gds.tcl
# laypnr's stream-out of the final layout
# ==============================================================================

# write_gds takes the platform's KLayout technology for its layer map and
# copies each cell's layout from the kit's GDS. The SRAM macros have none in
# the kit, so they stay empty cells.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_db $::env(FLOW_DB_IN)
write_gds -tech $platform_dir/KLayout/asap7.lyt \
    -cells [lmap flavour {R L SL} {set gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds}] \
    -allow_empty {fakeram7_.*} \
    $::env(FLOW_GDS)
