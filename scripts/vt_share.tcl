set top modulator
set partitions $::env(PARTITIONS)
set design_limit 28.0
set level_plan 24.0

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

# A level's final netlist, of the revision that REVISION names, the partitions' of PARTITION_REVISION
# where that is set; NETLIST_LEVEL in the environment names another in its place.
proc netlist_of {level} {
    if {[info exists ::env(NETLIST_$level)]} {
        return $::env(NETLIST_$level)
    }
    set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
    if {$level in $::partitions} {
        set revision [partition_revision $level $revision]
    }
    if {$revision ne "base"} {
        return build/$level/$revision/final.v
    }
    return build/$level/final.v
}

# CELL COUNTS
# Standard cells by threshold voltage, and the instances of other modules. The netlists hold no
# taps or fillers, which are skipped all the same.
proc count_cells {file} {
    set counts [dict create L 0 R 0 SL 0]
    set modules [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(} $line -> master]} {
            continue
        }
        if {$master in {module input output inout wire assign}} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            dict incr counts $vt
        } else {
            dict incr modules $master
        }
    }
    close $channel
    return [list $counts $modules]
}

proc share {counts} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
}

proc line {label copies counts note} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "%-10s %6s %8d %8d %8d %8d %6.1f%%  %s" $label $copies [dict get $counts L] \
        [dict get $counts R] [dict get $counts SL] $total [share $counts] $note]
}

# LEVELS
puts [format "%-10s %6s %8s %8s %8s %8s %7s" level copies LVT RVT SLVT cells SLVT]
lassign [count_cells [netlist_of $top]] top_counts top_modules
set design $top_counts
set faults 0
foreach level [concat $partitions $top] {
    if {$level eq $top} {
        set counts $top_counts
        set copies 1
    } else {
        lassign [count_cells [netlist_of $level]] counts modules
        set copies [expr {[dict exists $top_modules $level] ? [dict get $top_modules $level] : 0}]
        if {$copies == 0} {
            puts "FAIL  the top holds no copy of $level"
            incr faults
        }
    }
    set note [expr {[share $counts] > $level_plan ? [format "over the %.0f%% planned for each level" $level_plan] : ""}]
    line $level $copies $counts $note
    if {$level ne $top} {
        foreach vt {L R SL} {
            dict set design $vt [expr {[dict get $design $vt] + $copies * [dict get $counts $vt]}]
        }
    }
}
line design "" $design ""

# VERDICT
set text [format "SLVT is %.1f%% of the design's cells, every partition copy counted (at most %.0f%%)" \
    [share $design] $design_limit]
if {[share $design] > $design_limit} {
    puts "FAIL  $text"
    incr faults
} else {
    puts "PASS  $text"
}
if {$faults} {
    exit 1
}
