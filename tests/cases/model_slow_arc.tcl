# Bad input for scripts/check_model.tcl: a copy of a timing model with the setup arc of one input made slower
#   tclsh tests/cases/model_slow_arc.tcl GOOD.lib BAD.lib pair_ready 200

lassign $argv good bad pin amount
set input [open $good]
set lines [split [read -nonewline $input] \n]
close $input

# Each timing group of the pin is held back until its end, and changed if it is a setup check.
set output_lines {}
set in_pin 0
set depth 0
set group {}
set changed 0
foreach line $lines {
  if {!$in_pin && [string first "pin(\"$pin\")" $line] >= 0} {
    set in_pin 1
    set depth 0
  }
  if {!$in_pin} {
    lappend output_lines $line
    continue
  }
  if {[string match "*timing()*" $line]} { set group {} }
  set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {[llength $group] || [string match "*timing()*" $line]} {
    lappend group $line
    if {[regexp {^\s*\}} $line] && $depth == 1} {
      if {[lsearch -regexp $group {timing_type : setup_}] >= 0} {
        set in_values 0
        set group [lmap row $group {
          if {[string match "*values(*" $row]} { set in_values 1 }
          if {$in_values} {
            set pieces [split $row \"]
            for {set i 1} {$i < [llength $pieces]} {incr i 2} {
              lset pieces $i [join [lmap value [split [lindex $pieces $i] ,] {format %.2f [expr {$value + $amount}]}] ,]
            }
            if {[string match "*)*" $row]} { set in_values 0 }
            set row [join $pieces \"]
          }
          set row
        }]
        incr changed
      }
      lappend output_lines {*}$group
      set group {}
    }
    continue
  }
  lappend output_lines $line
  if {$depth == 0} { set in_pin 0 }
}

if {!$changed} {
  puts stderr "$good has no setup arc on $pin"
  exit 1
}
set output [open $bad w]
puts $output [join $output_lines \n]
close $output
puts "$bad: setup arc of $pin slowed by $amount ps"
