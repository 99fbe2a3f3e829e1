# OUTLINE
# The core holds the synthesized cells, grown by the scan swap, and the register files at the
# planned utilization, in the plan's proportions of 96 by 76.
set area [expr {[instance_area standard] + [scan_swap_growth] + [instance_area macro]}]
lassign [outline_for_area $area $::utilization $::aspect_ratio] width height
core_outline $width $height

# REGISTER FILES
# Flush with the south edge at the two corners, pins facing the centre. Their pins lie on the
# west edge, so the west copy is mirrored.
lassign [master_size fakeregfile_128x64] macro_width macro_height
lassign [macro_instances fakeregfile_128x64] west east
fix_macro $west 0 0 MY
fix_macro $east [expr {$width - $macro_width}] 0 R0

# ROUTING LAYERS
set_routing_layers -signal $::routing_layers

# TAPS
insert_taps 2.0 1.0

# POWER GRID
partition_grid

# PINS
# Pins are placed once the grid stands, so that none lands on a strap.
# Lane words, alignment and configuration come from the channel to the south, and samples leave
# north to the DAC registers. The clock enters at the middle of the south edge. Scan ports go
# north as well, each chain's pair in its own stretch from west to east, which the stitching
# after placement follows.
set pin_margin [expr {$macro_width + 2.0}]
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2.0}] 0] -force_to_die_boundary
constrain_pins bottom $pin_margin [expr {$width - $pin_margin}] {rst_n in_* align_* cfg_* status_*}
constrain_pins top 1.0 [expr {$width - 1.0}] {out_* scan_en test_mode}
lassign [dict get $::scan_chains clk] scan_inputs scan_outputs
set stretch [expr {($width - 2.0) / [llength $scan_inputs]}]
for {set chain 0} {$chain < [llength $scan_inputs]} {incr chain} {
    set begin [expr {1.0 + $chain * $stretch}]
    constrain_pins top $begin [expr {$begin + $stretch}] \
        [list [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]]
}
place_pins -hor_layers M4 -ver_layers M5
