source flow/lib/design.tcl
source flow/lib/clock.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# REVISION
# eco is the 1.125 GHz revision and 1200 the 1.2 GHz grade. Each writes build/LEVEL/REVISION with
# its own round script, and the grade reads its own constraints where the level has them.
set revision $::env(REVISION)
set eco_dir $::build_dir/$revision
set round_script flow/$::env(LEVEL)/[expr {$revision eq "eco" ? "eco.tcl" : "eco_$revision.tcl"}]

# A test case may give its own round script and output folder.
if {[info exists ::env(ECO_ROUND_SCRIPT)]} {
    set round_script $::env(ECO_ROUND_SCRIPT)
}
if {[info exists ::env(ECO_DIR)]} {
    set eco_dir $::env(ECO_DIR)
}
file mkdir $eco_dir
set func_constraints [expr {[file exists constraints/$::env(LEVEL)/func_$revision.sdc] ? "func_$revision" : "func"}]
source flow/steps/eco_repair.tcl

# Master and place of every cell that a netlist holds, taps and fillers aside
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER)} $master]} {
            continue
        }
        dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Signal nets of every cell, so that the nets that a removed cell joined are routed again
proc cell_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict lappend nets [$inst getName] [$net getName]
            }
        }
    }
    return $nets
}

# PARTITIONS
# A top is timed with the views of each partition's round of the same revision where that round
# changed cells, and with the base revision's views where it changed none.
set view_dirs [dict create]
foreach block $::hardened_blocks {
    set channel [open build/$block/$revision/eco_changes.rpt]
    set summary [gets $channel]
    close $channel
    if {[regexp {\mchanged 0\M} $summary]} {
        dict set view_dirs $block build/$block/abstract
    } else {
        dict set view_dirs $block build/$block/$revision/abstract
    }
    puts "eco: $block timed with [dict get $view_dirs $block]"
}

# ROUTED BASE
# The base revision's database and parasitics, timed at the ECO revision's period with the base
# revision's uncertainty and derates.
set blocks $::hardened_blocks
set ::hardened_blocks {}
read_kit_liberty {SS FF}
set ::hardened_blocks $blocks
foreach block $::hardened_blocks {
    foreach corner {SS FF} {
        read_liberty -corner $corner [dict get $view_dirs $block]/${block}_$corner.lib
    }
}
read_db $::build_dir/final.odb
foreach corner {SS FF} {
    read_spef -corner $corner $::build_dir/final.spef
}
set ::clock_tree_built 1
set ::core_period $::env(REPAIR_CORE_PERIOD)
read_constraints $func_constraints
set_dont_use $::dont_use_cells

set slack_report $eco_dir/eco_slack.rpt
file delete $slack_report
report_corner_slack $slack_report before
report_vt_share $eco_dir/base_vt.rpt
set base_cells [cell_states]
set base_nets [cell_nets]
report_worst_paths $eco_dir/paths_before.rpt
set setup_slack [worst_slack_ps max]
set hold_slack [worst_slack_ps min]

# ROUND
# On the routed partitions the flow's timing read at most 0.7 ps better than sign-off's, so the
# round aims a little past zero. A level that already meets these aims is left as routed.
set setup_aim 2.0
set hold_aim 1.0
set repaired [expr {$setup_slack < $setup_aim || $hold_slack < $hold_aim}]
if {!$repaired} {
    puts [format "eco: the base meets %s ps with setup %.1f ps and hold %.1f ps, so the round changes nothing" \
              $::core_period $setup_slack $hold_slack]
} else {
    remove_fillers
    global_route -start_incremental

    # The clock tree is frozen: its buffers and nets are kept out of every repair.
    set clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        lappend clock_nets $net
        $net setDoNotTouch 1
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            [$driver getInst] setDoNotTouch 1
        }
    }

    source $round_script

    # LEGALIZATION
    # Cells that the round left as they were are locked, so that only new and resized cells move.
    set locked {}
    dict for {name state} $base_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $state 0]
            || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    foreach net $clock_nets {
        $net setDoNotTouch 0
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            [$driver getInst] setDoNotTouch 0
        }
    }
}

# CHANGED INSTANCES
set eco_cells [cell_states]
set added {}
set removed {}
set swapped {}
set resized {}
set moved {}
dict for {name state} $eco_cells {
    if {![dict exists $base_cells $name]} {
        lappend added $name
        continue
    }
    set before [dict get $base_cells $name]
    if {[lindex $state 0] ne [lindex $before 0] && [lrange $state 1 end] eq [lrange $before 1 end]
        && [vt_stem [lindex $state 0]] eq [vt_stem [lindex $before 0]]} {
        lappend swapped $name
    } elseif {[lindex $state 0] ne [lindex $before 0]} {
        lappend resized $name
    } elseif {[lrange $state 1 end] ne [lrange $before 1 end]} {
        lappend moved $name
    }
}
dict for {name state} $base_cells {
    if {![dict exists $eco_cells $name]} {
        lappend removed $name
    }
}
set changed [expr {[llength $added] + [llength $removed] + [llength $swapped] + [llength $resized] + [llength $moved]}]
set cell_count [dict size $base_cells]
set change_share [expr {100.0 * $changed / $cell_count}]

set channel [open $eco_dir/eco_changes.rpt w]
puts $channel [format "instances %d changed %d (%.2f%%) added %d removed %d swapped %d resized %d moved %d" \
                   $cell_count $changed $change_share [llength $added] [llength $removed] \
                   [llength $swapped] [llength $resized] [llength $moved]]
foreach name $added {
    puts $channel "added   $name [lindex [dict get $eco_cells $name] 0]"
}
foreach name $removed {
    puts $channel "removed $name [lindex [dict get $base_cells $name] 0]"
}
foreach name $swapped {
    puts $channel "swapped $name [lindex [dict get $base_cells $name] 0] [lindex [dict get $eco_cells $name] 0]"
}
foreach name $resized {
    puts $channel "resized $name [lindex [dict get $base_cells $name] 0] [lindex [dict get $eco_cells $name] 0]"
}
foreach name $moved {
    puts $channel "moved   $name [lindex [dict get $eco_cells $name] 0]"
}
close $channel

# LIMITS
# A round may change at most 4% of the partition's instances and leave at most 28% of the cells
# SLVT. A round over either stops here, before anything is written.
set slvt [report_vt_share $eco_dir/final_vt.rpt]
puts [format "eco: %d of %d instances changed (%.2f%%), SLVT %.1f%%" $changed $cell_count $change_share $slvt]
if {$change_share > 4.0} {
    error [format "the round changed %.2f%% of the instances, over the 4%% cap" $change_share]
}
if {$slvt > 28.0} {
    error [format "SLVT takes %.1f%% of the cells after the round, over the 28%% limit" $slvt]
}

# ROUTING
# Only the nets on new, resized or moved cells, and those that a removed cell joined, lose their
# wires and are routed again. A threshold swap keeps the cell's footprint and pins, and its wires.
set touched [dict create]
foreach name [concat $added $resized $moved] {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $removed {
    foreach net_name [dict get $base_nets $name] {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net ne "NULL"} {
            dict set touched $net_name $net
        }
    }
}
if {[dict size $touched]} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    set_routing_layers -signal $::routing_layers
    global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

    set violation_report $eco_dir/route_drc.rpt
    detailed_route -output_drc $violation_report -verbose 1
    utl::teeStringBegin
    detailed_route -check_only -output_drc $violation_report
    set check [utl::teeStringEnd]
    if {![regexp {Number of violations = ([0-9]+)} $check -> violations]} {
        error "the router's check gave no count of violations"
    }
    puts "route check: $violations violations left by the router"
    if {$violations} {
        error "the ECO route is not clean; see $violation_report"
    }

}
if {$changed} {
    # FILL
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
}

# CHECKS
check_placement
check_rows_filled
check_macros
check_supplies
set wiring_faults [check_wiring]
if {$wiring_faults} {
    error "$wiring_faults wiring faults"
}

# OUTPUTS
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [physical_masters] $eco_dir/final.v

# EXTRACTION
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $eco_dir/final.spef
}
read_constraints $func_constraints

# REPORTS
write_sdc $eco_dir/final.sdc
report_corner_slack $slack_report after
report_worst_paths $eco_dir/paths_after.rpt
report_stage_timing $eco_dir/final_timing.rpt
report_clock_tree $eco_dir/final_clock_tree.rpt {SS FF}
foreach clock [all_clocks] {
    report_clock_arrivals $eco_dir/final_clock_tree.rpt [get_name $clock] {SS FF}
}
report_utilization $eco_dir/final_utilization.rpt
report_cell_usage > $eco_dir/final_cells.rpt
puts [format "eco: after the round setup %.1f ps, hold %.1f ps at %s ps" \
          [worst_slack_ps max] [worst_slack_ps min] $::core_period]
