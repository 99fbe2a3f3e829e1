# CLOCK TREE
# Used after placement, not yet run. It will hold the tree of clk from the middle of the north
# edge: set_wire_rc -clock on M5, a BUFx12 tree, the register files' clock pins taken off the
# macro tree and hung on the register tree, -max_skew within the partition's 40 ps share, then
# the constraints read again with clock_tree_built set so that port budgets follow the tree.
