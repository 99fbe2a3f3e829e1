# OUTLINE
# The core holds the synthesized cells, grown by the scan swap, and the buffer macros at the
# planned utilization, in the plan's proportions of 170 by 40.7, but never less tall than the
# macros and the band above them. Every net between the two stream halves crosses over the
# middle pair of macros, so the band is sized for them.
lassign [master_size fakeregfile_128x64] macro_width macro_height
set area [expr {[instance_area standard] + [scan_swap_growth] + [instance_area macro]}]
lassign [outline_for_area $area $::utilization $::aspect_ratio] width height
set least_height [snap [expr {$macro_height + $::band_over_macros}] $::outline_step_y]
if {$height < $least_height} {
    set height $least_height
    set width [snap [expr {$area / $::utilization / $height}] $::outline_step_x]
}
core_outline $width $height

# BUFFER MACROS
# Each stream's pair sits flush with the south edge at the two ends of its half, pins facing the
# middle of that half, so that stream 0 keeps the west half and stream 1 the east.
set half [expr {$width / 2.0}]
set macro_gap 1.0
foreach stream {0 1} {
    set macros {}
    foreach name [macro_instances fakeregfile_128x64] {
        if {[regexp {^g_stream\\?\[(\d+)\\?\]} $name -> owner] && $owner == $stream} {
            lappend macros $name
        }
    }
    if {[llength $macros] != 2} {
        error "stream $stream has [llength $macros] buffer macros, not 2"
    }
    set west_edge [expr {$stream * $half + $stream * $macro_gap}]
    set east_edge [expr {($stream + 1) * $half - (1 - $stream) * $macro_gap}]
    fix_macro [lindex $macros 0] $west_edge 0 MY
    fix_macro [lindex $macros 1] [expr {$east_edge - $macro_width}] 0 R0
}

# ROUTING LAYERS
set_routing_layers -signal $::routing_layers

# TAPS
insert_taps 2.0 1.0

# POWER GRID
partition_grid

# PINS
# Pins are placed once the grid stands, so that none lands on a strap.
# Each stream's pins lie on the south edge under its half, between its macros. Lane words leave
# north in lane order towards the lanes, with the clock at the middle of that edge. Configuration
# and status take the west end of the north edge, nearest the top's register file, because the
# macros fill the side edges. Scan ports go north as well, each chain's pair in its own stretch
# from west to east, which the stitching after placement follows.
set pin_margin [expr {$macro_width + 2.0}]
constrain_pins bottom $pin_margin [expr {$half - $pin_margin}] {s0_axis_*}
constrain_pins bottom [expr {$half + $pin_margin}] [expr {$width - $pin_margin}] {s1_axis_*}
place_pin -pin_name clk -layer M5 -location [list $half $height] -force_to_die_boundary
set quarter [expr {$width / 4.0}]
foreach lane {0 1 2 3} {
    set begin [expr {$lane * $quarter + 0.5}]
    constrain_pins top $begin [expr {$begin + $quarter - 1.0}] [list xbar${lane}_*]
}
constrain_pins top 0.5 [expr {$quarter - 0.5}] {rst_n cfg_* status_*}
constrain_pins top [expr {3 * $quarter + 0.5}] [expr {$width - 0.5}] {scan_en test_mode}
lassign [dict get $::scan_chains clk] scan_inputs scan_outputs
set stretch [expr {($width - 2.0) / [llength $scan_inputs]}]
for {set chain 0} {$chain < [llength $scan_inputs]} {incr chain} {
    set begin [expr {1.0 + $chain * $stretch}]
    constrain_pins top $begin [expr {$begin + $stretch}] \
        [list [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]]
}
place_pins -hor_layers M4 -ver_layers M5
