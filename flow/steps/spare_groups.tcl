# GROUP MIX
# The same group at every level, chosen before any change and not for one: RVT throughout, with
# the group's own tie cells. Flop, inverting and non-inverting inputs go to the low tie, and the
# inputs of the NAND and AND-OR cells to the high tie, so that neither tie drives more than 18 pins.
# The kit has no NOR2xp5, so the group takes NOR2xp67, the nearest drive.
set ::spare_mix {
    flop  SDFHx1_ASAP7_75t_R   2 {D low SI low SE low}
    inv   INVx2_ASAP7_75t_R    2 {A low}
    buf   BUFx2_ASAP7_75t_R    2 {A low}
    nand  NAND2xp5_ASAP7_75t_R 2 {A high B high}
    nor   NOR2xp67_ASAP7_75t_R 2 {A low B low}
    xor   XOR2xp5_ASAP7_75t_R  2 {A low B low}
    ao    AO22x1_ASAP7_75t_R   1 {A1 high A2 high B1 high B2 high}
    aoi   AOI22xp5_ASAP7_75t_R 1 {A1 high A2 high B1 high B2 high}
    oai   OAI22xp5_ASAP7_75t_R 1 {A1 high A2 high B1 high B2 high}
}
set ::spare_pitch 25.0

# GRID
# Points about a pitch apart in each region, a region being {x0 y0 x1 y1} in um, centred in it.
proc spare_grid {regions pitch} {
    set points {}
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
        set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
        set step_x [expr {($x1 - $x0) / $columns}]
        set step_y [expr {($y1 - $y0) / $rows}]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend points [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
            }
        }
    }
    return $points
}

# A point on a macro or within 2 um of one moves west or east, whichever is nearer, to clear the
# macros there, so that its group stays on one side of them rather than split around them.
proc clear_of_macros {points} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set halo 2.0
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {double($value) / $unit}
            }]
        }
    }
    set cleared {}
    foreach point $points {
        lassign $point x y
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$y >= $y0 - $halo && $y <= $y1 + $halo} {
                lappend spans [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]]
            }
        }
        set merged {}
        foreach span [lsort -real -index 0 $spans] {
            if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
            } else {
                lappend merged $span
            }
        }
        foreach span $merged {
            lassign $span west east
            if {$x > $west && $x < $east} {
                set x [expr {$x - $west <= $east - $x ? $west : $east}]
            }
        }
        lappend cleared [list $x $y]
    }
    return $cleared
}

proc core_region {} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    return [list [expr {double([$core xMin]) / $unit}] [expr {double([$core yMin]) / $unit}] \
                [expr {double([$core xMax]) / $unit}] [expr {double([$core yMax]) / $unit}]]
}

# FREE SITES
# A free site is one that only fill covers. Each row keeps its runs of fill from west to east as
# {x0 x1 fillers}, in database units, so that a spare takes exactly the fill under it.
proc fill_runs {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [dict create orient [$row getOrient] x0 [$box xMin] \
                                       site [[$row getSite] getWidth] height [$box dy]]
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs [dict create]
    dict for {y row} $rows {
        set merged {}
        set row_cells [expr {[dict exists $cells $y] ? [dict get $cells $y] : {}}]
        foreach cell [lsort -integer -index 0 $row_cells] {
            lassign $cell x0 x1 inst
            if {[llength $merged] && [lindex $merged end 1] == $x0} {
                lset merged end 1 $x1
                lset merged end 2 [concat [lindex $merged end 2] [list $inst]]
            } else {
                lappend merged [list $x0 $x1 [list $inst]]
            }
        }
        dict set runs $y [dict create orient [dict get $row orient] x0 [dict get $row x0] \
                               site [dict get $row site] height [dict get $row height] runs $merged]
    }
    return $runs
}

# Places one cell in the free sites nearest a point, taking away the fill under it, and returns
# the runs that are left. The point is in database units.
proc place_in_fill {runs inst point_x point_y} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set order {}
    dict for {y row} $runs {
        lappend order [list $y [expr {abs($y + [dict get $row height] / 2 - $point_y)}]]
    }
    set best {}
    foreach entry [lsort -integer -index 1 $order] {
        lassign $entry y distance_y
        if {[llength $best] && $distance_y >= [lindex $best 0]} {
            break
        }
        set row [dict get $runs $y]
        set site [dict get $row site]
        set origin [dict get $row x0]
        set index 0
        foreach run [dict get $row runs] {
            lassign $run x0 x1
            if {$x1 - $x0 >= $width} {
                set x [expr {$point_x - $width / 2}]
                set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
                set x [expr {min(max($x, $x0), $x1 - $width)}]
                set distance [expr {abs($x + $width / 2 - $point_x) + $distance_y}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $y $index $x]
                }
            }
            incr index
        }
    }
    if {![llength $best]} {
        error "no free sites for [$inst getName]"
    }
    lassign $best distance y index x
    set row [dict get $runs $y]
    lassign [lindex [dict get $row runs] $index] x0 x1 fillers
    set left {}
    set right {}
    foreach filler $fillers {
        set box [$filler getBBox]
        if {[$box xMax] <= $x} {
            lappend left $filler
        } elseif {[$box xMin] >= $x + $width} {
            lappend right $filler
        } else {
            odb::dbInst_destroy $filler
        }
    }
    set pieces {}
    if {$x > $x0} {
        lappend pieces [list $x0 $x $left]
    }
    if {$x1 > $x + $width} {
        lappend pieces [list [expr {$x + $width}] $x1 $right]
    }
    dict set row runs [lreplace [dict get $row runs] $index $index {*}$pieces]
    dict set runs $y $row
    $inst setOrient [dict get $row orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $runs
}

# CLOCK LEAVES
# Register clock pins on leaf nets reached from the port through tree buffers alone, as
# {net x y}: a leaf behind a clock gate ticks only when its own registers load.
proc ungated_leaf_sinks {port} {
    set sinks {}
    foreach leaf [register_tree_leaves $port] {
        set net [[$leaf findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks [list $net {*}[iterm_location $iterm]]
            }
        }
    }
    if {![llength $sinks]} {
        error "no register on an ungated leaf of $port"
    }
    return $sinks
}

proc nearest_leaf {sinks x y} {
    set best {}
    foreach sink $sinks {
        lassign $sink net sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return [lindex $best 1]
}

# GROUPS
# Each group is named spare_NN, and its cells spare_NN_KIND_K. Returns, for each group, its point,
# its cells and the leaf net of each flop.
proc place_spare_groups {points clock_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set runs [fill_runs]
    set sinks [ungated_leaf_sinks $clock_port]
    set groups {}
    set number 0
    foreach point $points {
        lassign $point x y
        set point_x [expr {round($x * $unit)}]
        set point_y [expr {round($y * $unit)}]
        set group [format spare_%02d $number]
        incr number

        set ties [dict create]
        foreach level {low high} master {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} pin {L H} {
            set tie [odb::dbInst_create $block [$db findMaster $master] ${group}_tie_$level]
            set net [odb::dbNet_create $block ${group}_$level]
            [$tie findITerm $pin] connect $net
            dict set ties $level $net
        }

        set cells {}
        foreach {kind master count inputs} $::spare_mix {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_${kind}_$index]
                foreach {pin level} $inputs {
                    [$inst findITerm $pin] connect [dict get $ties $level]
                }
                lappend cells $inst
            }
        }
        lappend cells [$block findInst ${group}_tie_low] [$block findInst ${group}_tie_high]

        set leaves {}
        foreach inst [lsort -command compare_width -decreasing $cells] {
            set runs [place_in_fill $runs $inst $point_x $point_y]
        }
        foreach inst $cells {
            if {[string match *_flop_* [$inst getName]]} {
                lassign [iterm_location [$inst findITerm CLK]] clock_x clock_y
                set leaf [nearest_leaf $sinks $clock_x $clock_y]
                [$inst findITerm CLK] connect $leaf
                lappend leaves [$inst getName] $leaf
            }
        }
        lappend groups [list $group $x $y $cells $leaves]
    }
    return $groups
}

proc compare_width {first second} {
    return [expr {[[$first getMaster] getWidth] - [[$second getMaster] getWidth]}]
}

# RECORD
# One line for each group and one for each cell, in um, with each flop's leaf net and its driver.
proc report_spare_groups {file groups} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set channel [open $file w]
    set cells 0
    set area 0.0
    foreach group $groups {
        lassign $group name x y insts leaves
        puts $channel [format "group %s at %.2f %.2f cells %d" $name $x $y [llength $insts]]
        foreach inst $insts {
            set master [$inst getMaster]
            lassign [$inst getLocation] cell_x cell_y
            puts $channel [format "  cell %-20s %-22s %8.3f %8.3f %s" [$inst getName] [$master getName] \
                               [expr {double($cell_x) / $unit}] [expr {double($cell_y) / $unit}] [$inst getOrient]]
            incr cells
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
        }
        foreach {flop net} $leaves {
            set driver [[driver_of $net] getInst]
            puts $channel "  leaf $flop [$net getName] driven by [$driver getName] [[$driver getMaster] getName]"
        }
    }
    puts $channel [format "total groups %d cells %d area %.2f um2" [llength $groups] $cells $area]
    close $channel
}
