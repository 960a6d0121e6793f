# ==============================================================================
# mutate.tcl
# Guide window whose cross flags miss the reset
# ==============================================================================
#
# tcl mutate.tcl SOURCE TARGET MUTANT, inside Yosys. Writes the guide window of
# SOURCE as module guide_window_mutant. MUTANT is one of:
#   no_cross_reset  reset condition of cross_valid and cross_last stuck at 0
#   cross_stuck     cross_valid loaded with 0, a control that must fail

lassign $argv source target mutant

set replacements [list "module guide_window (" "module guide_window_mutant ("]

switch -- $mutant {
  no_cross_reset {
    lappend replacements \
      "    if (reset) begin\n      cross_valid <= 1'b0;\n      cross_last  <= 1'b0;" \
      "    if (1'b0) begin\n      cross_valid <= 1'b0;\n      cross_last  <= 1'b0;"
  }
  cross_stuck {
    lappend replacements "cross_valid <= centre_valid;" "cross_valid <= 1'b0;"
  }
  default {
    error "mutate.tcl: unknown mutant $mutant"
  }
}

set file [open $source]
set text [read $file]
close $file

# Each text replaced must stand exactly once in the source, so that a change
# of the RTL stops the proof rather than leaves the mutant out.
foreach {old new} $replacements {
  set rest  [string map [list $old ""] $text]
  set count [expr {([string length $text] - [string length $rest]) / [string length $old]}]
  if {$count != 1} {
    error "mutate.tcl: '[regsub -all {\s+} [string trim $old] { }]' stands $count times in $source, expected once"
  }
  set text [string map [list $old $new] $text]
}

set file [open $target w]
puts -nonewline $file $text
close $file

yosys log "mutate.tcl: $target holds mutant $mutant\n"
