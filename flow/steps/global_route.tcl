source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

read_kit_liberty {SS FF}
read_db $::build_dir/clock.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $::dont_use_cells

# GLOBAL ROUTE
# A route that ends with overflow stops here; the congestion report names the crowded places.
set congestion_report $::build_dir/congestion.rpt
file delete $congestion_report
set_routing_layers -signal $::routing_layers
global_route -congestion_report_file $congestion_report -verbose

# TIMING REPAIR
# On the global routes, again at the ECO revision's period.
set ::core_period $::env(REPAIR_CORE_PERIOD)
read_constraints func
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::hold_margin
set_dont_use [get_lib_cells HB*]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement
global_connect

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check can find nothing; it stays so that
# the step holds on a kit that has them.
set antenna_violations [check_antennas -report_file $::build_dir/antenna.rpt]

# REPORTS
unset ::core_period
read_constraints func
estimate_parasitics -global_routing
set slack_report $::build_dir/global_route_slack.rpt
file delete $slack_report
report_corner_slack $slack_report base
report_stage_timing $::build_dir/global_route_timing.rpt
set setup_slack [worst_slack_ps max]
set hold_slack [worst_slack_ps min]
set ::core_period $::env(REPAIR_CORE_PERIOD)
read_constraints func
estimate_parasitics -global_routing
report_corner_slack $slack_report eco
report_utilization $::build_dir/global_route_utilization.rpt
set slvt [report_vt_share $::build_dir/global_route_vt.rpt]
puts "antenna check: $antenna_violations nets over the technology's antenna rules"
if {$slvt > $::slvt_limit} {
    error [format "SLVT takes %.1f%% of the cells, over the %.0f%% that the base revision keeps" $slvt $::slvt_limit]
}
if {$setup_slack < -$::route_setup_allowance || $hold_slack < -$::route_hold_allowance} {
    error [format "timing is too far from met for detailed routing: setup %.1f ps, hold %.1f ps" \
               $setup_slack $hold_slack]
}
save_stage global_route
