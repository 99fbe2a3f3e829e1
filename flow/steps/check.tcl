source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# The checks that the floorplan and placement stages make, run again on the placed database.
read_kit_liberty SS
read_db $::build_dir/place.odb
read_constraints func
check_placement
check_macros
check_constraints
check_supplies
