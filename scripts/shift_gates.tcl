# ==============================================================================
# shift_gates.tcl
# Shift mode's scan enable held at the scan flops
# ==============================================================================

# The kit's ICG cells give their CLK to GCLK arcs 'when' conditions on ENA and
# SE, and with SE a constant the timer passes no rising edge through them. With
# scan_en held at 1 at the port, every register behind a clock gate loses its
# clock edge and its shift paths. The enable is therefore held at the scan
# flops' SE pins, and its paths to the gates' SE pins, which stay free, are cut.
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
