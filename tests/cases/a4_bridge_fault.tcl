# Copies a4's APB bridge with one of its changes taken back:
#   no_gate     the core side sees the request without the bridge's view of the core reset
#   ready_gate  apb_pready gated again with the core-alive view, as before a4
lassign $argv fault input output

set channel [open $input]
set text [read $channel]
close $channel

switch -- $fault {
    no_gate {
        set pattern {assign core_request = request & core_reset_released;}
        set replacement {assign core_request = request;}
    }
    ready_gate {
        set pattern {assign ready = ready_q;}
        set replacement {assign ready = ready_q \& (local_q | core_alive);}
    }
    default {
        error "no fault $fault"
    }
}
if {[regsub $pattern $text $replacement text] != 1} {
    error "$input has no match for $fault"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
