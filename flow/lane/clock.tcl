# CLOCK TREE
# clk enters at the middle of the south edge. LVT buffers only, and the skew bound keeps the tree
# within the partition's 40 ps share, reserve for routing included.
set register_file_clocks [detach_macro_clocks fakeregfile_128x64 {rclk wclk}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30
attach_macro_clocks $register_file_clocks clk BUFx6f_ASAP7_75t_L 2
