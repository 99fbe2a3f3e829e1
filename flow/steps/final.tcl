source flow/lib/design.tcl
source flow/lib/clock.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

read_kit_liberty {SS FF}
read_db $::build_dir/route.odb
set ::clock_tree_built 1
read_constraints func

# FILL
# Taps stay where the floorplan put them. Fillers of one and two sites close every gap, each of
# the threshold voltage of its neighbours, since the placer keeps implants apart.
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

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [physical_masters] $::build_dir/final.v

# EXTRACTION
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/final.spef
read_spef $::build_dir/final.spef
read_constraints func

# REPORTS
write_sdc $::build_dir/final.sdc
set slack_report $::build_dir/final_slack.rpt
file delete $slack_report
report_corner_slack $slack_report base
report_stage_timing $::build_dir/final_timing.rpt
report_clock_tree $::build_dir/final_clock_tree.rpt {SS FF}
foreach clock [all_clocks] {
    report_clock_arrivals $::build_dir/final_clock_tree.rpt [get_name $clock] {SS FF}
}
set ::core_period $::env(REPAIR_CORE_PERIOD)
read_constraints func
report_corner_slack $slack_report eco
report_utilization $::build_dir/final_utilization.rpt
report_cell_usage > $::build_dir/final_cells.rpt
report_vt_share $::build_dir/final_vt.rpt
puts "wiring check: $wiring_faults faults"
