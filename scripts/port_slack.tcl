source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# PORT SLACK
# Worst setup at SS and hold at SS and FF from each listed input port of a level's routed layout,
# with the constraints that its sign-off reads. LAYOUT_DIR, CORE_PERIOD, CONSTRAINTS (a file stem
# under constraints/LEVEL) and PORTS come from the environment; the report goes to REPORT.
read_kit_liberty {SS FF}
read_db $::env(LAYOUT_DIR)/final.odb
foreach corner {SS FF} {
    read_spef -corner $corner $::env(LAYOUT_DIR)/final.spef
}
set ::clock_tree_built 1
set ::core_period $::env(CORE_PERIOD)
read_constraints $::env(CONSTRAINTS)

set channel [open $::env(REPORT) w]
puts $channel [format "%-16s %10s %10s %10s" port "setup SS" "hold SS" "hold FF"]
foreach port [lsort -dictionary [lmap object [get_ports $::env(PORTS)] { get_full_name $object }]] {
    set row [list $port]
    foreach {check corner} {max SS min SS min FF} {
        set paths [find_timing_paths -path_delay $check -from [get_ports $port] -corner $corner -group_path_count 1]
        lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts $channel [format "%-16s %10s %10s %10s" {*}$row]
}
close $channel
