set ::design_top framing
set ::hardened_blocks {}

# FLOORPLAN
set ::utilization 0.52
set ::aspect_ratio [expr {170.0 / 40.7}]
set ::routing_layers M2-M5

# Height of core kept above the buffer macros. About 240 nets cross between the stream halves
# there, on some 37 horizontal tracks a micron, and the band is sized for them to fill half of
# those tracks. At the planned proportions and the synthesized area only 3.1 um were left, and
# global routing overflowed on 3,286 gcell edges.
set ::band_over_macros 13.0

# PLACEMENT
set ::place_density 0.60

# CLOCK TREE
# Clock wires are estimated as M5, on which the tree's upper levels run, rather than at the
# platform's mean of all layers.
set ::clock_wire_layer M5

# SCAN
# Six chains of the core clock, on scan_in[5:0] and scan_out[5:0].
set ::scan_chains [dict create clk [list \
    [lmap index {0 1 2 3 4 5} { format "scan_in\[%d\]" $index }] \
    [lmap index {0 1 2 3 4 5} { format "scan_out\[%d\]" $index }]]]
