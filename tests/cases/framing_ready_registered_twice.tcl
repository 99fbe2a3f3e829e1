# Copies the framing crossbar with each lane's in_ready registered twice, so a low in_ready opens its
# gap in a frame a cycle later than the lane port allows and the lane's reserve hides it.
lassign $argv input output

set channel [open $input]
set text [read $channel]
close $channel

if {[regsub {(?n)^([ \t]*)// READY INPUT REGISTERS\n} $text "\\1logic \[3:0\] lane_ready_early;\n\n&" text] != 1} {
    error "$input has no ready input registers"
}
if {[regsub {(?n)^([ \t]*)lane_ready <= '0;\n} $text "\\1lane_ready_early <= '0;\n&" text] != 1} {
    error "$input has no reset of lane_ready"
}
if {[regsub {(?n)^([ \t]*)lane_ready <= lane_ready_in;\n} $text \
        "\\1lane_ready_early <= lane_ready_in;\n\\1lane_ready <= lane_ready_early;\n" text] != 1} {
    error "$input does not register lane_ready from lane_ready_in"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
