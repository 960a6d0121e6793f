# ==============================================================================
# views_timing.tcl
# Worst slack by interface of the hand-off views
# ==============================================================================
#
# sta or openroad -no_init -exit scripts/views_timing.tcl, with VIEWS_LIBERTY,
# VIEWS_SDC and VIEWS_FIGURES (written) in the environment, and either
#   VIEWS_LEF, VIEWS_NETLIST and VIEWS_SPEF: the routed block, flat, in openroad
#   VIEWS_MODEL and VIEWS_WRAPPER_DIR: the block's timing view as one cell of a
#   wrapper, with the specification's budgets, in sta
# VIEWS_STANDALONE=1 fails the run when the constraints load the sign-off helper.

foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}

# Interfaces
set interfaces {
    pixel_in    from {in_valid in_sof in_sol in_data[*] rst_n}
    bayer_out   to   {out_valid out_sof out_sol out_data[*]}
    bus_in      from {pd_in[*]}
    bus_out     to   {pd_out[*]}
    scan_in     from {scan_in[*]}
    scan_enable from {scan_en}
    scan_out    to   {scan_out[*]}
}

# ------------------------------------------------------------------------------
# Block as a cell
# ------------------------------------------------------------------------------
if {[info exists ::env(VIEWS_MODEL)] && $::env(VIEWS_MODEL) ne ""} {
    read_liberty $::env(VIEWS_MODEL)
    set work $::env(VIEWS_WRAPPER_DIR)
    file mkdir $work
    set cell [lindex [get_lib_cells */launceston] 0]
    if {$cell eq ""} {
        puts "views_timing: $::env(VIEWS_MODEL) has no cell launceston"
        exit 2
    }

    # Wrapper
    # Every port of the cell is a port of the wrapper, buses at their width.
    set widths [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $name -> name bit
        set direction [get_property $pin direction]
        set width [expr {[dict exists $widths $name] ? max([lindex [dict get $widths $name] 1], $bit + 1) : $bit + 1}]
        dict set widths $name [list $direction $width]
    }
    set declarations {}
    set connections {}
    dict for {name entry} $widths {
        lassign $entry direction width
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        lappend declarations "    $direction $range$name;"
        lappend connections "        .$name\($name\)"
    }
    set wrapper [open $work/launceston_wrapper.v w]
    puts $wrapper "module launceston_wrapper ([join [dict keys $widths] {, }]);"
    puts $wrapper [join $declarations "\n"]
    puts $wrapper "    launceston block (\n[join $connections ",\n"]\n    );"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work/launceston_wrapper.v
    link_design launceston_wrapper

    # Budgets
    # The wrapper's clock port drives the block's clock pin. The top clocks its
    # own registers at the block's register arrival, so the specification's
    # budgets count from the arrival that the block's hand-off constraints give
    # for this corner. The view's clock-to-output arcs are nominal, while its
    # setup and hold arcs carry the derates already, so the top's 5% derates
    # apply to the cell as to any other and leave its checks alone.
    set handoff [open $::env(VIEWS_SDC) r]
    set handoff_text [read $handoff]
    close $handoff
    if {![regexp -line {^set clock_arrival_late\s+([-0-9.]+)} $handoff_text -> late]
        || ![regexp -line {^set clock_arrival_early\s+([-0-9.]+)} $handoff_text -> early]} {
        puts "views_timing: $::env(VIEWS_SDC) gives no clock arrival"
        exit 2
    }
    set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
    set lines [list \
        "set_clock_uncertainty -setup 20.0 \[get_clocks pix_clk\]" \
        "set_clock_uncertainty -hold   8.0 \[get_clocks pix_clk\]" \
        "set_propagated_clock \[get_clocks pix_clk\]" \
        "set_timing_derate -early 0.95 -cell_delay" \
        "set_timing_derate -late  1.05 -cell_delay" \
        "set_timing_derate -early 0.95 -net_delay" \
        "set_timing_derate -late  1.05 -net_delay" \
        "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]" \
        "set_load 4.0 \[all_outputs\]"]
    if {$mode eq "func"} {
        if {![regexp -line {^create_clock -name pix_clk -period ([0-9.]+) } $handoff_text -> period]} {
            puts "views_timing: $::env(VIEWS_SDC) gives no period of pix_clk"
            exit 2
        }
        set budgets {
            {in_valid in_sof in_sol in_data[*] rst_n} input  300.0
            {out_valid out_sof out_sol out_data[*]}   output 270.0
            {pd_in[*]}                                input  350.0
            {pd_out[*]}                               output 330.0
        }
        set lines [linsert $lines 0 "create_clock -name pix_clk -period $period \[get_ports pix_clk\]"]
        lappend lines "set_case_analysis 0 \[get_ports scan_en\]"
    } else {
        # Tester timing at every port, with scan_en free so that its own arcs are timed
        set budgets {
            {in_valid in_sof in_sol in_data[*] rst_n pd_in[*] scan_en scan_in[*]} input  4000.0
            {out_valid out_sof out_sol out_data[*] pd_out[*] scan_out[*]}         output 4000.0
        }
        set lines [linsert $lines 0 "create_clock -name pix_clk -period 10000.0 \[get_ports pix_clk\]"]
    }
    foreach {ports direction budget} $budgets {
        set sign [expr {$direction eq "input" ? "+" : "-"}]
        lappend lines \
            [format "set_%s_delay -clock pix_clk -max %.3f \[get_ports {%s}\]" $direction [expr "$budget $sign $late"] $ports] \
            [format "set_%s_delay -clock pix_clk -min %.3f \[get_ports {%s}\]" $direction [expr "0.0 $sign $early"] $ports]
    }
    set sdc [open $work/launceston_wrapper.sdc w]
    puts $sdc [join $lines "\n"]
    close $sdc
    read_sdc $work/launceston_wrapper.sdc

# ------------------------------------------------------------------------------
# Routed block, flat
# ------------------------------------------------------------------------------
# The flat block is timed in openroad with the LEFs, so that the helper behind
# the project's port budgets leaves the SRAMs out of the mean clock arrival, and
# in shift mode with the scan enable held at the scan flops, as sign-off times
# both. VIEWS_SCAN_ENABLE=free leaves scan_en without a constant, to time it
# against the shift views.
} else {
    foreach lef $::env(VIEWS_LEF) {
        read_lef $lef
    }
    read_verilog $::env(VIEWS_NETLIST)
    link_design launceston
    read_spef $::env(VIEWS_SPEF)

    source [file join [file dirname [info script]] shift_gates.tcl]
    set file [open $::env(VIEWS_SDC) r]
    set original [read $file]
    close $file
    set text $original
    if {[info exists ::env(VIEWS_SCAN_ENABLE)] && $::env(VIEWS_SCAN_ENABLE) eq "free"} {
        set text [free_scan_enable $text]
    } elseif {[holds_scan_enable_at_port $text]} {
        set text [hold_scan_enable_at_flops $text]
    }
    set sdc $::env(VIEWS_SDC)
    if {$text ne $original} {
        set sdc $::env(VIEWS_FIGURES).sdc
        set file [open $sdc w]
        puts -nonewline $file $text
        close $file
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    if {[info exists ::env(VIEWS_STANDALONE)] && $::env(VIEWS_STANDALONE)
        && [info commands at_mean_arrival] ne ""} {
        puts "views_timing: $::env(VIEWS_SDC) loads the sign-off helper"
        exit 2
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
# One line for each check and interface, in ps, or 'none' where no
# constrained path runs.
proc worst_of {direction ports side} {
    set ends [find_timing_paths -$direction [get_ports $ports] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    set worst none
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set figures [open $::env(VIEWS_FIGURES) w]
puts $figures "sdc $::env(VIEWS_SDC)"
foreach {check side} {setup max hold min} {
    puts $figures [format "%s all %.3f" $check [worst_slack -$side]]
    foreach {interface direction ports} $interfaces {
        set worst [worst_of $direction $ports $side]
        puts $figures [format "%s %s %s" $check $interface \
            [expr {$worst eq "none" ? "none" : [format %.3f $worst]}]]
    }
}
close $figures
puts "views_timing: wrote $::env(VIEWS_FIGURES)"
