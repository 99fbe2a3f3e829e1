source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

read_kit_liberty {SS FF}
read_db $::build_dir/global_route.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $::dont_use_cells

# DETAILED ROUTE
set violation_report $::build_dir/route_drc.rpt
detailed_route -output_drc $violation_report -verbose 1
utl::teeStringBegin
detailed_route -check_only -output_drc $violation_report
set check [utl::teeStringEnd]
if {![regexp {Number of violations = ([0-9]+)} $check -> violations]} {
    error "the router's check gave no count of violations"
}

# ANTENNAS
set antenna_violations [check_antennas -report_file $::build_dir/route_antenna.rpt]

# A route with violations is kept apart for study and stops the flow.
puts "route check: $violations violations left by the router, $antenna_violations antenna violations"
if {$violations || $antenna_violations} {
    save_stage route_unclean
    error "the route is not clean; see $violation_report and route_unclean.def"
}

# The partitions' shapes outside their outlines, and the nets routed again away from them
if {[llength $::hardened_blocks]} {
    source flow/steps/partition_edges.tcl
    if {$violations || $antenna_violations} {
        save_stage route_unclean
        error "the route is not clean at the partition edges; see $violation_report and route_unclean.def"
    }
}
save_stage route
