# Outlines are whole multiples of 8 sites and 8 rows, which also keeps M4 and M5 pins on their tracks
# when a block is placed at such a step in the top.
set ::outline_step_x 0.432
set ::outline_step_y 2.16

proc snap {value step} {
    return [format %.3f [expr {round($value / $step) * $step}]]
}

# Width and height of a core that holds the area at the utilization, at width:height = aspect.
proc outline_for_area {area utilization aspect} {
    set core [expr {$area / $utilization}]
    set width [expr {sqrt($core * $aspect)}]
    set height [expr {$core / $width}]
    return [list [snap $width $::outline_step_x] [snap $height $::outline_step_y]]
}

proc core_outline {width height} {
    initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
        -site asap7sc7p5t
    source $::platform_dir/openRoad/make_tracks.tcl
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]]
}

proc fix_macro {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# PINS
proc port_names {patterns} {
    return [lmap port [get_ports $patterns] { get_full_name $port }]
}

proc constrain_pins {edge begin end patterns} {
    set_io_pin_constraint -pin_names [port_names $patterns] \
        -region [format "%s:%.3f-%.3f" $edge $begin $end]
}

# TAPS
# The tap cell also ends each row; rows stay clear of a margin around macros and blocks.
proc insert_taps {halo_x halo_y} {
    tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $halo_x -halo_width_y $halo_y
}

# POWER GRID
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# Partitions: M1 and M2 rails, M5 straps that also carry the supply pins and run on over the
# register files, and vias from those straps down to the register files' M4 supply bars.
set ::strap_width 0.12
set ::strap_spacing 0.072
set ::strap_pitch 5.4
set ::strap_offset 1.5

# Rows stop two microns short of a register file, and the regular pitch can leave the last five
# microns of rail there without a strap. The cells at those row ends (the register file's clock
# buffer and its input hold buffers) then drew their current along thin rails, and the pitch
# could also leave a register file with a single strap of a net over it. So each side of a
# register file gets a strap pair over the row ends beside it and one over its own edge, unless a
# regular pair already lies within reach. Offsets are those of each pair's first strap centre.
proc register_file_strap_offsets {} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set pair [expr {2 * $::strap_width + $::strap_spacing}]
    set reach 1.2
    set clearance 0.2
    set step 0.048

    set core [[ord::get_db_block] getCoreArea]
    set core_x [expr {double([$core xMin]) / $unit}]
    set core_width [expr {double([$core dx]) / $unit}]
    set taken {}
    for {set left [expr {$core_x + $::strap_offset - $::strap_width / 2.0}]} \
        {$left < $core_x + $core_width} {set left [expr {$left + $::strap_pitch}]} {
        lappend taken [list $left [expr {$left + $pair}]]
    }

    # WINDOWS
    # Each window is the span that a pair may take, and the side on which it is preferred.
    set windows {}
    foreach name [macro_instances fakeregfile_128x64] {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        set west [expr {double([$box xMin]) / $unit}]
        set east [expr {double([$box xMax]) / $unit}]
        set south [expr {double([$box yMin]) / $unit}]
        set north [expr {double([$box yMax]) / $unit}]
        set row_end ""
        set row_start ""
        foreach row [[ord::get_db_block] getRows] {
            set row_box [$row getBBox]
            set row_south [expr {double([$row_box yMin]) / $unit}]
            set row_north [expr {double([$row_box yMax]) / $unit}]
            if {$row_north <= $south || $row_south >= $north} {
                continue
            }
            set row_west [expr {double([$row_box xMin]) / $unit}]
            set row_east [expr {double([$row_box xMax]) / $unit}]
            if {$row_east <= $west && $west - $row_east < 4.0} {
                set row_end $row_east
            }
            if {$row_west >= $east && $row_west - $east < 4.0} {
                set row_start $row_west
            }
        }
        if {$row_end ne ""} {
            lappend windows [list [expr {$row_end - 0.1 - $reach}] [expr {$row_end - 0.1}] high]
        }
        if {$row_start ne ""} {
            lappend windows [list [expr {$row_start + 0.1}] [expr {$row_start + 0.1 + $reach}] low]
        }
        lappend windows [list [expr {$west + 0.2}] [expr {$west + 0.2 + $reach}] low]
        lappend windows [list [expr {$east - 0.2 - $reach}] [expr {$east - 0.2}] high]
    }

    # PAIRS
    set offsets {}
    foreach window $windows {
        lassign $window low high preferred
        set served 0
        foreach span $taken {
            set middle [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
            if {$middle >= $low && $middle <= $high} {
                set served 1
            }
        }
        if {$served} {
            continue
        }
        set count [expr {int(($high - $low - $pair) / $step)}]
        for {set index 0} {$index <= $count} {incr index} {
            if {$preferred eq "low"} {
                set left [expr {$low + $index * $step}]
            } else {
                set left [expr {$high - $pair - $index * $step}]
            }
            set right [expr {$left + $pair}]
            set clear 1
            foreach span $taken {
                if {$left < [lindex $span 1] + $clearance && $right > [lindex $span 0] - $clearance} {
                    set clear 0
                }
            }
            if {$clear} {
                lappend taken [list $left $right]
                lappend offsets [format %.3f [expr {$left - $core_x + $::strap_width / 2.0}]]
                break
            }
        }
    }
    return $offsets
}

proc partition_grid {} {
    connect_supplies
    define_pdn_grid -name core -voltage_domains CORE -pins M5
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width $::strap_width -spacing $::strap_spacing \
        -pitch $::strap_pitch -offset $::strap_offset
    foreach offset [register_file_strap_offsets] {
        add_pdn_stripe -grid core -layer M5 -width $::strap_width -spacing $::strap_spacing \
            -pitch $::strap_pitch -offset $offset -number_of_straps 1
    }
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}

    define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
        -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid register_files -layers {M4 M5}
    pdngen
}
