# Copies the lane's parasitics with every resistor of its clock root net, from the clk port to the
# first tree buffer, made 100 times larger, as if that wire had been left on the thinnest layer.
lassign $argv input output
set factor 100.0

set channel [open $input]
set lines [split [read $channel] \n]
close $channel

set index ""
foreach line $lines {
    if {[regexp {^\*(\d+) clk$} $line -> index]} {
        break
    }
}
if {$index eq ""} {
    error "$input names no net clk"
}

set inside 0
set section ""
set changed 0
set result {}
foreach line $lines {
    if {[regexp {^\*D_NET \*(\d+) } $line -> net]} {
        set inside [expr {$net eq $index}]
    } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    } elseif {$inside && $section eq "RES" && [regexp {^(\d+ \S+ \S+) (\S+)$} $line -> head ohms]} {
        set line "$head [expr {$ohms * $factor}]"
        incr changed
    }
    lappend result $line
}
if {!$changed} {
    error "the clock root net of $input has no resistors"
}

set channel [open $output w]
puts -nonewline $channel [join $result \n]
close $channel
