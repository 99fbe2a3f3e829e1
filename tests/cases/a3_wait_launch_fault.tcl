# Copies a3's APB bridge with the access phase dropped from the launch out of WAIT, as a2 has it, so
# that a request waiting when presetn falls is launched with whatever the bus then carries.
lassign $argv input output

set channel [open $input]
set text [read $channel]
close $channel

set pattern {\(\(state == WAIT\) & access_phase & handshake_idle\)}
if {[regsub $pattern $text {((state == WAIT) \& handshake_idle)} text] != 1} {
    error "$input has no access phase in the launch from WAIT"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
