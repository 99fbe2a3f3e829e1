# Copies a placed lane DEF with its west register file turned from MY (DEF FN) to R0 (DEF N) in
# place, so that its pins face the west edge instead of the centre.
lassign $argv input output

set channel [open $input]
set text [read $channel]
close $channel

set pattern {(?n)^(\s*- u_fifo\.u_sram0\.u_macro fakeregfile_128x64 \+ \w+ \( -?\d+ -?\d+ \)) FN ;}
if {[regsub $pattern $text {\1 N ;} text] != 1} {
    error "$input holds no mirrored west register file u_fifo.u_sram0.u_macro"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
