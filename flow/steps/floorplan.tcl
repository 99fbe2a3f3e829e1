source flow/lib/design.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# NETLIST
read_kit_lefs
read_kit_liberty SS
read_verilog $::build_dir/synth.v
link_design $::design_top
read_constraints func
report_utilization $::build_dir/synth_utilization.rpt

# The constraints are checked before the scan swap, whose open scan inputs would count as
# unconstrained endpoints until the chains are stitched.
check_constraints

# FLOORPLAN
source flow/$::env(LEVEL)/floorplan.tcl
check_macros

# SCAN SWAP
swap_scan_flops
global_connect
check_supplies -floorplanning

report_utilization $::build_dir/floorplan_utilization.rpt
save_stage floorplan
