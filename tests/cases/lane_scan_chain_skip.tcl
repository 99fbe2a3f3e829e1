# Copies a routed lane netlist with the last flop of scan chain 3 left out: the buffer that drives
# scan_out[3] takes that flop's scan input instead of its output, so the chain is one flop short.
lassign $argv netlist report output

set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set entry [lsearch -inline -regexp $lines {^\S+ scan_in\[3\] scan_out\[3\] }]
if {$entry eq ""} {
    error "$report has no chain on scan_in\[3\]"
}
set last_flop [lindex $entry 5]

set channel [open $netlist]
set text [read $channel]
close $channel

set flop_pattern "\\\\[string map {\[ \\\[ \] \\\] \$ \\\$ . \\.} $last_flop]\\s+\\(\[^;\]*?\\.SI\\((\[^()\]+)\\)"
if {![regexp $flop_pattern $text -> scan_input]} {
    error "$netlist has no flop $last_flop"
}
set scan_input [string trim $scan_input]

set output_pattern {(\.A\()[^()]+(\)[^;]*\.Y\(scan_out\[3\]\)\);)}
if {[regsub $output_pattern $text "\\1$scan_input \\2" text] != 1} {
    error "$netlist has no buffer driving scan_out\[3\]"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
