# ==============================================================================
# mutate.tcl
# Guide window with its centre-valid flag stuck
# ==============================================================================
#
# tcl mutate.tcl SOURCE TARGET VALUE, inside Yosys. Writes the guide window
# of SOURCE as module guide_window_mutant, with centre_valid loaded from the
# constant VALUE (0 or 1).

lassign $argv source target value

if {$value ni {0 1}} {
  error "mutate.tcl: value $value is neither 0 nor 1"
}

set file [open $source]
set text [read $file]
close $file

# Each text replaced must stand exactly once in the source, so that a change
# of the RTL stops the proof rather than leaves the mutant out.
set replacements [list \
  "module guide_window ("                   "module guide_window_mutant (" \
  "centre_valid <= shift_in & newest_real;" "centre_valid <= 1'b$value;"]

foreach {old new} $replacements {
  set rest  [string map [list $old ""] $text]
  set count [expr {([string length $text] - [string length $rest]) / [string length $old]}]
  if {$count != 1} {
    error "mutate.tcl: '$old' stands $count times in $source, expected once"
  }
  set text [string map [list $old $new] $text]
}

set file [open $target w]
puts -nonewline $file $text
close $file

yosys log "mutate.tcl: $target has centre_valid stuck at $value\n"
