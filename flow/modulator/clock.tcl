# CLOCK TREES
# clk enters at the middle of the south edge. Its sinks are the top's own registers and the clock
# pins of the lanes and the framing partition, whose timing views carry each partition's register
# latency, so that the trunk to a partition is shorter by that latency and every register of the
# hierarchy is clocked in one window. pclk serves the APB bridge alone. LVT buffers only.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 20
