lassign $argv input output
set ports [lrange $argv 2 end]

set channel [open $input]
set text [read $channel]
close $channel

# The module header ends at the first semicolon; each removed output becomes a wire of its width.
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
if {![regexp {^(.*?\()(.*)(\)\s*;)$} $header -> opening port_list closing]} {
    error "no module header in $input"
}
set names [lmap name [split $port_list ,] { string trim $name }]
foreach port $ports {
    if {$port ni $names} {
        error "$input has no port $port"
    }
    set names [lsearch -all -inline -not -exact $names $port]
    set pattern [format {(?n)^(\s*)output(\s+\[[^\]]+\])?(\s+)%s\s*;} $port]
    if {![regsub $pattern $body "\\1wire\\2\\3$port;" body]} {
        error "$input declares no output $port"
    }
}

set channel [open $output w]
puts -nonewline $channel "$opening[join $names {, }]$closing$body"
close $channel
