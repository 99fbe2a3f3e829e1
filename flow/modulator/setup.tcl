set ::design_top modulator
set ::hardened_blocks {lane framing}

# FLOORPLAN
set ::routing_layers M2-M7

# PLACEMENT
set ::place_density 0.60

# CLOCK TREE
# Clock wires are estimated as M5, on which the tree's upper levels run, rather than at the
# platform's mean of all layers.
set ::clock_wire_layer M5

# SCAN
# Three chains of the core clock on scan_in[40:38] and scan_out[40:38], and one of the APB clock
# on scan_in[41] and scan_out[41]. The partitions' chains pass straight through the top.
set ::scan_chains [dict create \
    clk [list {scan_in[38] scan_in[39] scan_in[40]} {scan_out[38] scan_out[39] scan_out[40]}] \
    pclk [list {scan_in[41]} {scan_out[41]}]]
