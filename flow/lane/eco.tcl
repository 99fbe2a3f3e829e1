# TIMING ECO
# Setup at SS by sizing, threshold swaps and buffers alone. No gate is cloned, rebuilt or given
# swapped pins, no cell is moved, and the repair's last resort, which touches the clock tree, is
# left out.
repair_timing -setup -setup_margin $setup_aim -sequence {size vt_swap buffer} \
    -skip_gate_cloning -skip_pin_swap -skip_last_gasp

# Hold at SS and FF, with the HB delay cells freed as in the base revision's repair.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_aim
set_dont_use [get_lib_cells HB*]
