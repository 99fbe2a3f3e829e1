# A damaged copy of the netlist can be given in place of the level's own. With REVISION set, that
# revision's netlists are read, the partitions' of PARTITION_REVISION where that is set, against
# the chain lengths that the base revision's flow reported, or the revision's own stitch report
# where its change stitched the chains again (a1).
lassign $argv level build table netlist
set layout ""
if {[info exists ::env(REVISION)] && $::env(REVISION) ne "base"} {
    set layout /$::env(REVISION)
}
# PARTITION_REVISION names one revision for every partition, or one for each as LEVEL=REVISION
# pairs (a2 takes a0's lanes and a2's framing partition).
proc partition_revision {level fallback} {
    if {![info exists ::env(PARTITION_REVISION)]} {
        return $fallback
    }
    set revisions $::env(PARTITION_REVISION)
    if {[string first = $revisions] < 0} {
        return $revisions
    }
    foreach pair $revisions {
        lassign [split $pair =] name revision
        if {$name eq $level} {
            return $revision
        }
    }
    error "PARTITION_REVISION names no revision for $level"
}

proc partition_layout {master layout} {
    set revision [partition_revision $master [string trimleft $layout /]]
    return [expr {$revision in {"" base} ? "" : "/$revision"}]
}

# Each partition copy's chains take the next top chain numbers, in this order.
set partition_copies [dict create modulator {
    u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane u_framing framing
}]
if {![dict exists $partition_copies $level]} {
    set layout [partition_layout $level $layout]
}
if {$netlist eq ""} {
    set netlist $build/$level$layout/final.v
}

# NETLIST READING
# Only the cells that a scan path can run through are kept: scan flops, buffers, inverters and
# partition instances.
proc net_name {text} {
    return [string trim $text]
}

proc net_bits {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\{"} {
        return [lmap bit [split [string range $text 1 end-1] ,] { net_name $bit }]
    }
    return [list [net_name $text]]
}

proc read_netlist {file partitions} {
    set channel [open $file]
    set text [read $channel]
    close $channel

    set widths [dict create]
    set cells [dict create]
    set loads [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction msb lsb name]} {
            dict set widths $name [expr {$msb eq "" ? 1 : $msb - $lsb + 1}]
            continue
        }
        if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name body]} {
            continue
        }
        if {[regexp {^SDFH} $master]} {
            set kind flop
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set kind buffer
        } elseif {[regexp {^INV} $master]} {
            set kind inverter
        } elseif {[dict exists $partitions $master]} {
            set kind partition
        } else {
            continue
        }
        set pins [dict create]
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
            dict set pins $pin [net_bits $net]
        }
        dict set cells $name [list $kind $master $pins]
        switch $kind {
            flop { dict lappend loads [lindex [dict get $pins SI] 0] [list $name SI 0] }
            buffer - inverter { dict lappend loads [lindex [dict get $pins A] 0] [list $name A 0] }
            partition {
                set bits [dict get $pins scan_in]
                set count [llength $bits]
                for {set index 0} {$index < $count} {incr index} {
                    dict lappend loads [lindex $bits $index] [list $name scan_in [expr {$count - 1 - $index}]]
                }
            }
        }
    }
    return [dict create widths $widths cells $cells loads $loads]
}

# Net on bit INDEX of a pin, bit 0 being the last of a concatenation.
proc pin_net {netlist cell pin index} {
    set bits [dict get [lindex [dict get $netlist cells $cell] 2] $pin]
    return [lindex $bits end-$index]
}

# CHAIN TRACING
# From a net, the next scan stage is found through buffers and inverters. A stage is a scan flop's
# SI, a partition's scan input, or a scan output port; exactly one must be reached.
proc next_stage {netlist net} {
    set found {}
    set frontier [list [list $net 0]]
    set seen [dict create $net 1]
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier head]
        lassign $head current inverted
        if {[regexp {^scan_out\[(\d+)\]$} $current -> index]} {
            lappend found [list port $current $index $inverted]
        }
        if {![dict exists $netlist loads $current]} {
            continue
        }
        foreach load [dict get $netlist loads $current] {
            lassign $load cell pin index
            set kind [lindex [dict get $netlist cells $cell] 0]
            switch $kind {
                flop { lappend found [list flop $cell 0 $inverted] }
                partition { lappend found [list partition $cell $index $inverted] }
                buffer - inverter {
                    set output [pin_net $netlist $cell Y 0]
                    if {![dict exists $seen $output]} {
                        dict set seen $output 1
                        lappend frontier [list $output [expr {$inverted ^ ($kind eq "inverter")}]]
                    }
                }
            }
        }
    }
    return $found
}

# Returns the flops on the path, whether it inverts, the scan output that it reaches and the
# partition chains that it passes through, or else a fault as text.
proc trace_chain {netlist chain partition_chains} {
    set net "scan_in\[$chain\]"
    set flops 0
    set inversions 0
    set route {}
    set limit [expr {[dict size [dict get $netlist cells]] + 1}]
    for {set step 0} {$step < $limit} {incr step} {
        set stages [next_stage $netlist $net]
        if {[llength $stages] != 1} {
            set names [lmap stage $stages { lindex $stage 1 }]
            return [list fault "[llength $stages] scan stages follow net $net after $flops flops: $names"]
        }
        lassign [lindex $stages 0] kind name index inverted
        incr inversions $inverted
        switch $kind {
            port {
                return [list $flops [expr {$inversions % 2}] $index $route]
            }
            flop {
                incr flops
                incr inversions
                set net [pin_net $netlist $name QN 0]
            }
            partition {
                set master [lindex [dict get $netlist cells $name] 1]
                set inner [dict get $partition_chains $master $index]
                if {[lindex $inner 0] eq "fault"} {
                    return [list fault "$master chain $index: [lindex $inner 1]"]
                }
                lassign $inner inner_flops inner_inversions inner_output
                incr flops $inner_flops
                incr inversions $inner_inversions
                lappend route "$name/$index"
                set net [pin_net $netlist $name scan_out $inner_output]
            }
        }
    }
    return [list fault "the path from scan_in\[$chain\] loops"]
}

proc trace_level {netlist partition_chains} {
    set chains [dict create]
    set count [dict get $netlist widths scan_in]
    for {set chain 0} {$chain < $count} {incr chain} {
        dict set chains $chain [trace_chain $netlist $chain $partition_chains]
    }
    return $chains
}

# FLOW REPORTS
proc reported_lengths {file} {
    set lengths [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\S+ scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) } $line -> input output length]} {
            dict set lengths $input $length
        }
    }
    close $channel
    return $lengths
}

# LEVEL
set copies {}
if {[dict exists $partition_copies $level]} {
    set copies [dict get $partition_copies $level]
}
set partition_chains [dict create]
set partition_lengths [dict create]
foreach master [lsort -unique [dict values $copies]] {
    set block [read_netlist $build/$master[partition_layout $master $layout]/final.v {}]
    dict set partition_chains $master [trace_level $block {}]
    dict set partition_lengths $master [reported_lengths $build/$master/scan_chains.rpt]
}

set top [read_netlist $netlist $partition_chains]
set traced [trace_level $top $partition_chains]
set stitch_report $build/$level/scan_chains.rpt
if {[file exists $build/$level$layout/scan_chains.rpt]} {
    set stitch_report $build/$level$layout/scan_chains.rpt
}
puts "scan chains: lengths from $stitch_report"
set lengths [reported_lengths $stitch_report]
set expected_route [dict create]
set next 0
dict for {copy master} $copies {
    dict for {index length} [dict get $partition_lengths $master] {
        dict set lengths [expr {$next + $index}] $length
        dict set expected_route [expr {$next + $index}] "$copy/$index"
    }
    incr next [dict size [dict get $partition_lengths $master]]
}

# TABLE
# One line a chain: number, reported length, inversion of the traced path, flops on that path.
# A chain that cannot be traced is written as uninverted with -1 flops, and the simulation fails
# it. A top chain that enters another partition chain than the plan's is refused here.
set channel [open $table w]
puts $channel "# chain length inverted path_flops"
set faults 0
dict for {chain result} $traced {
    if {![dict exists $lengths $chain]} {
        puts stderr "scan chains: scan_in\[$chain\] has no chain in the flow's report"
        incr faults
        continue
    }
    if {[lindex $result 0] eq "fault"} {
        puts "scan chains: chain $chain: [lindex $result 1]"
        puts $channel "$chain [dict get $lengths $chain] 0 -1"
        continue
    }
    lassign $result flops inverted output route
    if {$output != $chain} {
        puts "scan chains: chain $chain: scan_in\[$chain\] reaches scan_out\[$output\]"
        puts $channel "$chain [dict get $lengths $chain] 0 -1"
        continue
    }
    if {[dict exists $expected_route $chain] && $route ne [list [dict get $expected_route $chain]]} {
        puts stderr "scan chains: chain $chain passes through {$route}, not [dict get $expected_route $chain]"
        incr faults
    }
    puts $channel "$chain [dict get $lengths $chain] $inverted $flops"
}
close $channel
puts "scan chains: $level, [dict size $traced] chains, table in $table"
exit [expr {$faults > 0}]
