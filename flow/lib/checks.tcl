# CONSTRAINT CHECKS
# Inputs without a delay are left to sign-off, because the top's asynchronous resets are bounded by
# set_max_delay alone.
proc check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
        error "check_setup found unconstrained endpoints, unclocked registers or loops, listed above"
    }
    puts "constraint check: every endpoint constrained and every register clocked"
}

# MACROS
# Every macro and block is fixed inside the core, overlaps no other, and has each signal pin on a
# routing track of its layer.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[string compare [$other getName] $name] > 0
                && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {![pin_on_track $block $layer $rect]} {
                    incr off_track
                    set example "[[$iterm getMTerm] getName] on [$layer getName]"
                }
            }
        }
        if {$off_track} {
            lappend faults "$name has $off_track pin shapes off their layer's tracks, such as $example"
        }
    }

    foreach fault $faults {
        puts "macro check: $fault"
    }
    if {[llength $faults]} {
        error "[llength $faults] macro placement faults"
    }
    puts "macro check: [llength $macros] macros fixed, inside the core, apart and with pins on tracks"
}

# A pin on a horizontal layer is centred on a track of that layer in y, one on a vertical layer in x.
proc pin_on_track {block layer rect} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return 0
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set tracks [$grid getGridY]
    } else {
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set tracks [$grid getGridX]
    }
    return [expr {[lsearch -exact -integer $tracks $centre] >= 0}]
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, and each supply net's shapes
# form one grid that reaches the block's supply pins. At the floorplan the cells are not yet
# placed, so only the grid itself is judged there.
proc check_supplies {args} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ne "POWER" && $kind ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$open < 10} {
                    puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }

    foreach net {VDD VSS} {
        if {![check_power_grid -net $net {*}$args]} {
            error "the grid of $net is not connected"
        }
    }
    puts "supply check: every supply pin connected, VDD and VSS grids whole"
}
