source scripts/hierarchy.tcl

set corner $::env(CORNER)
set report $::env(REPORT_DIR)/boundary_arrivals_$corner.rpt
set clock clk

# EARLIEST ARRIVAL AT THE LANE INPUTS
# For each lane copy, the earliest data arrival at the first cell behind each input port, less the
# mean clock arrival at the copy's registers, in func. This is what the top gives the lane's hold
# budget on that port, which the lane's constraints count from the same mean. BOUNDARY_BUDGETS
# gives the lane's budget of each group in percent of the period, and a group that arrives earlier
# fails; a group without one is held to 0.
set budgets [dict create word 0.0 alignment 0.0 config 0.0]
if {[info exists ::env(BOUNDARY_BUDGETS)]} {
    dict for {group percent} $::env(BOUNDARY_BUDGETS) {
        dict set budgets $group $percent
    }
}
read_hierarchy $corner
read_mode func
set period [get_property [get_clocks $clock] period]

proc mean_register_arrival {instance} {
    set times {}
    foreach pin [all_registers -clock [get_clocks $::clock] -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $instance/* $name] || [regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late ne "" && $early ne ""} {
            lappend times [expr {($late + $early) / 2.0}]
        }
    }
    if {![llength $times]} {
        fail mean "$::corner: no register arrivals in $instance"
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set port_groups {
    word      {in_valid in_data[*]}
    alignment {align_release}
    config    {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}
}

set channel [open $report w]
puts $channel [format "%-10s %-10s %6s %10s %10s %8s  %s" copy group ports mean earliest budget "earliest pin"]
foreach copy [partition_copies] {
    lassign $copy instance level
    if {$level ne "lane"} {
        continue
    }
    set mean [mean_register_arrival $instance]
    foreach {group patterns} $port_groups {
        set least ""
        set count 0
        foreach pattern $patterns {
            foreach port_pin [get_pins -quiet $instance/$pattern] {
                # The first leaf pin behind the port, from the earliest path through it
                set load ""
                foreach path [find_timing_paths -path_delay min -through $port_pin -group_path_count 1] {
                    foreach point [get_property $path points] {
                        set pin [get_property $point pin]
                        if {[string match $instance/* [get_full_name $pin]]} {
                            set load $pin
                            break
                        }
                    }
                }
                if {$load eq ""} {
                    continue
                }
                incr count
                foreach edge {rise fall} {
                    set time [get_property $load arrival_min_$edge]
                    if {$time ne "" && ($least eq "" || $time < [lindex $least 0])} {
                        set least [list $time [get_full_name $port_pin]]
                    }
                }
            }
        }
        if {$least eq ""} {
            fail arrival "$corner: no data arrival behind $instance $group"
            continue
        }
        set relative [expr {[lindex $least 0] - $mean}]
        set budget [expr {[dict get $budgets $group] * $period / 100.0}]
        puts $channel [format "%-10s %-10s %6d %10.1f %10.1f %8.1f  %s" $instance $group $count $mean $relative \
                           $budget [lindex $least 1]]
        set text [format "%s %-9s %-9s earliest %6.1f ps after the copy's mean register arrival (budget %.1f), at %s" \
                      $corner $instance $group $relative $budget [lindex $least 1]]
        if {$relative < $budget} {
            fail arrival $text
        } else {
            pass arrival $text
        }
    }
}
close $channel

if {$::faults} {
    error "boundary arrivals at $corner: $::faults faults"
}
