# ==============================================================================
# mutate.tcl
# Configuration registers with a WHITE copy left out of reset
# ==============================================================================
#
# tcl mutate.tcl SOURCE TARGET MUTANT, inside Yosys. Writes the configuration
# registers of SOURCE as module config_registers_mutant. MUTANT is one of:
#   no_active_reset  active_white not loaded with DEFAULT_WHITE by reset
#   no_shadow_reset  shadow_white not loaded with DEFAULT_WHITE by reset, a
#                    control that must fail

lassign $argv source target mutant

set replacements [list "module config_registers (" "module config_registers_mutant ("]

switch -- $mutant {
  no_active_reset {
    lappend replacements "      active_white      <= DEFAULT_WHITE;\n" ""
  }
  no_shadow_reset {
    lappend replacements "      shadow_white      <= DEFAULT_WHITE;\n" ""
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
