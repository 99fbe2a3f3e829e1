source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

read_kit_lefs
set stage $::env(STAGE)
read_def $::build_dir/$stage.def

# The supply grid is left out, as it would hide the cells.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::build_dir/$stage.png
