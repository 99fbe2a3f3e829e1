set ::design_top lane
set ::hardened_blocks {}

# FLOORPLAN
set ::utilization 0.54
set ::aspect_ratio [expr {96.0 / 76.0}]
set ::routing_layers M2-M5

# PLACEMENT
set ::place_density 0.62

# CLOCK TREE
# Clock wires are estimated as M5, on which the tree's upper levels run, rather than at the
# platform's mean of all layers.
set ::clock_wire_layer M5

# SCAN
# Eight chains of the core clock, on scan_in[7:0] and scan_out[7:0].
set ::scan_chains [dict create clk [list \
    [lmap index {0 1 2 3 4 5 6 7} { format "scan_in\[%d\]" $index }] \
    [lmap index {0 1 2 3 4 5 6 7} { format "scan_out\[%d\]" $index }]]]
