# Copies a1's routed top netlist with the OFFSET register taken out of its chain again: the flop
# after it takes the scan input of the OFFSET register, so chain 39 is one flop shorter than a1's
# stitch report says.
lassign $argv netlist output

set channel [open $netlist]
set text [read $channel]
close $channel

if {![regexp {spare_28_flop_0\s+\([^;]*?\.SI\(([^()]+)\)} $text -> scan_input]} {
    error "$netlist has no OFFSET register spare_28_flop_0"
}
set scan_input [string trim $scan_input]

set follower {(\\u_register_file\.idle_cycles\[1\]\$\S*\s+\([^;]*?\.SI\()ctrl_offset_n(\))}
if {[regsub $follower $text "\\1$scan_input\\2" text] != 1} {
    error "$netlist has no idle counter bit 1 behind the OFFSET register"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
