source flow/lib/design.tcl
source flow/lib/clock.tcl
source flow/lib/checks.tcl
source flow/steps/spare_groups.tcl
source flow/steps/eco_repair.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# The tape-out database a0: the grade's routed layout with groups of spare cells in its free sites.
set grade_dir $::build_dir/1200
set spare_dir $::build_dir/a0
file mkdir $spare_dir
set func_constraints [expr {[file exists constraints/$::env(LEVEL)/func_1200.sdc] ? "func_1200" : "func"}]

# Master and place of every cell, fill and taps too
proc placed_cells {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# GRADE
# A top is timed with its partitions' a0 views.
set blocks $::hardened_blocks
set ::hardened_blocks {}
read_kit_liberty {SS FF}
set ::hardened_blocks $blocks
foreach block $::hardened_blocks {
    foreach corner {SS FF} {
        read_liberty -corner $corner build/$block/a0/abstract/${block}_$corner.lib
    }
}
read_db $grade_dir/final.odb
foreach corner {SS FF} {
    read_spef -corner $corner $grade_dir/final.spef
}
set ::clock_tree_built 1
set ::core_period $::env(REPAIR_CORE_PERIOD)
read_constraints $func_constraints

set slack_report $spare_dir/spares_slack.rpt
file delete $slack_report
report_corner_slack $slack_report grade
report_worst_paths $spare_dir/paths_before.rpt
set grade_cells [placed_cells]
set grade_area [instance_area standard]

# GROUPS
source flow/$::env(LEVEL)/spares.tcl
set points [clear_of_macros [spare_grid [spare_regions] $::spare_pitch]]
global_route -start_incremental
set groups [place_spare_groups $points clk]
report_spare_groups $spare_dir/spares.rpt $groups

# Nothing of the grade moves, changes master or goes, fill under the spares aside.
set moved 0
set removed_fill 0
set block [ord::get_db_block]
dict for {name state} $grade_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[string match FILLER* [lindex $state 0]]} {
            incr removed_fill
            continue
        }
        error "$name of the grade is gone"
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
        incr moved
        puts "moved or changed: $name"
    }
}
if {$moved} {
    error "$moved cells of the grade moved or changed master"
}
puts "spares: [llength $groups] groups, $removed_fill fillers gave way"

# ROUTING
# The tie nets are new, and each leaf net that gained a spare flop is routed again.
set touched [dict create]
foreach group $groups {
    lassign $group name x y cells leaves
    foreach level {low high} {
        dict set touched ${name}_$level [$block findNet ${name}_$level]
    }
    foreach {flop net} $leaves {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "spares: [dict size $touched] nets routed"
set_routing_layers -signal $::routing_layers
global_route -end_incremental -congestion_report_file $spare_dir/congestion.rpt

set violation_report $spare_dir/route_drc.rpt
detailed_route -output_drc $violation_report -verbose 1
utl::teeStringBegin
detailed_route -check_only -output_drc $violation_report
set check [utl::teeStringEnd]
if {![regexp {Number of violations = ([0-9]+)} $check -> violations]} {
    error "the router's check gave no count of violations"
}
puts "route check: $violations violations left by the router"
if {$violations} {
    error "the spares' routes are not clean; see $violation_report"
}

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# CHECKS
check_placement
check_rows_filled
check_macros
check_supplies
set wiring_faults [check_wiring]
if {$wiring_faults} {
    error "$wiring_faults wiring faults"
}
set added_area [expr {[instance_area standard] - $grade_area}]

# OUTPUTS
write_db $spare_dir/final.odb
write_def $spare_dir/final.def
write_verilog -remove_cells [physical_masters] $spare_dir/final.v

# EXTRACTION
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $spare_dir/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $spare_dir/final.spef
}
read_constraints $func_constraints

# REPORTS
write_sdc $spare_dir/final.sdc
report_corner_slack $slack_report a0
report_worst_paths $spare_dir/paths_after.rpt
report_stage_timing $spare_dir/final_timing.rpt
report_clock_tree $spare_dir/final_clock_tree.rpt {SS FF}
foreach clock [all_clocks] {
    report_clock_arrivals $spare_dir/final_clock_tree.rpt [get_name $clock] {SS FF}
}
report_utilization $spare_dir/final_utilization.rpt
report_cell_usage > $spare_dir/final_cells.rpt
report_vt_share $spare_dir/final_vt.rpt
set channel [open $spare_dir/spares.rpt a]
puts $channel [format "added area %.2f um2 of standard cells" $added_area]
close $channel
puts [format "spares: setup %.1f ps, hold %.1f ps at %s ps" [worst_slack_ps max] [worst_slack_ps min] $::core_period]
