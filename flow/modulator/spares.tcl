# SPARE REGIONS
# The top's own logic lies in the north strip of DAC registers, in the channels between the lanes,
# and in the band under the lanes, which holds the APB bridge, the register file and the alignment
# controller west of and over the framing partition. The corners beside the framing partition hold
# no logic and get no group.
proc block_box {name} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $unit} }]
}

proc control_span {} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set west ""
    set east ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^u_(apb_bridge|bridge_core|register_file|alignment_controller)\.} [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
        set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
    }
    if {$west eq ""} {
        error "no cell of the bridge, register file or alignment controller"
    }
    return [list [expr {double($west) / $unit}] [expr {double($east) / $unit}]]
}

proc spare_regions {} {
    lassign [core_region] core_x0 core_y0 core_x1 core_y1
    set lanes [lsort -real -index 0 [lmap name [macro_instances lane] { block_box $name }]]
    lassign [block_box [lindex [macro_instances framing] 0]] framing_x0 framing_y0 framing_x1 framing_y1
    set lane_y0 [lindex $lanes 0 1]
    set lane_y1 [lindex $lanes 0 3]

    set regions [list [list [lindex $lanes 0 0] $lane_y1 [lindex $lanes end 2] $core_y1]]
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        lappend regions [list [lindex $lanes $index-1 2] $lane_y0 [lindex $lanes $index 0] $lane_y1]
    }
    lassign [control_span] control_x0 control_x1
    lappend regions [list [expr {min($control_x0, $framing_x0)}] $framing_y1 \
                         [expr {max($control_x1, $framing_x1)}] $lane_y0]
    return $regions
}
