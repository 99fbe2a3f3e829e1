source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

read_kit_liberty SS
read_db $::build_dir/floorplan.odb
read_constraints func
set_dont_use $::dont_use_cells

# GLOBAL PLACEMENT
# Critical nets get up to twice the placer's usual weight, which keeps port registers near their
# pins under the partitions' quarter-period port budgets.
global_placement -timing_driven -timing_driven_net_weight_max 10 -density $::place_density

# SCAN CHAINS
set chain_report $::build_dir/scan_chains.rpt
file delete $chain_report
dict for {clock ports} $::scan_chains {
    stitch_scan_chains $clock {*}$ports $chain_report
}

# PORT BUFFERS AND REPAIR
# The test controls are freed from their case analysis here, so that they get port buffers and
# scan_en a buffer tree; the report below holds them again.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_controls

# LEGALIZATION
detailed_placement
check_placement
global_connect

# CHECKS
check_macros
check_constraints
check_supplies

# REPORTS
estimate_parasitics -placement
report_stage_timing $::build_dir/place_timing.rpt
report_utilization $::build_dir/place_utilization.rpt
report_cell_usage > $::build_dir/place_cells.rpt
save_stage place
write_verilog $::build_dir/place.v
