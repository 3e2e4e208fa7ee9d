# Bad input for scripts/check_layout.tcl: a placed DEF with atom_valid moved
# from the north edge to the south edge
#   tclsh tests/cases/layout_moved_pin.tcl GOOD.def BAD.def

lassign $argv good bad
set in [open $good]
set text [read $in]
close $in

set pattern {(- atom_valid \+ NET atom_valid[^;]*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) )N}
if {![regsub $pattern $text {\1\2 42\4S} text]} {
  error "atom_valid has no placed pin in $good"
}

set out [open $bad w]
puts -nonewline $out $text
close $out
