# Copies the lane's skew FIFO with the reset of its fill level removed, so that the level, and
# in_ready behind it, stay unknown after reset.
lassign $argv input output

set channel [open $input]
set text [read $channel]
close $channel

if {[regsub {(?n)^\s*level <= '0;\n} $text {} text] != 1} {
    error "$input has no reset of level"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
