# PARTITION EDGES
# Sourced by the route stage of a level with partitions, after the router's own check has passed.
# A partition's abstract bounds its obstructions by the outline, so that they leave the approach to
# the edge pins open, and hides the rail and via-stack shapes that its layout draws up to some
# 0.02 um outside the outline (flow/steps/edge_shapes.py lists them). Each listed shape becomes a
# routing obstruction of this level, which the DEF keeps, so that this and every later route keeps
# its spacing to it. The router's check then names each net that comes too close to one; those
# nets lose their wires and are routed again, and the check must end with no violation.
#
# The obstructions are added after routing, as an ECO on the routed database: with the shapes in
# the partitions' abstracts before routing, the router took other ways for 451 of the top's 5,164
# nets (runs/partition-edges.rst), and the routed top is the base of every later revision.

proc partition_edge_obstructions {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set unit [$tech getDbUnitsPerMicron]
    set added [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::hardened_blocks} {
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            error "[$inst getName] is placed [$inst getOrient]; the edge shapes are placed unrotated only"
        }
        lassign [$inst getLocation] x y
        set list build/$master/edge_shapes.rpt
        set channel [open $list]
        set lines [split [read $channel] \n]
        close $channel
        set count 0
        foreach line $lines {
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            if {[llength $line] != 5} {
                error "$list: cannot read '$line'"
            }
            lassign $line layer_name left bottom right top
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "$list: no layer $layer_name"
            }
            odb::dbObstruction_create $block $layer \
                [expr {$x + round($left * $unit)}] [expr {$y + round($bottom * $unit)}] \
                [expr {$x + round($right * $unit)}] [expr {$y + round($top * $unit)}]
            incr count
        }
        if {!$count} {
            error "$list lists no shape"
        }
        dict set added [$inst getName] $count
    }
    return $added
}

# The router's check, with its count and the nets that come too close to an obstruction
proc route_check {report} {
    utl::teeStringBegin
    detailed_route -check_only -output_drc $report
    set check [utl::teeStringEnd]
    if {![regexp {Number of violations = ([0-9]+)} $check -> violations]} {
        error "the router's check gave no count of violations"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers [regexp -all -inline {srcs:[^\n]*} $text]
    if {[llength $markers] != $violations} {
        error "$report lists [llength $markers] violations where the check counted $violations"
    }
    set nets {}
    set other {}
    foreach marker $markers {
        if {[regexp {^srcs: net:(\S+) obstruction:\s*$} $marker -> net]} {
            lappend nets $net
        } else {
            lappend other $marker
        }
    }
    return [list $violations [lsort -unique $nets] $other]
}

set edge_report $::build_dir/partition_edges.rpt
set edge_channel [open $edge_report w]
set obstructions [partition_edge_obstructions]
dict for {name count} $obstructions {
    puts $edge_channel "obstructions $name $count"
}
lassign [route_check $::build_dir/partition_edges_drc.rpt] edge_violations edge_nets other_violations
puts $edge_channel "violations at the partition edges $edge_violations"
if {[llength $other_violations]} {
    close $edge_channel
    error "the router's check finds violations other than a net against an obstruction: [lindex $other_violations 0]"
}
foreach name $edge_nets {
    puts $edge_channel "net $name rerouted"
}
if {[llength $edge_nets]} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $edge_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/partition_edges_route_drc.rpt -verbose 1
    lassign [route_check $violation_report] violations
    set antenna_violations [check_antennas -report_file $::build_dir/route_antenna.rpt]
}
puts $edge_channel "violations after the partition edges $violations, antenna violations $antenna_violations"
close $edge_channel
puts "partition edges: [llength $edge_nets] nets rerouted, $violations violations left"
