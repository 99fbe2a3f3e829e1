source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# Placed timing at another core period, such as the ECO revision's.
set ::core_period $::env(CORE_PERIOD)
read_kit_liberty SS
read_db $::build_dir/place.odb
read_constraints func
estimate_parasitics -placement
report_stage_timing $::build_dir/place_timing_$::core_period.rpt
