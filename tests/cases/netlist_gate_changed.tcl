# Copies a routed netlist with the first two-input AND gate made an OR gate of the same size and
# threshold voltage. Arguments: the netlist and the copy.
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel
if {![regexp -indices {\mAND2x2_ASAP7_75t_(L|R|SL)\M} $text found]} {
    error "no AND2x2 cell in $source"
}
lassign $found first last
set cell [string range $text $first $last]
set text [string replace $text $first $last [string map {AND2 OR2} $cell]]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "case: one $cell made [string map {AND2 OR2} $cell]"
