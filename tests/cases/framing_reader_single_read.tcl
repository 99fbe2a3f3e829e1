# Copies a2's reader with one buffer read in flight at a time and none while the queue holds a word,
# so the gearbox window runs short of words in PRIME and during a packet frame's payload.
lassign $argv input output

set channel [open $input]
set text [read $channel]
close $channel

set term {outstanding < 3'(QUEUE_DEPTH);}
set at [string first $term $text]
if {$at < 0} {
    error "$input has no read issue on a free queue entry"
}
set text [string replace $text $at [expr {$at + [string length $term] - 1}] {outstanding == 3'd0;}]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
