# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced apart from the registers, and the
# register files would then be clocked well before their neighbours. Their clock pins are taken off
# the clock before the tree is built and hung on the register tree afterwards.
proc detach_macro_clocks {master_name clock_pins} {
    set block [ord::get_db_block]
    set detached {}
    foreach name [macro_instances $master_name] {
        set inst [$block findInst $name]
        foreach pin $clock_pins {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend detached [list $name $pin [$net getName]]
            $iterm disconnect
        }
    }
    puts "macro clocks: [llength $detached] pins taken off the clock before the tree"
    return $detached
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Buffers of the tree that drive register clock pins directly, reached from the port through
# buffers alone, so that no leaf behind a clock gate is chosen.
proc register_tree_leaves {port} {
    set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set leaves {}
    while {[llength $front]} {
        set front [lassign $front net]
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUFx} $master]} {
                lappend front [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                set drives_registers 1
            }
        }
        if {$drives_registers} {
            lappend leaves [[driver_of $net] getInst]
        }
    }
    return $leaves
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Each macro gets a buffer of its own beside its clock pins, fed from the tree the given number of
# levels above the nearest leaf buffer, so that it is clocked at the level of the registers around
# it. Hung on a leaf net directly, the two clock pins (25 fF each) slowed that leaf by some 50 ps,
# and the buffer with that load takes about two levels' delay.
proc attach_macro_clocks {detached port buffer_cell levels} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set leaves [register_tree_leaves $port]
    if {![llength $leaves]} {
        error "the tree of $port has no leaf buffers"
    }
    set pins_of [dict create]
    foreach entry $detached {
        lassign $entry name pin
        dict lappend pins_of $name $pin
    }
    dict for {name pins} $pins_of {
        set inst [$block findInst $name]
        lassign [iterm_location [$inst findITerm [lindex $pins 0]]] pin_x pin_y
        set nearest ""
        set best 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        set parent [[$nearest findITerm A] getNet]
        for {set level 1} {$level < $levels} {incr level} {
            set driver [driver_of $parent]
            if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set parent [[[$driver getInst] findITerm A] getNet]
        }
        regsub -all {[^A-Za-z0-9]+} $name _ label
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] ${label}_clock_buffer]
        set net [odb::dbNet_create $block ${label}_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            [$inst findITerm $pin] connect $net
        }
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        puts "macro clocks: $name on [$parent getName] through [$buffer getName]"
    }
}

# REPORTS
# Rising-edge arrival at a clock pin, midway between early and late, in ps.
proc clock_pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Insertion and spread of the registers' arrivals at each corner, and the lead of each macro clock
# pin on the registers' mean.
proc report_clock_arrivals {file clock corners} {
    set registers {}
    set macro_pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^ICG} $master]} {
            continue
        }
        if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
            lappend macro_pins $pin
        } else {
            lappend registers $pin
        }
    }
    set channel [open $file a]
    foreach corner $corners {
        set times {}
        foreach pin $registers {
            set time [clock_pin_arrival $pin $clock $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        puts $channel [format "%s %s registers %d mean %.1f earliest %.1f latest %.1f spread %.1f ps" \
                           $clock $corner [llength $times] $mean $earliest $latest [expr {$latest - $earliest}]]
        foreach pin $macro_pins {
            set time [clock_pin_arrival $pin $clock $corner]
            if {$time ne ""} {
                puts $channel [format "%s %s macro %s at %.1f, %.1f ps before the mean" $clock $corner \
                                   [get_full_name $pin] $time [expr {$mean - $time}]]
            }
        }
    }
    close $channel
}

proc report_clock_tree {file corners} {
    set channel [open $file w]
    foreach corner $corners {
        puts $channel "CORNER $corner"
        foreach command [list \
                             [list report_clock_latency -scenes $corner -digits 1] \
                             [list report_clock_skew -scenes $corner -digits 1] \
                             [list report_clock_skew -hold -scenes $corner -digits 1]] {
            with_output_to_variable text $command
            puts $channel $text
        }
    }
    close $channel
}
