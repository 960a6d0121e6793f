# ==============================================================================
# launceston_shift.sdc
# Scan shift mode constraints, in ps and fF
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Pixel clock at the shift rate
# ------------------------------------------------------------------------------
create_clock -name pix_clk -period 10000.0 [get_ports pix_clk]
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
# Every scan flop shifts in this mode, so scan_en is held at 1.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival pix_clk]

# ------------------------------------------------------------------------------
# Every port, tester timing
# ------------------------------------------------------------------------------
set_input_delay  {*}$outside -max 4000.0 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min    0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000.0 [all_outputs]
set_output_delay {*}$outside -min    0.0 [all_outputs]
