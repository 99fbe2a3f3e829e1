# Copies a2's gearbox with the window taken as full at the next edge once its first word can load,
# so the builder leaves PRIME a cycle early and every packet frame reaches its lane a cycle sooner.
lassign $argv input output

set channel [open $input]
set text [read $channel]
close $channel

set term {assign ready_next = ready || (loaded == 2'd1 && available);}
set at [string first $term $text]
if {$at < 0} {
    error "$input has no window term ready_next of a2"
}
set text [string replace $text $at [expr {$at + [string length $term] - 1}] \
    {assign ready_next = ready || (loaded == 2'd0 && available);}]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
