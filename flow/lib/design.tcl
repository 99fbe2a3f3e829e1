set ::platform_dir $::env(PLATFORM_DIR)
set ::build_dir build/$::env(LEVEL)

# Small, weak cells crowd the pins; flops and scan flops come only from synthesis and the scan swap.
set ::dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFF* SDF* DHL* DLL* ICG*
}

# TIMING REPAIR
# The base revision keeps SLVT at 24% of the cells, which leaves the ECO four points below the 28%
# limit. Hold is repaired with a margin for what flat timing across the hierarchy loses (4 to 6 ps).
set ::slvt_limit 24.0
set ::hold_margin 6.0

# DETAILED ROUTE
# The router starts only on global routes whose timing at the base period is nearly met: setup
# within 15 ps, which detailed routing usually wins back, and hold within 5 ps.
set ::route_setup_allowance 15.0
set ::route_hold_allowance 5.0

# KIT VIEWS
proc read_kit_lefs {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::platform_dir/lef/fakeregfile_128x64.lef
    foreach block $::hardened_blocks {
        read_lef build/$block/abstract/$block.lef
    }
}

# One corner, or several as named scenes (SS for setup, FF for hold); the register file has a
# typical view only, which serves every corner.
proc read_kit_liberty {corners} {
    set library_dir $::platform_dir/lib/NLDM
    set scene {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set scene [list -corner $corner]
        }
        foreach vt {LVT RVT SLVT} {
            read_liberty {*}$scene $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty {*}$scene $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$scene $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$scene $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$scene $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        read_liberty {*}$scene $library_dir/fakeregfile_128x64.lib
        foreach block $::hardened_blocks {
            read_liberty {*}$scene build/$block/abstract/${block}_$corner.lib
        }
    }
}

# Constraints of a mode, with the platform's wire values for estimates. The timer only warns about
# an object that the constraints name and the design lacks, and drops the command, so such a
# warning stops the run here.
proc read_constraints {mode} {
    set file constraints/$::env(LEVEL)/$mode.sdc
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set messages [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*\mnot found\M.*$} $messages]
    if {[llength $unmatched]} {
        error "objects named in $file but missing from the design: [llength $unmatched]"
    }
    source $::platform_dir/setRC.tcl
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# Instances of one macro or block, by name
proc macro_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Taps and fillers, which have no logic and stay out of netlists
proc physical_masters {} {
    set found {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
                lappend found [$master getName]
            }
        }
    }
    return $found
}

# ROWS
# Every site of every row is covered by a cell or a macro once fill is placed. Rows are looked up
# by their lower edge, a row height apart, since the top holds some 700,000 fillers.
proc check_rows_filled {} {
    set block [ord::get_db_block]
    set rows_at [dict create]
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
        set height [$box dy]
    }
    set covered [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            if {![dict exists $rows_at $y]} {
                continue
            }
            foreach row [dict get $rows_at $y] {
                lassign $row left right
                if {[$box xMin] < $right && [$box xMax] > $left} {
                    dict lappend covered [list $y $left] \
                        [list [expr {max([$box xMin], $left)}] [expr {min([$box xMax], $right)}]]
                }
            }
        }
    }
    set gaps 0
    set count 0
    dict for {y rows} $rows_at {
        foreach row $rows {
            lassign $row left right
            incr count
            set reach $left
            if {[dict exists $covered [list $y $left]]} {
                foreach span [lsort -integer -index 0 [dict get $covered [list $y $left]]] {
                    lassign $span begin end
                    if {$begin > $reach} {
                        incr gaps
                    }
                    set reach [expr {max($reach, $end)}]
                }
            }
            if {$reach < $right} {
                incr gaps
            }
        }
    }
    if {$gaps} {
        error "$gaps gaps are left in the rows"
    }
    puts "row check: $count rows filled from end to end"
}

# AREA
# Placement area in um2 of the instances of one kind: standard, tap, filler or macro.
proc instance_area {kind} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set found macro
        } elseif {[string match TAPCELL* [$master getName]]} {
            set found tap
        } elseif {[string match FILLER* [$master getName]]} {
            set found filler
        } elseif {[$master isCore]} {
            set found standard
        } else {
            continue
        }
        if {$found eq $kind} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {$area / ($unit * $unit)}]
}

# Area that the scan swap will add: each DFFHQN grows to an SDFHx1.
proc scan_swap_growth {} {
    set db [ord::get_db]
    set growth 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            set scan [$db findMaster SDFHx1_ASAP7_75t_$vt]
            set growth [expr {$growth + double([$scan getWidth] - [$master getWidth]) * [$master getHeight]}]
        }
    }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {$growth / ($unit * $unit)}]
}

proc report_utilization {file} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width [expr {double([$core dx]) / $unit}]
    set height [expr {double([$core dy]) / $unit}]
    set cells [instance_area standard]
    set taps [instance_area tap]
    set macros [instance_area macro]
    set channel [open $file w]
    puts $channel [format "core             %.3f x %.3f um (%.1f um2)" $width $height [expr {$width * $height}]]
    puts $channel [format "standard cells   %.1f um2" $cells]
    puts $channel [format "tap cells        %.1f um2" $taps]
    puts $channel [format "macros, blocks   %.1f um2" $macros]
    if {$width * $height > 0} {
        puts $channel [format "utilization      %.1f%%" [expr {100.0 * ($cells + $taps + $macros) / ($width * $height)}]]
    }
    puts $channel "instances        [llength [$block getInsts]]"
    close $channel
}

# Worst and total negative slack and the count of failing ends: setup at the slow corner, hold at
# every corner of the session.
proc report_corner_slack {file label} {
    set channel [open $file a]
    set names [lmap corner [sta::corners] { $corner name }]
    foreach {check corners} [list max [lrange $names 0 0] min $names] {
        foreach corner $corners {
            set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 \
                           -endpoint_path_count 1 -slack_max 1e6]
            set worst ""
            set total 0.0
            set failing 0
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            puts $channel [format "%-12s %-5s %-2s wns %7.1f tns %9.1f failing %d" $label \
                               [expr {$check eq "max" ? "setup" : "hold"}] $corner \
                               [expr {$worst eq "" ? 0.0 : min(0.0, $worst)}] $total $failing]
            puts $channel [format "%-12s %-5s %-2s worst slack %.1f" $label \
                               [expr {$check eq "max" ? "setup" : "hold"}] $corner \
                               [expr {$worst eq "" ? 0.0 : $worst}]]
        }
    }
    close $channel
}

# Worst slack of all corners in ps, late (max) or early (min)
proc worst_slack_ps {check} {
    return [expr {[sta::worst_slack_cmd $check] * 1e12}]
}

# Share of the standard cells, taps and fillers aside, in each threshold voltage.
proc report_vt_share {file} {
    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    set channel [open $file w]
    foreach {vt name} {L LVT R RVT SL SLVT} {
        puts $channel [format "%-5s %6d %5.1f%%" $name [dict get $counts $vt] \
                           [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
    }
    close $channel
    return [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
}

proc report_stage_timing {file} {
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
}
