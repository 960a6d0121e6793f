# ==============================================================================
# gates_to_enables.tcl
# Clock-gated flip-flops read as enabled flip-flops
# ==============================================================================
#
# tcl gates_to_enables.tcl, inside Yosys, on a flat design whose only clock
# is pix_clk. Each integrated clock gate is a latch, open while pix_clk is
# low, and an AND with pix_clk. A flip-flop on the gated clock becomes a
# flip-flop on pix_clk, enabled by the latch's input, which is the value that
# the latch holds at the rising edge. The latches and ANDs are left without
# loads.

yosys write_rtlil gated.il

set file [open gated.il]
set lines [split [read $file] \n]
close $file

# Cells with their parameters and connections
set cells {}
set type ""

foreach line $lines {
  if {[regexp {^  cell (\S+) (\S+)$} $line -> type name]} {
    set pins [dict create]
    set parameters [dict create]
  } elseif {$type ne "" && [regexp {^    connect \\(\S+) (.+)$} $line -> pin signal]} {
    dict set pins $pin $signal
  } elseif {$type ne "" && [regexp {^    parameter \\(\S+) (.+)$} $line -> parameter value]} {
    dict set parameters $parameter $value
  } elseif {$type ne "" && $line eq "  end"} {
    dict set cells $name [list $type $pins $parameters]
    set type ""
  }
}

# Gate latches
set latch_input [dict create]

dict for {name cell} $cells {
  lassign $cell type pins parameters
  if {$type ne {$dlatch}} {
    continue
  }
  if {[dict get $pins EN] ne {\pix_clk} || ![regexp {^(1')?0$} [dict get $parameters EN_POLARITY]]} {
    error "gates_to_enables.tcl: latch $name is not open on a low pix_clk"
  }
  dict set latch_input [dict get $pins Q] [dict get $pins D]
}

# Gated clocks and their enables
set gate_enable [dict create]

dict for {name cell} $cells {
  lassign $cell type pins parameters
  if {$type ne {$and}} {
    continue
  }
  foreach {clock latch} [list [dict get $pins A] [dict get $pins B] [dict get $pins B] [dict get $pins A]] {
    if {$clock eq {\pix_clk} && [dict exists $latch_input $latch]} {
      dict set gate_enable [dict get $pins Y] [dict get $latch_input $latch]
    }
  }
}

if {[dict size $gate_enable] == 0 || [dict size $gate_enable] != [dict size $latch_input]} {
  error "gates_to_enables.tcl: [dict size $latch_input] latches but [dict size $gate_enable] gated clocks"
}

# Flip-flops to convert
set flop_types {$dff $dffe $adff $adffe $sdff $sdffe $sdffce $aldff $aldffe $dffsr $dffsre}
set converted [dict create]
set plain 0

dict for {name cell} $cells {
  lassign $cell type pins parameters
  if {$type ni $flop_types} {
    continue
  }
  set clock [dict get $pins CLK]
  if {![regexp {^(1')?1$} [dict get $parameters CLK_POLARITY]]} {
    error "gates_to_enables.tcl: $type $name is clocked on a falling edge"
  } elseif {$clock eq {\pix_clk}} {
    incr plain
  } elseif {$type eq {$dff} && [dict exists $gate_enable $clock]} {
    dict set converted $name [dict get $gate_enable $clock]
  } else {
    error "gates_to_enables.tcl: $type $name has clock $clock, neither pix_clk nor a gate"
  }
}

# Rewritten design
set output {}
set enable ""

foreach line $lines {
  if {[regexp {^  cell \$dff (\S+)$} $line -> name] && [dict exists $converted $name]} {
    set enable [dict get $converted $name]
    lappend output "  cell \$dffe $name" "    parameter \\EN_POLARITY 1"
  } elseif {$enable ne "" && [regexp {^    connect \\CLK } $line]} {
    lappend output "    connect \\CLK \\pix_clk" "    connect \\EN $enable"
  } else {
    if {$line eq "  end"} {
      set enable ""
    }
    lappend output $line
  }
}

set file [open enabled.il w]
puts -nonewline $file [join $output \n]
close $file

yosys design -reset
yosys read_rtlil enabled.il
yosys log "gates_to_enables.tcl: [dict size $gate_enable] gates, [dict size $converted] gated flip-flops made enabled, $plain on pix_clk\n"
