# ==============================================================================
# pdn.tcl
# Rails and strap mesh from M1 to M7
# ==============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Widths and pitches are derived from the block's 2% share of static drop in
# the physical section of the specification. M7 straps are the block's supply
# pins, where the top's M8 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
    -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
    -offset [expr {$m7_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7 stand 34 nm apart, and the rules ask
# for 45 nm between V6 cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# The M5 straps run on over the macros and drop onto their M4 supply pins.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $halo_pin_side $halo_row_side $halo_pin_side $halo_row_side]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
