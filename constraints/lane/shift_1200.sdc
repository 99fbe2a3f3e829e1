# Shift constraints of the 1.2 GHz grade: the lane's own, with the input hold budgets of the grade's
# functional constraints, in ps.
source constraints/lane/shift.sdc

# INPUT HOLD BUDGETS
# In shift the lane word and configuration inputs come from the same registers, on the same clock
# tree, as in func, so their earliest arrival is the same and the budgets of func_1200.sdc hold.
# They are given in ps, since the shift period does not set them.
set_input_delay {*}$outside -min 35.0 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 20.0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
