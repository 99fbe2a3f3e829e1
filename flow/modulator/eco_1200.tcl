# TIMING ECO OF THE 1.2 GHz GRADE
# The round aims 5 ps past zero at SS, which keeps the sign-off's own extraction and the top's
# views clear of the limit.
set grade_aim 5.0

# Internal paths by threshold swaps on their shared cones, within the cap less a reserve of 10 for
# hold repair. Swaps that later ones made needless are taken back, and the freed share of the cap
# goes to the paths still below the aim.
set swap_limit [expr {int(0.04 * [dict size $base_cells]) - 10}]
set swaps [swap_and_recover $grade_aim $swap_limit $base_cells]
puts "eco: [llength $swaps] cells swapped to SLVT"

# Hold at SS and FF, with the HB delay cells freed as in the base revision's repair.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_aim
set_dont_use [get_lib_cells HB*]
