# Copies the lane's final netlist with every RVT cell swapped for its SLVT twin, as a repair that
# spent SLVT without limit would leave it.
lassign $argv input output

set channel [open $input]
set text [read $channel]
close $channel

set swapped [regsub -all {(_ASAP7_75t_)R\M} $text {\1SL} text]
if {!$swapped} {
    error "$input holds no RVT cell"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
