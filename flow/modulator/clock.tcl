# CLOCK TREE
# Used after placement, not yet run. It will hold the trunk of clk from the middle of the south
# edge to each partition's clock pin (the middle of a lane's south edge and of the framing
# partition's north edge), balanced to each partition's measured mean register latency from its
# routed views, and the trees of the top's own registers on clk and pclk, within 230 ps of
# insertion for the trunk, then the constraints read again with clock_tree_built set.
