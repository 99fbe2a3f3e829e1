# A clock-path transition limit of 10 ps, which no pin of the clock network meets.
set_max_transition -clock_path 10.0 [get_clocks clk]
