set ::design_top framing
set ::hardened_blocks {}

# FLOORPLAN
set ::utilization 0.52
set ::aspect_ratio [expr {170.0 / 40.7}]
set ::routing_layers M2-M5

# PLACEMENT
set ::place_density 0.60

# SCAN
# Six chains of the core clock, on scan_in[5:0] and scan_out[5:0].
set ::scan_chains [dict create clk [list \
    [lmap index {0 1 2 3 4 5} { format "scan_in\[%d\]" $index }] \
    [lmap index {0 1 2 3 4 5} { format "scan_out\[%d\]" $index }]]]
