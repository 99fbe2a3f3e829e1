# APB ANSWER FIX IN METAL
# The response ports take the registered answer alone, the request falls at the edge that registers
# a core answer, and CONFIRM returns to IDLE: those terms are nets of a3, so they move input pins.
# The core side sees the request only while the bridge's view of the core reset is released, on one
# spare AO22 whose second inputs stay on its group's tie-high net. The pins, nets and spare come from
# the count (scripts/eco_count_a4.py).
source $::env(CHANGE_NETS)
set found $::change_nets
if {[dict get $found verdict] ne "metal"} {
    error "the change is not a move of pins"
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "a3 has no net $name"
    }
    return $net
}

proc cell_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "a3 has no cell $name"
    }
    return $inst
}

set moved_pins {}
foreach move [dict get $found moves] {
    lassign $move name pin before after
    lappend moved_pins $name/$pin
}

# PATHS BEFORE
# Setup and hold through the pins that move, at each corner, on a3's routed wires.
proc report_moved_paths {file} {
    set corners [lmap corner [sta::corners] { $corner name }]
    set channel [open $file w]
    close $channel
    foreach name $::moved_pins {
        foreach corner $corners {
            report_checks -path_delay max -corner $corner -through [get_pins $name] -fields {slew cap} -digits 1 >> $file
            report_checks -path_delay min -corner $corner -through [get_pins $name] -fields {slew cap} -digits 1 >> $file
        }
    }
}
report_moved_paths $change_dir/moved_paths_before.rpt

# CORE REQUEST
# ~request | ~released, in place of ~request at the core side's first synchronizer stage
set gate [spare [dict get $found spare]]
expect_master $gate AO22*
foreach connection [dict get $found connections] {
    lassign $connection name pin net_name
    if {$pin eq "Y"} {
        set net [new_net $net_name]
    } else {
        set net [net_named $net_name]
    }
    connect $gate $pin $net
    puts "change: $name/$pin on $net_name"
}

# MOVED PINS
foreach move [dict get $found moves] {
    lassign $move name pin before after
    set inst [cell_named $name]
    if {[[pin_net $inst $pin] getName] ne $before} {
        error "$name/$pin is not on $before"
    }
    connect $inst $pin [net_named $after]
    puts "change: $name/$pin moved from $before to $after"
}

# Every touched net is routed again, gained pins included, so that its global route is held to the
# change's layers; kept wires came back on their old layers up to M6 where the router redid them.
set ::keep_wires {}

# SCAN
# No register is added, so the chains are a3's.
file copy -force $base_dir/scan_chains.rpt $change_dir/scan_chains.rpt

proc report_change_paths {file} {
    report_moved_paths $file
}
