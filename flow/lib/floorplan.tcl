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
proc partition_grid {} {
    connect_supplies
    define_pdn_grid -name core -voltage_domains CORE -pins M5
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}

    define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
        -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid register_files -layers {M4 M5}
    pdngen
}
