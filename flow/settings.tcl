# ==============================================================================
# settings.tcl
# Layout settings of the launceston block by stage
# ==============================================================================

# Design
set design_name      launceston

# Kit
set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set corner_process   {slow SS fast FF}
set site_name        asap7sc7p5t
set tap_master       TAPCELL_ASAP7_75t_R
set sram_master      fakeram7_256x256

# Outline
# The core is derived in the physical section of the specification from the
# first synthesized area at 56% starting utilization, in whole rows. The die
# adds one row above and below it, and twice that at each side, so that the
# outermost rails and cell pins stay inside the die and the outline stays
# exactly twice as wide as tall.
set core_height      171.99
set core_width       [expr {2.0 * $core_height}]
set die_margin_y     0.27
set die_margin_x     [expr {2.0 * $die_margin_y}]
set utilization_goal 0.56
set region_limit     0.70

# Macro array
set channel_width    10.0
set raw_bank_pattern   {raw_bank\[(\d+)\]}
set guide_bank_pattern {guide_bank\[(\d+)\]}

# Phase-detect stages, west to east
set pd_stage_registers {phase_detect.west_stage phase_detect.centre_stage phase_detect.pd_out}
set pd_strip_width   2.16

# Keep-outs
# The pin side keeps 1.62 um, since at 1.08 um the global route overflowed by
# a track at the pin edges of raw banks 1 and 4.
set halo_pin_side    1.62
set halo_row_side    0.54
set tap_distance     25.0
set tap_limit        30.0

# Pins
set edge_pin_layer_north_south M5
set edge_pin_layer_west_east   M6
set pin_corner_space 2.0

# Power grid
set rail_width       0.018
set m5_width         0.120
set m5_pitch         1.62
set m6_width         0.288
set m6_pitch         6.48
set m7_width         0.544
set m7_pitch         5.40

# Drop estimate
# The top's M8 pitch is the one stated for integration. Sign-off measures
# the drop at the workload; this estimate only sizes the grid.
set supply_voltage   0.70
set sram_power       0.002
set top_m8_pitch     10.80
set estimate_activity 0.2

# Scan
set scan_chain_count 16
set scan_enable_tile 6.0
set scan_enable_buffer BUFx4_ASAP7_75t_R
# A leaf drives at most 16 pins of its tile, so that its net stays short
# once routed.
set scan_enable_leaf_loads 16
# The chain ends are registers that reset clears, but for the packet
# decoder's, whose payload count loads from the packet words.
set chain_end_exceptions {decoder.*}
# Once the tree stands, the chains are ordered by clock arrival within bins
# of this height along each half strip.
set scan_bin_height  20.0

# Placement
set placement_density 0.62
set setup_margin      0.0

# Clock tree
# The tree is built of LVT buffers, which cut its insertion delay and with it
# the share that on-chip variation takes. The clock entry buffer stands
# within the reach of the clock pin. The SRAM lead is the macro clock's lead
# over the registers' mean at the fast corner, where input hold binds, and
# the tap delay is the first guess of the macro clock gate's delay.
set clock_port        pix_clk
set clock_entry       BUFx16f_ASAP7_75t_L
set clock_entry_name  clock_entry
set clock_entry_net   clock_entry_out
set clock_entry_reach 5.0
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                       BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew    25.0
set trunk_levels      4
set sram_clock_pin    clk
set sram_clock_lead   45.0
set sram_gate_master  ICGx4_ASAP7_75t_L
set sram_tap_delay    30.0
set sram_tap_reach    45.0
set cts_setup_margin  10.0
set hold_margin       10.0

# Global route
# The SLVT share is trimmed to the goal after the first setup repair, from
# cells whose paths keep more than the floor of slack, 2 points under the
# specification's cap of 25% of instances.
set grt_setup_margin  5.0
set slvt_goal         23.0
set slvt_trim_floor   40.0

# Slew
# Share of each slew limit, in percent, that repair keeps in hand on routed
# wires. The router's timer reads the slew at the far pins of long routed
# nets up to 38% below sign-off's timer on the same parasitics.
set slew_margin       40

# Routing
set signal_layers    {M2 M7}
set clock_layers     {M5 M7}
set top_layer        M7
set filler_cells     {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                      FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
# The setup margin is the one that sign-off's reading should keep. Hold
# keeps 6 ps on the router's extraction, which reads up to 7 ps better than
# sign-off's. With the chains ordered by clock arrival few hops need hold
# delay, so the rounds stay small enough for the router. A last round
# repairs slew, setup and hold on sign-off's extraction, where the ECO's
# timer read worst hold at FF as sign-off did and worst setup at SS 1.6 ps
# better, because each session takes its own register as the mean clock
# arrival. It keeps 7 ps of hold, so that the block keeps its own margin
# against the 4 to 6 ps that flat timing inside a top can take, and 4 ps of
# setup, and a hold buffer must leave setup its 4 ps. One such round runs:
# in further rounds the reroutes moved setup by up to 220 ps, and one
# register that setup repair upsized was legalized 67 um from its port,
# where its clock pin broke the clock slew limit.
set eco_setup_margin         15.0
set eco_hold_margin           6.0
set eco_signoff_hold_margin   7.0
set eco_signoff_setup_margin  4.0
set eco_signoff_rounds        1

# Hold repair on global routes stops with hundreds of endpoints short of its
# margin, since the rows are packed where the fixes want their cells. Each such endpoint
# whose setup slack exceeds the room below then gets one buffer before its
# pin alone (hold_mend.tcl). On the layout of commit 8b862a3 the ECO had
# ended at +3.1 ps of hold at FF; with these 405 buffers it ended at +7.0 ps,
# and setup at SS at +10.5 ps against +1.5 ps. The same mend on the routed
# layout, after the ECO, failed: the legalizer skips sites under wires, moved
# the buffers 34 to 61 um, and setup at SS fell to -30.0 ps.
set mend_master          BUFx2_ASAP7_75t_R
set mend_setup_room      60.0

# A routed net counts as detoured when its wire exceeds both the length and
# the multiple of its pins' span below.
set eco_detour_length 60.0
set eco_detour_ratio  2.0
set eco_rounds        3

# Extraction
# Via resistances in ohms, as the kit's estimates give them.
set via_resistance   {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
