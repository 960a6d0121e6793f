# ==============================================================================
# synth.tcl
# gatesyn script: launceston for ASAP7 at SS
# ==============================================================================
#
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
# LIBERTY (cell libraries, SRAM last), LEF and RC_FILE come from the environment.

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first library sets the units (ps, fF), so the SRAM view in ns and pF comes last.
read_liberty {*}$::env(LIBERTY)

# Flops without a scan twin, so that each flop can become SDFH after the floorplan
set flops_without_scan {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_*}

# Latches, scan flops and clock gates enter only by instantiation
set instantiated_only {DHLx* DLLx* SDFH* SDFL* ICGx*}

# The platform bars its weakest drives
set weak_drives {*x1p*_ASAP7* *xp*_ASAP7*}

# SLVT stays on logic, where it is limited by its leakage price
set slvt_registers {DFF*_ASAP7_75t_SL}

set_dont_use [concat $flops_without_scan $instantiated_only $weak_drives $slvt_registers]

# Wires of the process
read_lef {*}$::env(LEF)
flow_source $::env(RC_FILE)

# SLVT counts as 40% larger than its RVT twin, against the specification's cap of 25% of
# instances. A late derate of 5% beyond the SDC's leaves room for what placement loses. At
# 0.625 ns 2% gave 56.6% starting utilization against 57.5%, but its paths needed so much
# more repair on global routes that the router could not clear the north-east channel.
set_layout_estimate -figures {leak_price 0.4 derate 0.05}

# ------------------------------------------------------------------------------
# Registers as written
# ------------------------------------------------------------------------------
# Constant and equal registers stay, so that every register of the RTL pairs by name in the
# equivalence and sign-off checks, and each stores its own value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top launceston {*}$rtl_files
set_reset_inputs rst_n
set_keep_hierarchy -all -across
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
write_netlist -flat -paths $out_dir/launceston.v
