set ::platform_dir $::env(PLATFORM_DIR)
set ::build_dir build/$::env(LEVEL)

# Small, weak cells crowd the pins; flops and scan flops come only from synthesis and the scan swap.
set ::dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFF* SDF* DHL* DLL* ICG*
}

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

# One corner a session; the register file has a typical view only.
proc read_kit_liberty {corner} {
    set library_dir $::platform_dir/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $library_dir/fakeregfile_128x64.lib
    foreach block $::hardened_blocks {
        read_liberty build/$block/abstract/${block}_$corner.lib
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
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# AREA
# Placement area in um2 of the instances of one kind: standard, tap or macro.
proc instance_area {kind} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set found macro
        } elseif {[string match TAPCELL* [$master getName]]} {
            set found tap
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

proc report_stage_timing {file} {
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
}
