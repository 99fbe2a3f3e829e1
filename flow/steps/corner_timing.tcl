source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# ONE CORNER
# Timing of a routed layout with a single corner loaded, as sign-off reads it: the port budgets
# then count from the register nearest this corner's mean clock arrival. With both corners in one
# session the reference register is a compromise, and port paths read several ps apart.
# A top takes its partitions' views from the revisions that PARTITION_VIEWS names (lane=a0).
set corner $::env(CORNER)
set blocks $::hardened_blocks
set ::hardened_blocks {}
read_kit_liberty [list $corner]
set ::hardened_blocks $blocks
set view_dirs [dict create]
foreach block $blocks {
    dict set view_dirs $block build/$block/abstract
}
if {[info exists ::env(PARTITION_VIEWS)]} {
    foreach entry $::env(PARTITION_VIEWS) {
        lassign [split $entry =] block view
        dict set view_dirs $block build/$block/$view/abstract
    }
}
foreach block $blocks {
    read_liberty [dict get $view_dirs $block]/${block}_$corner.lib
}
read_db $::env(LAYOUT_DIR)/final.odb
read_spef $::env(LAYOUT_DIR)/final.spef
set ::clock_tree_built 1
set ::core_period $::env(CORE_PERIOD)
read_constraints func

set report $::env(REPORT)
set channel [open $report w]
puts $channel [format "corner %s setup %.1f ps hold %.1f ps" $corner [worst_slack_ps max] [worst_slack_ps min]]
close $channel
foreach check {max min} {
    report_checks -path_delay $check -group_path_count 3 -fields {slew cap} -digits 1 >> $report
}
