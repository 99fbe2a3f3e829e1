# A kit cell's name without its threshold voltage. The kit draws a cell's variants alike but for
# their implants, so a swap between them keeps every pin shape and wire.
proc vt_stem {master_name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} stem
    return $stem
}

# Worst setup paths at SS and worst hold paths at each corner of the session
proc report_worst_paths {file} {
    set corners [lmap corner [sta::corners] { $corner name }]
    report_checks -path_delay max -corner [lindex $corners 0] -group_path_count 5 -fields {slew cap} -digits 1 > $file
    foreach corner $corners {
        report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap} -digits 1 >> $file
    }
}

# The same cell in another threshold voltage (L, R or SL), or "" where the kit has none
proc vt_variant {master_name vt} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem current] || $current eq $vt} {
        return ""
    }
    if {[[ord::get_db] findMaster $stem$vt] eq "NULL"} {
        return ""
    }
    return $stem$vt
}

# Setup paths at SS below the aim, one for each endpoint, worst first. Times are in ps.
proc setup_paths_below {aim_ps} {
    set corner [lindex [lmap corner [sta::corners] { $corner name }] 0]
    return [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $aim_ps -sort_by_slack]
}

# CONE SWAPS
# Failing setup paths share much of their logic, so cells are chosen by what a swap to SLVT gains
# over all of them, not path by path. Each cell on a path below the aim scores its own delay there
# times the share that SLVT saves, bounded by what that path still lacks; the best scores over all
# paths are swapped in batches and timing is updated before the next batch. A register scores by
# its clock-to-output delay, since it launches every path from it; the hold repair that follows
# mends what its faster output costs. Clock gates, latches and cells marked do-not-touch, the clock
# tree's among them, are left alone. Returns the swapped instances.
proc setup_cone_swaps {aim_ps limit batch {swapped {}}} {
    # Share of a cell's delay that SLVT saves, from RVT and from LVT (kit cells at SS)
    set saving {R 0.30 L 0.15}
    set block [ord::get_db_block]
    while {[llength $swapped] < $limit} {
        set paths [setup_paths_below $aim_ps]
        if {![llength $paths]} {
            break
        }
        set scores [dict create]
        foreach path $paths {
            set lack [expr {$aim_ps - [get_property $path slack]}]
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && ![get_property $pin is_port]
                    && [get_property $pin direction] eq "output"} {
                    set cell [get_cells -of_objects $pin]
                    set name [get_full_name $cell]
                    set inst [$block findInst $name]
                    set master [[$inst getMaster] getName]
                    if {![$inst isDoNotTouch] && ![regexp {^(DHL|DLL|ICG)} $master]
                        && [regexp {_ASAP7_75t_(L|R)$} $master -> vt]} {
                        set gain [expr {($arrival - $previous) * [dict get $saving $vt]}]
                        set before [expr {[dict exists $scores $name] ? [dict get $scores $name] : 0.0}]
                        dict set scores $name [expr {$before + min($gain, $lack)}]
                    }
                }
                set previous $arrival
            }
        }
        if {![dict size $scores]} {
            break
        }
        set ranked [lsort -real -decreasing -stride 2 -index 1 $scores]
        set count 0
        foreach {name score} $ranked {
            if {$count >= $batch || [llength $swapped] >= $limit} {
                break
            }
            set inst [$block findInst $name]
            replace_cell $name [vt_variant [[$inst getMaster] getName] SL]
            lappend swapped $name
            incr count
        }
        puts [format "eco: %d paths below %.1f ps, worst %.1f ps; %d cells swapped to SLVT" [llength $paths] \
                  $aim_ps [get_property [lindex $paths 0] slack] [llength $swapped]]
    }
    return $swapped
}

# HOLD PADDING
# Delay cells that hold repair put on a port's paths while the port's hold budget was 0. For each
# port whose worst setup path is below the aim, the padding on that path is taken out, largest
# first, where the worst hold path through it keeps the hold aim at every corner without it. An
# input port's own buffer stays, and where hold repair made it a delay cell it returns to a buffer
# of the same threshold voltage. Returns the changed instances.
proc remove_port_padding {ports setup_aim hold_aim buffer_cell} {
    set block [ord::get_db_block]
    set corners [lmap corner [sta::corners] { $corner name }]
    set changed {}
    foreach port [get_ports $ports] {
        set paths [find_timing_paths -path_delay max -from $port -corner [lindex $corners 0] -group_path_count 1]
        if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $setup_aim} {
            continue
        }
        # Padding on the worst setup path, with its delay there
        set padding {}
        set previous ""
        foreach point [get_property [lindex $paths 0] points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                set name [get_full_name [get_cells -of_objects $pin]]
                set master [[[$block findInst $name] getMaster] getName]
                if {[regexp {^HB} $master] || [string match hold* $name]} {
                    lappend padding [list $name [expr {$arrival - $previous}] $pin]
                }
            }
            set previous $arrival
        }
        foreach entry [lsort -real -decreasing -index 1 $padding] {
            lassign $entry name delay pin
            set inst [$block findInst $name]
            set port_buffer [expr {[[$inst getMaster] getName] ne "" && [string match input* $name]}]
            # What the cell adds to the worst hold path through it, at each corner
            set safe 1
            foreach corner $corners {
                set hold_paths [find_timing_paths -path_delay min -through $pin -corner $corner -group_path_count 1]
                if {![llength $hold_paths]} {
                    continue
                }
                set hold_path [lindex $hold_paths 0]
                set before ""
                set own 0.0
                foreach point [get_property $hold_path points] {
                    set arrival [get_property $point arrival]
                    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin] && $before ne ""} {
                        set own [expr {$arrival - $before}]
                    }
                    set before $arrival
                }
                # A port buffer keeps about a third of its delay as a plain buffer.
                if {$port_buffer} {
                    set own [expr {$own * 2.0 / 3.0}]
                }
                if {[get_property $hold_path slack] - $own < $hold_aim} {
                    set safe 0
                }
            }
            if {!$safe} {
                continue
            }
            if {$port_buffer} {
                regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt
                replace_cell $name ${buffer_cell}_ASAP7_75t_$vt
            } else {
                remove_buffers $name
            }
            lappend changed $name
            set paths [find_timing_paths -path_delay max -from $port -corner [lindex $corners 0] -group_path_count 1]
            if {[get_property [lindex $paths 0] slack] >= $setup_aim} {
                break
            }
        }
        puts [format "eco: %s worst setup %.1f ps after the padding" [get_full_name $port] \
                  [get_property [lindex $paths 0] slack]]
    }
    return $changed
}

# RECOVERY
# Swaps made early can end on paths that later swaps have left well above the aim. Each swapped
# cell goes back to its first master where the worst setup path through it keeps the aim and a
# margin without the swap, so that the cap serves the paths that still need it. Returns the cells
# that stay swapped.
proc recover_swaps {swapped masters aim_ps margin_ps} {
    set back {R 0.43 L 0.18}
    set corner [lindex [lmap corner [sta::corners] { $corner name }] 0]
    set kept {}
    set recovered 0
    foreach name $swapped {
        set first [dict get $masters $name]
        regexp {_ASAP7_75t_(L|R)$} $first -> vt
        set pins [get_pins -quiet $name/* -filter "direction == output"]
        set slack ""
        set loss 0.0
        foreach pin $pins {
            set paths [find_timing_paths -path_delay max -through $pin -corner $corner -group_path_count 1]
            if {![llength $paths]} {
                continue
            }
            set path [lindex $paths 0]
            set previous ""
            foreach point [get_property $path points] {
                set arrival [get_property $point arrival]
                if {[get_full_name [get_property $point pin]] eq [get_full_name $pin] && $previous ne ""} {
                    set loss [expr {max($loss, ($arrival - $previous) * [dict get $back $vt])}]
                }
                set previous $arrival
            }
            set path_slack [get_property $path slack]
            if {$slack eq "" || $path_slack < $slack} {
                set slack $path_slack
            }
        }
        if {$slack ne "" && $slack - $loss >= $aim_ps + $margin_ps} {
            replace_cell $name $first
            incr recovered
            # The estimate is checked at once, and the swap stands again where it was short.
            set paths [find_timing_paths -path_delay max -through [lindex $pins 0] -corner $corner -group_path_count 1]
            if {[llength $paths] && [get_property [lindex $paths 0] slack] < $aim_ps} {
                replace_cell $name [vt_variant $first SL]
                incr recovered -1
                lappend kept $name
            }
        } else {
            lappend kept $name
        }
    }
    puts "eco: $recovered swaps taken back, [llength $kept] stand"
    return $kept
}

# Cone swaps and recovery in turn, for as long as recovery takes back swaps. Returns the cells
# that stay swapped.
proc swap_and_recover {aim_ps limit base_cells} {
    set masters [dict create]
    dict for {name state} $base_cells {
        dict set masters $name [lindex $state 0]
    }
    set swaps [setup_cone_swaps $aim_ps $limit 10]
    for {set pass 0} {$pass < 4} {incr pass} {
        set kept [recover_swaps $swaps $masters $aim_ps 2.0]
        if {[llength $kept] == [llength $swaps]} {
            break
        }
        set swaps [setup_cone_swaps $aim_ps $limit 10 $kept]
    }
    return $swaps
}
