# ==============================================================================
# shift_gates.tcl
# Shift mode's scan enable held at the scan flops
# ==============================================================================

# The kit's ICG cells keep their rising CLK to GCLK arc only under a 'when'
# condition that the timer leaves open once SE is a constant. With scan_en held
# at 1 at the port, every register behind a clock gate then has no rising clock
# edge, and its shift paths drop out of the report. The enable is therefore held
# at the scan flops' own SE pins, and its paths to the gates' SE pins, which
# stay free and pass the clock, are cut. That is the mode's constant, so nothing
# that the port's case analysis would time is lost.
proc hold_scan_enable_at_flops {text} {
    set port_line {set_case_analysis 1 [get_ports scan_en]}
    set start [string first $port_line $text]
    if {$start < 0 || [string first $port_line $text [expr {$start + 1}]] >= 0} {
        error "hold_scan_enable_at_flops: no single '$port_line'"
    }
    set pins [join [list \
        "set_case_analysis 1 \[get_pins -of_objects \[get_cells -hierarchical -filter \"ref_name =~ SDF*\"\] -filter \"lib_pin_name == SE\"\]" \
        "" \
        "# scan_en is a constant in this mode, so its paths to the clock gates' SE pins" \
        "# are cut. The gates' SE pins are left free, because the timer passes no" \
        "# rising edge through an ICG cell whose SE pin is a constant." \
        "set_false_path -through \[get_pins -of_objects \[get_cells -hierarchical -filter \"ref_name =~ ICG*\"\] -filter \"lib_pin_name == SE\"\]"] "\n"]
    return [string replace $text $start [expr {$start + [string length $port_line] - 1}] $pins]
}

# True for constraints that hold scan_en at the port
proc holds_scan_enable_at_port {text} {
    expr {[string first {set_case_analysis 1 [get_ports scan_en]} $text] >= 0}
}

# The shift constraints with scan_en free, as the shift views are written
proc free_scan_enable {text} {
    set port_line {set_case_analysis 1 [get_ports scan_en]}
    set start [string first $port_line $text]
    if {$start < 0 || [string first $port_line $text [expr {$start + 1}]] >= 0} {
        error "free_scan_enable: no single '$port_line'"
    }
    return [string replace $text $start [expr {$start + [string length $port_line] - 1}] \
        "# scan_en is left free here, so that its own paths are timed"]
}
