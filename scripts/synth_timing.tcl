# ==============================================================================
# synth_timing.tcl
# Worst paths of the synthesized netlist at SS
# ==============================================================================
#
# Run by sta with LIBERTY, NETLIST, SDC and REPORT_DIR in the environment. Wires carry no
# load here, so the figures are those of the cells alone.

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design launceston
read_sdc $::env(SDC)

set report_dir $::env(REPORT_DIR)

# ------------------------------------------------------------------------------
# Path groups by interface
# ------------------------------------------------------------------------------
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_256x256" *]

group_path -name pixel_input  -from [get_ports {in_* rst_n}]
group_path -name pixel_output -to   [get_ports {out_*}]
group_path -name bus_input    -from [get_ports {pd_in[*]}]
group_path -name bus_output   -to   [get_ports {pd_out[*]}]
group_path -name sram_read    -from $srams
group_path -name sram_write   -to   $srams

# Window read, into the lane registers
set lane_registers [get_cells -quiet {window_file.lane_*}]
if {[llength $lane_registers]} {
    group_path -name window_read -to $lane_registers
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} \
    -digits 1 > $report_dir/setup_by_group.txt
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $report_dir/setup_ends.txt
report_checks -path_delay min -group_path_count 3 -format full -digits 1 > $report_dir/hold_by_group.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

set summary [open $report_dir/summary.txt w]
puts $summary "worst setup slack [format %.1f [worst_slack -max]] ps"
puts $summary "worst hold slack [format %.1f [worst_slack -min]] ps"
puts $summary "tns setup [format %.1f [total_negative_slack -max]] ps"
close $summary
