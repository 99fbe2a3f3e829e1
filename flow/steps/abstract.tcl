source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# The obstructions take the bounding box of all shapes, which the supply rails and straps
# overhang by some 0.02 um. Left so, they cover the approach to every edge pin, and the top's
# router stacked vias over the pins and left 4,246 violations. They are clipped to the die; the
# shapes drawn outside it are listed by flow/steps/edge_shapes.py, and the top's route stage makes
# them obstructions of its own (flow/steps/partition_edges.tcl).
proc clip_obstructions {file} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set bounds [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        expr {double($value) / $unit}
    }]
    lassign $bounds left bottom right top
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set inside 0
    set clipped {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
            set line [format "%s%.3f %.3f %.3f %.3f%s" $head [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] \
                          [expr {min($x1, $right)}] [expr {min($y1, $top)}] $tail]
        }
        lappend clipped $line
    }
    set channel [open $file w]
    puts -nonewline $channel [join $clipped \n]
    close $channel
}

# The base revision's layout, or with LAYOUT_DIR that of an ECO revision, timed at its period
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : $::build_dir}]
if {[info exists ::env(CORE_PERIOD)]} {
    set ::core_period $::env(CORE_PERIOD)
}
set corner $::env(CORNER)
set view_dir $layout_dir/abstract
read_kit_liberty $corner
read_db $layout_dir/final.odb

# PARASITICS
# The kit has one set of extraction rules, so every corner's file holds the same wires.
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $view_dir/$::design_top\_$corner.spef
read_spef $view_dir/$::design_top\_$corner.spef

# CONSTRAINTS
# The views are timed without the input drivers, because the timing model would count the clock
# port's driver into every arc. The port budgets follow the routed tree.
set source [open constraints/$::env(LEVEL)/func.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set view_sdc $view_dir/func_without_drivers.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc

# VIEWS
write_timing_model -library_name $::design_top\_$corner -cell_name $::design_top \
    $view_dir/$::design_top\_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::design_top.lef
    clip_obstructions $view_dir/$::design_top.lef
}
