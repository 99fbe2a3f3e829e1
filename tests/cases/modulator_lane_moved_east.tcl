# Copies the placed top with its east lane moved 3 um further east, which widens the channel
# between the two eastern lanes past 12 um.
lassign $argv input output

set channel [open $input]
set text [read $channel]
close $channel

set pattern {(?n)^(\s*- u_lane3 lane \+ \w+ \( )(-?\d+)( -?\d+ \) \w+ ;)}
if {![regexp $pattern $text -> head x tail]} {
    error "$input places no u_lane3"
}
regsub $pattern $text "\\1[expr {$x + 3000}]\\3" text

set channel [open $output w]
puts -nonewline $channel $text
close $channel
