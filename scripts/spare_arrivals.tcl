source flow/lib/design.tcl
source flow/lib/clock.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# SPARE FLOP ARRIVALS
# The clock arrival of each spare flop of a level's a0 layout at SS and FF, and its offset from
# the mean arrival of the other registers on its leaf, so that a change can pick a flop that stands
# near the registers it will talk to.
read_kit_liberty {SS FF}
read_db $::env(LAYOUT_DIR)/final.odb
foreach corner {SS FF} {
    read_spef -corner $corner $::env(LAYOUT_DIR)/final.spef
}
set ::clock_tree_built 1
set ::core_period $::env(CORE_PERIOD)
read_constraints func

set block [ord::get_db_block]
set channel [open $::env(REPORT) w]
puts $channel [format "%-18s %-22s %9s %9s %9s %9s" flop leaf "SS ps" "SS off" "FF ps" "FF off"]
set count 0
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] { list [$inst getName] $inst }]] {
    lassign $inst name inst
    if {![regexp {^spare_\d+_flop_\d+$} $name]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set others {}
    foreach iterm [$leaf getITerms] {
        set sink [$iterm getInst]
        if {$sink ne $inst && ![regexp {^spare_} [$sink getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend others [get_pins [$sink getName]/CLK]
        }
    }
    set row [list $name [$leaf getName]]
    foreach corner {SS FF} {
        set time [clock_pin_arrival [get_pins $name/CLK] clk $corner]
        if {$time eq ""} {
            error "$name has no clock arrival at $corner"
        }
        set times [lmap pin $others { clock_pin_arrival $pin clk $corner }]
        set times [lsearch -all -inline -not -exact $times ""]
        if {![llength $times]} {
            error "the leaf of $name clocks no other register"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend row [format %.1f $time] [format %+.1f [expr {$time - $mean}]]
    }
    puts $channel [format "%-18s %-22s %9s %9s %9s %9s" {*}$row]
    incr count
}
close $channel
if {!$count} {
    error "no spare flop in $::env(LAYOUT_DIR)"
}
puts "spare arrivals: $count flops"
