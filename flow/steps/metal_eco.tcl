source flow/lib/design.tcl
source flow/lib/clock.tcl
source flow/lib/checks.tcl
source flow/steps/eco_repair.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# A change of function in metal alone on the tape-out database a0, or on a later revision's layout
# (BASE_REVISION). The change script rewires spare cells that a0 placed and routes the nets that it
# touched; every cell keeps its master and place, fill included. The partitions' views are a0's
# unless PARTITION_VIEWS names another revision for a block (framing=a2).
set revision $::env(REVISION)
set base_revision a0
if {[info exists ::env(BASE_REVISION)]} {
    set base_revision $::env(BASE_REVISION)
}
set base_dir $::build_dir/$base_revision
set view_revisions [dict create]
foreach block $::hardened_blocks {
    dict set view_revisions $block a0
}
if {[info exists ::env(PARTITION_VIEWS)]} {
    foreach entry $::env(PARTITION_VIEWS) {
        lassign [split $entry =] block view
        dict set view_revisions $block $view
    }
}
set change_dir $::build_dir/$revision
set change_script flow/$::env(LEVEL)/$revision.tcl
if {[info exists ::env(CHANGE_SCRIPT)]} {
    set change_script $::env(CHANGE_SCRIPT)
}
if {[info exists ::env(CHANGE_DIR)]} {
    set change_dir $::env(CHANGE_DIR)
}
file mkdir $change_dir
set func_constraints [expr {[file exists constraints/$::env(LEVEL)/func_1200.sdc] ? "func_1200" : "func"}]

proc placed_cells {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Pins of every signal net, as INSTANCE/PIN and port names
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# EDITS
# The change script names spare cells by instance and existing nets through the registers and
# cells that drive them. A spare's input leaves its tie net when it is connected.
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "$name is not a spare cell of a0"
    }
    if {[dict exists $::used_spares $name]} {
        error "$name is used twice"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "$name already drives [[$iterm getNet] getName]"
        }
    }
    dict set ::used_spares $name 1
    return $inst
}

# A register by its RTL name, which synthesis extends with its flop type after a dollar sign
proc register_named {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers are named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_cell {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "net [$net getName] has no driving cell"
    }
    return [$driver getInst]
}

# Output of an inverter that the net already drives
proc inverse_of {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    error "net [$net getName] drives no inverter"
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "[$inst getName] is a [[$inst getMaster] getName], not $pattern"
    }
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# CHANGE
set blocks $::hardened_blocks
set ::hardened_blocks {}
read_kit_liberty {SS FF}
set ::hardened_blocks $blocks
foreach block $::hardened_blocks {
    foreach corner {SS FF} {
        read_liberty -corner $corner build/$block/[dict get $view_revisions $block]/abstract/${block}_$corner.lib
    }
}
read_db $base_dir/final.odb
foreach corner {SS FF} {
    read_spef -corner $corner $base_dir/final.spef
}
set ::clock_tree_built 1
set ::core_period $::env(REPAIR_CORE_PERIOD)
read_constraints $func_constraints

set slack_report $change_dir/change_slack.rpt
file delete $slack_report
report_corner_slack $slack_report $base_revision
report_worst_paths $change_dir/paths_before.rpt
set base_cells [placed_cells]
set base_pins [net_pins]

set ::used_spares [dict create]
global_route -start_incremental
source $change_script

# Every cell of the base layout keeps its master, place and orientation, and none is added or removed.
set changed 0
set cells_now [placed_cells]
if {[dict size $cells_now] != [dict size $base_cells]} {
    error "the change added or removed [expr {[dict size $cells_now] - [dict size $base_cells]}] cells"
}
dict for {name state} $base_cells {
    if {![dict exists $cells_now $name] || [dict get $cells_now $name] ne $state} {
        puts "changed: $name"
        incr changed
    }
}
if {$changed} {
    error "$changed cells of $base_revision changed master, place or orientation"
}

# ROUTING
# Nets whose pins changed lose their wires and are routed again, the spares' tie nets included.
set block [ord::get_db_block]
set pins_now [net_pins]
set touched {}
dict for {name pins} $pins_now {
    if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne $pins} {
        lappend touched $name
    }
}
dict for {name pins} $base_pins {
    if {![dict exists $pins_now $name]} {
        error "net $name of $base_revision is gone"
    }
}
# A net that the change script lists in keep_wires only gains loads: it keeps its wires, and the
# router adds the branch, so that no layer changes where the net runs far from the change.
if {![info exists ::keep_wires]} {
    set ::keep_wires {}
}
foreach name $touched {
    if {$name in $::keep_wires} {
        set gained [lmap pin [dict get $pins_now $name] { expr {$pin in [dict get $base_pins $name] ? [continue] : $pin} }]
        set lost [lmap pin [dict get $base_pins $name] { expr {$pin in [dict get $pins_now $name] ? [continue] : $pin} }]
        if {$lost ne {}} {
            error "net $name keeps its wires but loses $lost"
        }
        puts "change: net $name keeps its wires and gains $gained"
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set channel [open $change_dir/change_nets.rpt w]
puts $channel "spares used [dict size $::used_spares] nets rerouted [llength $touched]"
foreach name [lsort -dictionary [dict keys $::used_spares]] {
    puts $channel "spare $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort -dictionary $touched] {
    set before [expr {[dict exists $base_pins $name] ? [llength [dict get $base_pins $name]] : 0}]
    puts $channel "net $name pins $before -> [llength [dict get $pins_now $name]]"
}
close $channel
puts "change: [dict size $::used_spares] spares used, [llength $touched] nets routed again"

# A change may be routed on fewer layers than the level's, lowest first, since each layer it
# touches is a mask of its own. Only the global routes of the touched nets are held to those
# layers: the detailed router keeps the level's range, or it would route anew every net that has
# wires above it.
set change_layers $::routing_layers
if {[info exists ::env(CHANGE_LAYERS)]} {
    set change_layers $::env(CHANGE_LAYERS)
}
puts "change: global routes on $change_layers"
set_routing_layers -signal $change_layers
global_route -end_incremental -congestion_report_file $change_dir/congestion.rpt
set_routing_layers -signal $::routing_layers

set violation_report $change_dir/route_drc.rpt
detailed_route -output_drc $violation_report -verbose 1
utl::teeStringBegin
detailed_route -check_only -output_drc $violation_report
set check [utl::teeStringEnd]
if {![regexp {Number of violations = ([0-9]+)} $check -> violations]} {
    error "the router's check gave no count of violations"
}
puts "route check: $violations violations left by the router"
if {$violations} {
    error "the change's routes are not clean; see $violation_report"
}

# CHECKS
check_placement
check_rows_filled
check_macros
check_supplies
set wiring_faults [check_wiring]
if {$wiring_faults} {
    error "$wiring_faults wiring faults"
}

# OUTPUTS
write_db $change_dir/final.odb
write_def $change_dir/final.def
write_verilog -remove_cells [physical_masters] $change_dir/final.v

# EXTRACTION
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $change_dir/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $change_dir/final.spef
}
read_constraints $func_constraints

# REPORTS
write_sdc $change_dir/final.sdc
report_corner_slack $slack_report $revision
report_worst_paths $change_dir/paths_after.rpt
report_stage_timing $change_dir/final_timing.rpt
report_clock_tree $change_dir/final_clock_tree.rpt {SS FF}
foreach clock [all_clocks] {
    report_clock_arrivals $change_dir/final_clock_tree.rpt [get_name $clock] {SS FF}
}
report_utilization $change_dir/final_utilization.rpt
report_cell_usage > $change_dir/final_cells.rpt
report_vt_share $change_dir/final_vt.rpt
if {[llength [info procs report_change_paths]]} {
    report_change_paths $change_dir/change_paths.rpt
}
puts [format "change: setup %.1f ps, hold %.1f ps at %s ps" [worst_slack_ps max] [worst_slack_ps min] $::core_period]
