# SCAN SWAP
# Every DFFHQN becomes an SDFHx1 of the same threshold voltage, under the same name, with SE on
# scan_en. SI stays open until the chains are stitched after placement. DFFASRHQN (reset
# synchronizers) has no scan twin and stays as it is.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename "${name}__replaced"
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        incr swapped
    }
    puts "scan swap: $swapped flops replaced by SDFHx1"
}

# SCAN STITCHING
proc flop_location {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops of one clock's registers, by name.
proc scan_flops_of_clock {clock} {
    set found {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        if {[string match SDFH* [get_property $cell ref_name]]} {
            lappend found [get_full_name $cell]
        }
    }
    return $found
}

proc flops_behind {name} {
    set found {}
    foreach pin [get_fanout -from [get_pins $name/QN] -endpoints_only -flat] {
        lappend found [get_full_name [get_cells -of_objects $pin]]
    }
    return [lsort -unique $found]
}

# A synchronizer's first stage must be followed in its chain by the stage it feeds, or its output
# would feed a second flop. First stages are the flops of the clock that paths from another clock
# end at, whose output reaches exactly one flop; up to four stages are kept together while each
# feeds exactly one flop of the same clock.
proc crossing_endpoints {clock} {
    set found {}
    foreach other [all_clocks] {
        if {[get_name $other] eq $clock} {
            continue
        }
        foreach path [find_timing_paths -from $other -to [get_clocks $clock] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
            lappend found [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        }
    }
    return [lsort -unique $found]
}

proc synchronizer_runs {clock flops} {
    set members [dict create]
    foreach name $flops {
        dict set members $name 1
    }
    set runs {}
    foreach name [crossing_endpoints $clock] {
        if {![dict exists $members $name]} {
            continue
        }
        set run [list $name]
        set last $name
        while {[llength $run] < 4} {
            set behind [flops_behind $last]
            set next [lindex $behind 0]
            if {[llength $behind] != 1 || ![dict exists $members $next] || $next in $run} {
                break
            }
            lappend run $next
            set last $next
        }
        if {[llength $run] > 1} {
            lappend runs $run
        }
    }
    return $runs
}

# Chains cut the flops into bands across the width, each with as many flops as the next.
proc chain_bands {units count} {
    set by_x [lsort -integer -index 1 $units]
    set total 0
    foreach unit $by_x {
        incr total [llength [lindex $unit 0]]
    }
    set bands {}
    set band {}
    set filled 0
    foreach unit $by_x {
        lappend band $unit
        incr filled [llength [lindex $unit 0]]
        if {$filled >= ([llength $bands] + 1) * $total / double($count) && [llength $bands] < $count - 1} {
            lappend bands $band
            set band {}
        }
    }
    lappend bands $band
    return $bands
}

# A chain runs out from the edge that holds its ports over the west half of its band and back
# over the east half, crossing each half in strips of four rows and turning at each strip's end,
# so that each flop feeds a near neighbour and the last flop lies near the scan output.
proc band_order {band from_north} {
    set middle [lindex [lsort -integer [lmap unit $band { lindex $unit 1 }]] [expr {[llength $band] / 2}]]
    set west {}
    set east {}
    foreach unit $band {
        if {[lindex $unit 1] < $middle} {
            lappend west $unit
        } else {
            lappend east $unit
        }
    }
    set outward [strip_order $west $from_north]
    set inward [lreverse [strip_order $east $from_north]]
    set order {}
    foreach unit [concat $outward $inward] {
        lappend order {*}[lindex $unit 0]
    }
    return $order
}

# Units in strips of four rows, from the north or south edge outward, alternately eastward and
# westward.
proc strip_order {units from_north} {
    set strip [expr {4 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
    set strips [dict create]
    foreach unit $units {
        dict lappend strips [expr {[lindex $unit 2] / $strip}] $unit
    }
    set keys [lsort -integer [dict keys $strips]]
    if {$from_north} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $strips $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc port_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The scan output takes the last flop's QN through a buffer beside that flop, which keeps the wire
# to the port off the functional net. A tie cell that drove the port and nothing else goes.
proc connect_scan_output {name last_flop} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
    regsub -all {[^A-Za-z0-9]+} $name _ label
    set flop [$block findInst $last_flop]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${label}_buffer]
    [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
    set net [odb::dbNet_create $block $label]
    [$buffer findITerm Y] connect $net
    $bterm connect $net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
}

# Stitches the scan flops of one clock into chains between the named ports. Bands of flops are
# matched west to east with the port pairs in order of place.
proc stitch_scan_chains {clock inputs outputs report} {
    set block [ord::get_db_block]
    set flops [scan_flops_of_clock $clock]
    set runs [synchronizer_runs $clock $flops]
    set in_run [dict create]
    foreach run $runs {
        foreach name $run {
            dict set in_run $name 1
        }
    }
    set units {}
    foreach run $runs {
        lappend units [list $run {*}[flop_location [lindex $run 0]]]
    }
    foreach name $flops {
        if {![dict exists $in_run $name]} {
            lappend units [list [list $name] {*}[flop_location $name]]
        }
    }
    set bands [chain_bands $units [llength $inputs]]

    set pairs {}
    foreach input $inputs output $outputs {
        lassign [port_location $input] in_x in_y
        lassign [port_location $output] out_x out_y
        lappend pairs [list $input $output [expr {($in_x + $out_x) / 2}] [expr {($in_y + $out_y) / 2}]]
    }
    set pairs [lsort -integer -index 2 [lsort -integer -index 3 $pairs]]

    set channel [open $report a]
    foreach band $bands pair $pairs {
        lassign $pair input output port_x port_y
        set band_y [expr {[tcl::mathop::+ {*}[lmap unit $band { lindex $unit 2 }]] / [llength $band]}]
        set chain [band_order $band [expr {$port_y > $band_y}]]
        if {[llength $chain] > 1000} {
            error "scan chain $input to $output holds [llength $chain] flops, over 1000"
        }
        set previous [port_net $input]
        foreach name $chain {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        connect_scan_output $output [lindex $chain end]
        puts $channel "$clock $input $output [llength $chain] [lindex $chain 0] [lindex $chain end]"
    }
    foreach run $runs {
        puts $channel "$clock kept adjacent behind a crossing: $run"
    }
    close $channel
}
