# Constraints of the 1.2 GHz grade: the lane's own, with hold budgets on the inputs that come from
# registers of the other levels.
source constraints/lane/func.sdc

# INPUT HOLD BUDGETS
# With a minimum input delay of 0, hold repair padded every lane word and configuration input with
# 90 to 140 ps of delay cells at SS, which the grade's setup cannot afford. In flat timing of
# release 1.0 at FF, the earliest data reaches the lane 49.4 ps (lane word, from the crossbar
# registers) and 31.8 ps (configuration, from the register file) after the copy's mean register
# arrival, and later at SS. The budgets keep 10 ps of that for the grade's rounds and are rounded
# down to 0.1% of the period; flat hold at SS and FF checks them.
set_input_delay {*}$outside -min [expr {0.042 * $::core_period}] [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min [expr {0.024 * $::core_period}] [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
