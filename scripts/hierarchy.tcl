source flow/lib/design.tcl
set ::hardened_blocks {}
set_thread_count $::env(PNR_THREADS)

set ::top modulator
set ::partitions $::env(PARTITIONS)
set ::faults 0

proc pass {check text} {
    puts [format "PASS  %-13s %s" $check $text]
}

proc fail {check text} {
    puts [format "FAIL  %-13s %s" $check $text]
    incr ::faults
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

# A level's final netlist or parasitics, of the base revision or of the revision that REVISION
# names, the partitions' of PARTITION_REVISION where that is set (a1 keeps a0's partitions);
# NETLIST_LEVEL or PARASITICS_LEVEL in the environment names another file in their place.
proc level_file {level kind} {
    set variable [string toupper $kind]_$level
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
    if {$level ne $::top} {
        set revision [partition_revision $level $revision]
    }
    set layout build/$level
    if {$revision ne "base"} {
        set layout build/$level/$revision
    }
    return $layout/final.[dict get {netlist v parasitics spef} $kind]
}

# REVISION
set ::revision base
if {[info exists ::env(REVISION)]} {
    set ::revision $::env(REVISION)
}
# The revision's period is set before any settings file, which may set another, and before the
# constraints, which take 925.9 ps where none is set.
if {[info exists ::env(CORE_PERIOD)]} {
    set ::core_period $::env(CORE_PERIOD)
}
puts [format "NOTE  revision      %s layouts, core clock at %s ps" $::revision \
          [expr {[info exists ::core_period] ? $::core_period : 925.9}]]

# Each partition copy as {instance level}. Copies after the first are uniquified by the linker as
# LEVEL_INSTANCE.
proc partition_copies {} {
    set copies {}
    foreach modinst [[ord::get_db_block] getModInsts] {
        set module [[$modinst getMaster] getName]
        foreach level $::partitions {
            if {$module eq $level || [string match ${level}_* $module]} {
                lappend copies [list [$modinst getHierarchicalName] $level]
            }
        }
    }
    return [lsort -index 0 $copies]
}

# Every level's netlist, linked under the top, with the parasitics of each level and of each
# partition copy by its instance path, at one corner.
proc read_hierarchy {corner} {
    read_kit_lefs
    read_kit_liberty $corner
    foreach level [concat $::partitions $::top] {
        read_verilog [level_file $level netlist]
    }
    link_design -hier $::top
    read_spef [level_file $::top parasitics]
    foreach copy [partition_copies] {
        lassign $copy instance level
        read_spef -path $instance [level_file $level parasitics]
    }
}

# A mode's constraints of the top, read as sign-off reads them after the tree is built. The
# register files belong to the partitions, so the 10% derate of their typical-only view, which
# the partitions' constraints set, is set here too. EXTRA_CONSTRAINTS names files read after.
proc read_mode {mode} {
    set ::clock_tree_built 1
    read_sdc constraints/$::top/$mode.sdc
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
    if {[info exists ::env(EXTRA_CONSTRAINTS)]} {
        foreach file $::env(EXTRA_CONSTRAINTS) {
            read_sdc $file
        }
    }
    set_propagated_clock [all_clocks]
}

# Drivers of loaded nets that no parasitics reach; a copy read under a wrong path leaves thousands.
proc unannotated_loaded_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set found {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend found $name
        }
    }
    return $found
}
