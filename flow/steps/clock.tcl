source flow/lib/design.tcl
source flow/lib/clock.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

read_kit_liberty {SS FF}
read_db $::build_dir/place.odb
read_constraints func
set_dont_use $::dont_use_cells

# CLOCK TREE
source flow/$::env(LEVEL)/clock.tcl

# PORT BUDGETS
# From here on the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1

# TIMING REPAIR
# Setup and hold are repaired at the ECO revision's period, so that no path is given away to area
# or power that the ECO would have to win back.
set ::core_period $::env(REPAIR_CORE_PERIOD)
read_constraints func
estimate_parasitics -placement
repair_design
repair_timing -setup

# The HB delay cells, barred with the other weak cells, serve hold repair alone, above all at the
# register files' 50 ps input hold. The margin covers what flat timing loses against the block.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::hold_margin
set_dont_use [get_lib_cells HB*]

# LEGALIZATION
detailed_placement
check_placement
global_connect

# CHECKS
unset ::core_period
read_constraints func
estimate_parasitics -placement
check_constraints
check_supplies

# REPORTS
set slack_report $::build_dir/clock_slack.rpt
file delete $slack_report
report_corner_slack $slack_report base
report_stage_timing $::build_dir/clock_timing.rpt
report_clock_tree $::build_dir/clock_tree.rpt {SS FF}
foreach clock [all_clocks] {
    report_clock_arrivals $::build_dir/clock_tree.rpt [get_name $clock] {SS FF}
}
set ::core_period $::env(REPAIR_CORE_PERIOD)
read_constraints func
estimate_parasitics -placement
report_corner_slack $slack_report eco
report_utilization $::build_dir/clock_utilization.rpt
report_cell_usage > $::build_dir/clock_cells.rpt
set slvt [report_vt_share $::build_dir/clock_vt.rpt]
if {$slvt > $::slvt_limit} {
    error [format "SLVT takes %.1f%% of the cells, over the %.0f%% that the base revision keeps" $slvt $::slvt_limit]
}
save_stage clock
