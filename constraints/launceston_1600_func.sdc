# ==============================================================================
# launceston_1600_func.sdc
# Functional mode constraints, 1.6 GHz grade, in ps and fF
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Pixel clock
# ------------------------------------------------------------------------------
create_clock -name pix_clk -period 625.0 [get_ports pix_clk]
set_clock_uncertainty -setup 20.0 [get_clocks pix_clk]
set_clock_uncertainty -hold   8.0 [get_clocks pix_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks pix_clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% in place of 5%, and its
# setup checks grow by 10% too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan shift is off in functional mode, so scan_en is held at 0.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival pix_clk]

# ------------------------------------------------------------------------------
# Pixel input, north
# ------------------------------------------------------------------------------
set pixel_inputs [get_ports {in_valid in_sof in_sol in_data[*] rst_n}]
set_input_delay {*}$outside -max 300.0 $pixel_inputs
set_input_delay {*}$outside -min   0.0 $pixel_inputs

# ------------------------------------------------------------------------------
# Bayer output, south
# ------------------------------------------------------------------------------
set pixel_outputs [get_ports {out_valid out_sof out_sol out_data[*]}]
set_output_delay {*}$outside -max 270.0 $pixel_outputs
set_output_delay {*}$outside -min   0.0 $pixel_outputs

# ------------------------------------------------------------------------------
# Phase-detect bus, west to east
# ------------------------------------------------------------------------------
set_input_delay  {*}$outside -max 350.0 [get_ports {pd_in[*]}]
set_input_delay  {*}$outside -min   0.0 [get_ports {pd_in[*]}]
set_output_delay {*}$outside -max 330.0 [get_ports {pd_out[*]}]
set_output_delay {*}$outside -min   0.0 [get_ports {pd_out[*]}]

# ------------------------------------------------------------------------------
# Scan ports, north
# ------------------------------------------------------------------------------
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 300.0 $scan_inputs
set_input_delay  {*}$outside -min   0.0 $scan_inputs
set_output_delay {*}$outside -max 270.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0.0 [get_ports {scan_out[*]}]
