source scripts/hierarchy.tcl

set corner $::env(CORNER)
set report $::env(REPORT_DIR)/hierarchy_clocks_$corner.rpt
set clock clk
set insertion_limit 595.0
set spread_limit 100.0

# INSERTION AND SPREAD
# From the top's clock port to every flop and register file clock pin of the top and of each
# partition copy, in func, where every clock gate passes the clock. An arrival is taken midway
# between early and late, which the symmetric derates of the constraints put at the underated
# delay. Clock gates are no sinks.
read_hierarchy $corner
read_mode func

proc sink_group {pin} {
    set name [get_full_name $pin]
    foreach copy [partition_copies] {
        set instance [lindex $copy 0]
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return $::top
}

set arrivals [dict create]
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        fail insertion "$corner: no arrival of $clock at [get_full_name $pin]"
        continue
    }
    dict lappend arrivals [sink_group $pin] [list [expr {($late + $early) / 2.0}] [get_full_name $pin]]
}

set channel [open $report w]
puts $channel [format "%-12s %6s %8s %8s %8s" group sinks earliest mean latest]
set everything {}
dict for {group sinks} $arrivals {
    set times [lmap sink $sinks { lindex $sink 0 }]
    lappend everything {*}$sinks
    puts $channel [format "%-12s %6d %8.1f %8.1f %8.1f" $group [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
close $channel

set sorted [lsort -real -index 0 $everything]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set spread [expr {$latest - $earliest}]
set where "[llength $sorted] sinks in [dict size $arrivals] groups"
set text [format "%s: latest %.1f ps at %s (at most %.0f), %s" $corner $latest $latest_pin $insertion_limit $where]
if {$latest > $insertion_limit} {
    fail insertion $text
} else {
    pass insertion $text
}
set text [format "%s: %.1f ps from %s (%.1f) to %s (%.1f), at most %.0f" $corner $spread \
    $earliest_pin $earliest $latest_pin $latest $spread_limit]
if {$spread > $spread_limit} {
    fail spread $text
} else {
    pass spread $text
}
ord::clear

# CLOCK SLEW
# A clock-path transition limit in any level's constraints, or in EXTRA_CONSTRAINTS, is held at
# every pin of the clock network in each mode: buffers, gates, muxes and clock pins. The limit
# must be a plain number in the constraints.
set files [glob constraints/*/*.sdc]
if {[info exists ::env(EXTRA_CONSTRAINTS)]} {
    lappend files {*}$::env(EXTRA_CONSTRAINTS)
}
set slew_limit ""
foreach file $files {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {![regexp {^\s*set_max_transition\M.*-clock_path} $line]} {
            continue
        }
        set words [lsearch -all -inline -not -glob [regexp -all -inline {\S+} $line] -*]
        set value [lindex $words 1]
        if {![string is double -strict $value]} {
            fail slew "$file sets a clock-path transition limit that is no plain number: $line"
            continue
        }
        if {$slew_limit eq "" || $value < $slew_limit} {
            set slew_limit $value
        }
    }
}

if {$slew_limit eq ""} {
    puts "NOTE  slew          no constraints set a clock-path transition limit (set_max_transition -clock_path), so clock slews are not judged here"
} else {
    foreach mode {func shift} {
        read_hierarchy $corner
        read_mode $mode
        set over {}
        set worst 0.0
        set worst_pin ""
        set count 0
        foreach pin [get_pins -hierarchical *] {
            if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
                continue
            }
            incr count
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $slew_limit} {
                lappend over [get_full_name $pin]
            }
        }
        set text [format "%s %s: worst %.1f ps at %s of %d clock network pins, limit %.1f ps" \
            $mode $corner $worst $worst_pin $count $slew_limit]
        if {[llength $over]} {
            fail slew "[llength $over] pins over the clock-path transition limit; $text"
        } else {
            pass slew $text
        }
        ord::clear
    }
}

if {$::faults} {
    error "hierarchy clocks at $corner: $::faults faults"
}
puts "hierarchy clocks at $corner: insertion, spread and clock slew within the limits"
